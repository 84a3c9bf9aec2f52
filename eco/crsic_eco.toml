include = ["signoff/crsic.limits.toml", "signoff/coverage.toml", "signoff/crsic_setup.toml"]
design = "build/eco/source/design.json"
# At 150,000 placed cells the gate simulations and the flat timing sessions take several times the default time-outs.
patience = 4

[files]
synth = "build/eco/flow/results/1_synth.v"
odb = "build/eco/flow/results/6_final.odb"
gds = "build/eco/flow/results/6_final.gds"

# RELEASE 1.1'S ROUTED DATABASE
# Every start cell keeps its place. The except list names the three new flops, which join the clock tree, and
# the cells that the cone stage removed, the old cones and their repair buffers; make eco-frozen-list
# checks it against the build.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the tracker's flags are three new flops on core_clk leaves, and the cones that the patched RTL replaces are removed; new cells are named eco_ and move no start cell"
# BEGIN CELLS WRITTEN BY eco/frozen_except.py
except = [
  "u_tracker.frequency_kept_reg",
  "u_tracker.integrator_kept_reg",
  "u_tracker.timing_kept_reg",
  "_173004_",
  "_173005_",
  "_173006_",
  "_173007_",
  "_173010_",
  "_173016_",
  "_173017_",
  "_173019_",
  "_173020_",
  "_173021_",
  "_173022_",
  "_173023_",
  "_173024_",
  "_173026_",
  "_173027_",
  "_173028_",
  "_173029_",
  "_173030_",
  "_173031_",
  "_173034_",
  "_173035_",
  "_173036_",
  "_173037_",
  "_173038_",
  "_173039_",
  "_173041_",
  "_173042_",
  "_173043_",
  "_173044_",
  "_173045_",
  "_173046_",
  "_173048_",
  "_173049_",
  "_173050_",
  "_173051_",
  "_173052_",
  "_173053_",
  "_173056_",
  "_173057_",
  "_173059_",
  "_173060_",
  "_173061_",
  "_173062_",
  "_173064_",
  "_173065_",
  "_173066_",
  "_173067_",
  "_173068_",
  "_173069_",
  "_173072_",
  "_173073_",
  "_173076_",
  "_173077_",
  "_173078_",
  "_173079_",
  "_173081_",
  "_173082_",
  "_173084_",
  "_173085_",
  "_173086_",
  "_173087_",
  "_173090_",
  "_173091_",
  "_173092_",
  "_173093_",
  "_173096_",
  "_173097_",
  "_173099_",
  "_173100_",
  "_173101_",
  "_173102_",
  "_173103_",
  "_173104_",
  "_173106_",
  "_173107_",
  "_173108_",
  "_173109_",
  "_173110_",
  "_173111_",
  "_173114_",
  "_173115_",
  "_173116_",
  "_173117_",
  "_173118_",
  "_173119_",
  "_173121_",
  "_173122_",
  "_173123_",
  "_173124_",
  "_173125_",
  "_173126_",
  "_173128_",
  "_173129_",
  "_173130_",
  "_173131_",
  "_173132_",
  "_173133_",
  "_173135_",
  "_173136_",
  "_173137_",
  "_173138_",
  "_173139_",
  "_173140_",
  "_173142_",
  "_173143_",
  "_173144_",
  "_173145_",
  "_173146_",
  "_173147_",
  "_173149_",
  "_173150_",
  "_173151_",
  "_173152_",
  "_173153_",
  "_173154_",
  "_173156_",
  "_173157_",
  "_173158_",
  "_173159_",
  "_173160_",
  "_173161_",
  "_173163_",
  "_173164_",
  "_173165_",
  "_173166_",
  "_173167_",
  "_173168_",
  "_173171_",
  "_173172_",
  "_173173_",
  "_173174_",
  "_173175_",
  "_173176_",
  "_173178_",
  "_173179_",
  "_173180_",
  "_173181_",
  "_173182_",
  "_173183_",
  "_207995_",
  "_207996_",
  "_208001_",
  "_208002_",
  "_208052_",
  "_208053_",
  "_208105_",
  "_208106_",
  "_208107_",
  "_208200_",
  "_208201_",
  "_208421_",
  "_208422_",
  "_208423_",
  "_208464_",
  "_208465_",
  "_209011_",
  "_209012_",
  "_209013_",
  "_209014_",
  "_209015_",
  "_210666_",
  "_210667_",
  "_210670_",
  "_210671_",
  "_210679_",
  "_210830_",
  "_210831_",
  "_210832_",
  "_210833_",
  "_210834_",
  "_210835_",
  "load_slew4894",
  "load_slew4895",
  "load_slew4912",
  "load_slew5610",
  "load_slew5611",
  "load_slew5650",
  "load_slew5652",
  "load_slew5653",
  "load_slew5654",
  "load_slew8599",
  "wire4896",
  "wire5651",
  "wire5655",
  "wire8598",
]
# END CELLS WRITTEN BY eco/frozen_except.py

# ECO TARGETS
# Derived from the cone comparison in the specification (Functional ECO, Targets).
[[goal]]
figure = "cells_added"
max = 417

[[goal]]
figure = "cells_removed"
max = 185

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 734
