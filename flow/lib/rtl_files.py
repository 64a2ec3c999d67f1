# RTL file list
import json
import os
import sys

# Write the design's RTL files, one a line
design = json.load(open(sys.argv[1]))
files = design.get("verilog") or design["files"]

# Leave out the hardened blocks named after it, one module a file, which synthesis reads as Liberty cells
blocks = set(sys.argv[3:])
files = [name for name in files if os.path.splitext(os.path.basename(name))[0] not in blocks]
open(sys.argv[2] + ".new", "w").write("".join(name + "\n" for name in files))
