"""Print a list of a design description: its RTL files, or its flow constraints."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
if sys.argv[2] == "sdc":
    print(" ".join(design["flow"]["sdc"]))
else:
    print(" ".join(design["files"]))
