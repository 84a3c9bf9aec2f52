"""Writes the design description of the testbench copy: the RTL stays in place, the bench and its cases are the copy's."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as file:
    design = json.load(file)

bench = design["bench"]
bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
bench["inc"] = [f"{copy}/{path}" for path in bench["inc"]]
bench["data"] = [f"{copy}/{path}" for path in bench["data"]]

# The runs start in the project's root, so each names the copy's case folders.
bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
