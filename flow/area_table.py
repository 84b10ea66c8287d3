# -----------------------------------------------------------------------------
# area_table.py : synthesized area by unit and cell class
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict, deque

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("level")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--scan-twin", nargs="*", default=[], metavar="FLOP=TWIN")
parser.add_argument("--floorplan", help="the floorplan stage's report, for the start")
parser.add_argument("--region", type=float, help="the start's region in um2, where no report has it")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Cell sizes and output pins
# -----------------------------------------------------------------------------

size = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            size[macro] = float(words[1]) * float(words[3])
            macro = None

twin = dict(pair.split("=") for pair in args.scan_twin)
outputs = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

# -----------------------------------------------------------------------------
# Netlist of the level's module
# -----------------------------------------------------------------------------

text = open(args.netlist).read()
module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(args.level), text, re.S)
if not module:
    sys.exit(f"area_table: no module {args.level} in {args.netlist}")
body = module.group(1)

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

cells = {}
drives = defaultdict(list)
loads = defaultdict(list)
for master, name, pins in instance.findall(body):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    cells[name] = master
    for pin, net in connection.findall(pins):
        if not net:
            continue
        if pin in outputs:
            drives[name].append(net)
        else:
            loads[net].append(name)

unknown = sorted({master for master in cells.values() if master not in size and master.startswith(("sg13g2_", "RM_"))})
if unknown:
    sys.exit(f"area_table: no size for {', '.join(unknown)}")

# -----------------------------------------------------------------------------
# Unit of each cell
# -----------------------------------------------------------------------------
# A cell named inside a unit belongs to it. A cell that synthesis named
# itself belongs to the unit of the nearest named cell that it drives.

own = f"{args.level} (own)"


def named_unit(name):
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    if re.match(r"_\d+_$", name):
        return None
    return own


unit = {name: named_unit(name) for name in cells}
for name in cells:
    if unit[name] is not None:
        continue
    seen = {name}
    queue = deque([name])
    found = None
    while queue and found is None:
        current = queue.popleft()
        for net in drives[current]:
            for load in loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                if named_unit(load) is not None:
                    found = named_unit(load)
                    break
                queue.append(load)
            if found:
                break
    unit[name] = found or own

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

classes = ["scan flops", "clock gates", "logic", "buffers and inverters", "tie cells"]


def class_of(master):
    if re.match(r"sg13g2_s?dfr", master):
        return "scan flops"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "buffers and inverters"
    if re.match(r"sg13g2_tie", master):
        return "tie cells"
    return "logic"


table = defaultdict(lambda: defaultdict(float))
counts = defaultdict(lambda: defaultdict(int))
macro_area = 0.0
for name, master in cells.items():
    if not master.startswith("sg13g2_"):
        if master.startswith("RM_"):
            macro_area += size[master]
        continue
    area = size[twin.get(master, master)]
    table[unit[name]][class_of(master)] += area
    counts[unit[name]][class_of(master)] += 1

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

print(f"level {args.level}, netlist {args.netlist}")
print("Area in um2 of the synthesized cells, flops at their scan twins' size; cells that")
print("synthesis named itself are counted with the unit of the nearest named cell they drive.")
print()
header = f"{'unit':<22}" + "".join(f"{c:>24}" for c in classes) + f"{'total':>12}"
print(header)
totals = defaultdict(float)
for name in sorted(table, key=lambda u: -sum(table[u].values())):
    row = table[name]
    print(f"{name:<22}" + "".join(f"{row[c]:>15.0f} ({counts[name][c]:>5})" for c in classes)
          + f"{sum(row.values()):>12.0f}")
    for c in classes:
        totals[c] += row[c]
cell_area = sum(totals.values())
print(f"{'all units':<22}" + "".join(f"{totals[c]:>24.0f}" for c in classes) + f"{cell_area:>12.0f}")
print()
print(f"{'standard cells':<22}{cell_area:>12.0f} um2")
print(f"{'SRAMs':<22}{macro_area:>12.0f} um2")
region = args.region
if args.floorplan:
    for line in open(args.floorplan):
        words = line.split()
        if words[:1] == ["start_region"]:
            region = float(words[1])
    if region is None:
        sys.exit(f"area_table: no start_region in {args.floorplan}")
if region:
    print(f"{'region':<22}{region:>12.0f} um2")
    print(f"{'start':<22}{(cell_area + macro_area) / region:>12.4f}")
