"""Drop the parameter list that Yosys writes on instances of a black-boxed block.

The slang frontend keeps the block's elaborated parameters, generate-block
locals among them, and OpenSTA's Verilog reader takes no parameters.
Usage: strip_block_parameters.py MODULE NETLIST
"""

import re
import sys

module, path = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"(^\s*" + re.escape(module) + r")\s*#\((?:[^()]|\([^()]*\))*\)\s*(\S+\s*\()", re.M)
text, count = pattern.subn(r"\1 \2", text)
open(path, "w").write(text)
print(f"{path}: parameters dropped from {count} instances of {module}")
