# -----------------------------------------------------------------------------
# count_cells.py : cell counts of a synthesized netlist
# -----------------------------------------------------------------------------

import re
import sys
from collections import Counter

netlist, level = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# Instances of the top module only
module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(level), text, re.S)
body = module.group(1) if module else text
masters = Counter(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", body, re.M))
masters.pop("module", None)

stdcells = {name: count for name, count in masters.items() if name.startswith("sg13g2_")}
buffers = sum(count for name, count in stdcells.items() if re.match(r"sg13g2_buf_", name))
ties = sum(count for name, count in stdcells.items() if re.match(r"sg13g2_tie", name))
flops = sum(count for name, count in stdcells.items() if re.match(r"sg13g2_s?dfr", name))
gates = sum(count for name, count in stdcells.items() if re.match(r"sg13g2_s?lgcp", name))
others = {name: count for name, count in masters.items() if not name.startswith("sg13g2_")}

print(f"level            {level}")
print(f"cells            {sum(stdcells.values())}")
print(f"logic_cells      {sum(stdcells.values()) - buffers - ties}")
print(f"buffers          {buffers}")
print(f"ties             {ties}")
print(f"flops            {flops}")
print(f"clock_gates      {gates}")
for name, count in sorted(others.items()):
    print(f"macro            {name} {count}")
