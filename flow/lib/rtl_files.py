# RTL file list
import json
import sys

# Write the design's RTL files, one a line
design = json.load(open(sys.argv[1]))
files = design.get("verilog") or design["files"]
open(sys.argv[2] + ".new", "w").write("".join(name + "\n" for name in files))
