include = ["signoff/crsic.limits.toml", "signoff/coverage.toml", "signoff/crsic_setup.toml"]
design = "build/source/design.json"
# At 150,000 placed cells the gate simulations and the flat timing sessions take several times the default time-outs.
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"
