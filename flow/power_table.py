# -----------------------------------------------------------------------------
# power_table.py : sign-off power by unit, class, group and tree
# -----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="configuration, for the heading")
parser.add_argument("--level", required=True, help="module of the netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and SRAMs, for pin directions")
parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                    help="a hardened block placed in the level, with its netlist for its pins' directions")
parser.add_argument("--window", required=True, help="sign-off folder of the workload window's run")
parser.add_argument("--instances", help="per-instance power of the window, in place of WINDOW/power/instances.tsv")
parser.add_argument("--block-report", action="append", default=[], metavar="MODULE=REPORT",
                    help="report.json of the block's own window run, whose power_mw each instance counts with")
parser.add_argument("--whole", help="sign-off folder of a whole run of the same layout")
parser.add_argument("--whole-block-report", action="append", default=[], metavar="MODULE=REPORT")
parser.add_argument("--loads", required=True, help="register loads of the RTL run (register_loads.py)")
parser.add_argument("--load-scope", default="", help="scope of the level in the loads, such as u_part0")
parser.add_argument("--clock", nargs="+", default=["vclk", "hclk"], help="clock ports, where the level has them")
parser.add_argument("--group-flops", type=int, default=8, help="least flops of a listed register group")
parser.add_argument("--largest-gates", type=int, default=6)
parser.add_argument("--tolerance", type=float, default=0.001, help="totals against the report's power_mw")
parser.add_argument("--output", required=True)
args = parser.parse_args()

NAME = "power_table"

# A failed run leaves no table behind, not even an older one
if os.path.exists(args.output):
    os.remove(args.output)


def fail(message):
    print(f"{NAME} {args.config}: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def readable(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path or '(none given)'} is missing")
    try:
        return open(path)
    except OSError as error:
        fail(f"{what} {path} cannot be read: {error}")


def pairs(items, option):
    result = {}
    for item in items:
        key, _, value = item.partition("=")
        if not value:
            fail(f"{option} {item}: not MODULE=PATH")
        result[key] = value
    return result


# -----------------------------------------------------------------------------
# Sign-off inputs
# -----------------------------------------------------------------------------

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    """Per-instance power: {instance: (cell, total W)}."""
    rows = {}
    with readable(path, "instance power") as text:
        lines = text.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path}: the last line has no end, the file is cut off")
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail(f"{path} line 1: header is not {' '.join(INSTANCE_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields where 6 are expected")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number")
        # Liberty's internal power may be negative, as at antenna diodes
        if not all(math.isfinite(x) for x in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a power that is not finite")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path} line {number}: total {total} is not the sum of its parts")
        if not name or not cell:
            fail(f"{path} line {number}: no instance or cell")
        if name in rows:
            fail(f"{path} line {number}: instance {name} a second time")
        rows[name] = (cell, total)
    if not rows:
        fail(f"{path}: no instance")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Transitions per second of each pin, by its unescaped dotted name."""
    rates = {}
    with readable(path, "activity") as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path} line {number}: unparsed activity line")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: an activity that is not a number")
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{path} line {number}: activity out of range")
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not rates:
        fail(f"{path}: no activity line")
    return rates


def read_report(path):
    with readable(path, "report") as text:
        try:
            report = json.load(text)
        except ValueError as error:
            fail(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path}: no figure power_mw")
    if figures["power_mw"] <= 0:
        fail(f"{path}: power_mw is {figures['power_mw']}")
    return figures


def read_window(path):
    figures = {}
    with readable(path, "bench output") as text:
        for line in text:
            words = line.split()
            if words[:1] == ["FIGURE"] and len(words) == 3:
                figures[words[1]] = words[2]
    try:
        return float(figures["workload_from_ns"]), float(figures["workload_to_ns"])
    except (KeyError, ValueError):
        fail(f"{path}: no FIGURE workload_from_ns and workload_to_ns")


class Run:
    def __init__(self, folder, instances=None):
        self.folder = folder
        self.instances_path = instances or os.path.join(folder, "power", "instances.tsv")
        # The instances first: a bad table fails on itself, whatever else is there
        self.power = read_instances(self.instances_path)
        if not os.path.isdir(folder):
            fail(f"run folder {folder} is missing")
        self.report = read_report(os.path.join(folder, "report.json"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.window = read_window(os.path.join(folder, "activity", "run.log"))
        self.workload_ns = self.report.get("workload_ns")
        if not isinstance(self.workload_ns, (int, float)) or self.workload_ns <= 0:
            fail(f"{folder}/report.json: no figure workload_ns")

    def rate(self, pin):
        if pin not in self.activity:
            fail(f"{self.folder}/activity/activity.tcl: no activity for {pin}")
        return self.activity[pin]


window = Run(args.window, args.instances)
whole = Run(args.whole) if args.whole else None
if window.workload_ns != window.window[1] - window.window[0]:
    fail(f"{args.window}: power counted over {window.workload_ns} ns, not the bench's window of "
         f"{window.window[0]:.0f} to {window.window[1]:.0f} ns")
if whole and whole.workload_ns <= window.workload_ns:
    fail(f"{args.whole}: power counted over {whole.workload_ns} ns, which is no whole run")

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

direction = {}
for path in args.lef:
    macro = pin = None
    with readable(path, "LEF") as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[:1] == ["DIRECTION"] and macro and pin:
                direction[(macro, pin)] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None


def module_ports(text, module, path):
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not found:
        fail(f"{path}: no module {module}")
    ports = {}
    for kind, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", found.group(1), re.M):
        ports[name] = kind.upper()
    if not ports:
        fail(f"{path}: module {module} has no port")
    return found.group(1), ports


blocks = {}
for module, path in pairs(args.block, "--block").items():
    with readable(path, "block netlist") as text:
        _, ports = module_ports(text.read(), module, path)
    for pin, kind in ports.items():
        direction[(module, pin)] = kind
    blocks[module] = path

with readable(args.netlist, "netlist") as text:
    body, ports = module_ports(text.read(), args.level, args.netlist)

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)

cell_of = {}
pins_of = {}
driver = {}
loads = defaultdict(list)
for master, name, text in INSTANCE.findall(body):
    if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        continue
    name = name[1:] if name.startswith("\\") else name
    if name in cell_of:
        fail(f"{args.netlist}: instance {name} a second time")
    cell_of[name] = master
    pins_of[name] = {}
    for pin, net in CONNECTION.findall(text):
        nets = [n.strip() for n in net.strip("{}").split(",")] if net.startswith("{") else [net.strip()]
        nets = [n[1:] if n.startswith("\\") else n for n in nets]
        nets = [n for n in nets if n and not re.match(r"\d+'[bhd]", n)]
        if not nets:
            continue
        kind = direction.get((master, pin))
        if kind is None:
            fail(f"{args.netlist}: no direction for pin {pin} of {master} (instance {name}); a LEF or --block is missing")
        pins_of[name][pin] = nets
        for n in nets:
            if kind == "OUTPUT":
                driver[n] = (name, pin)
            else:
                loads[n].append((name, pin))
if not cell_of:
    fail(f"{args.netlist}: no instance in {args.level}")


def port_of(net):
    base = re.sub(r"\[\d+\]$", "", net)
    return base if base in ports else None


# Every instance of the power table is in the netlist, but the physical cells
# that the netlist leaves out, and every netlist instance has a power
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap|filler)")
absent = sorted(n for n, (cell, _) in window.power.items() if n not in cell_of and not PHYSICAL.match(cell))
if absent:
    fail(f"{len(absent)} instances of {window.instances_path} are not in {args.netlist}: {', '.join(absent[:5])}")
unpowered = sorted(n for n in cell_of if n not in window.power)
if unpowered:
    fail(f"{len(unpowered)} instances of {args.netlist} have no power in {window.instances_path}: "
         f"{', '.join(unpowered[:5])}")
changed = sorted(n for n in cell_of if window.power[n][0] != cell_of[n])
if changed:
    fail(f"{len(changed)} instances have another cell in {window.instances_path} than in {args.netlist}: "
         f"{', '.join(changed[:5])}")
if whole:
    if set(whole.power) != set(window.power) or any(whole.power[n][0] != c for n, (c, _) in window.power.items()):
        fail(f"{whole.instances_path} and {window.instances_path} hold different instances: not the same layout")

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

FLOP = re.compile(r"^sg13g2_(s?dfr|dlh|dll)")
GATE = re.compile(r"^sg13g2_s?lgcp_")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILLER = re.compile(r"^sg13g2_(fill|decap|tap|filler|antenna)")
TIE = re.compile(r"^sg13g2_tie")
MACRO = re.compile(r"^RM_")
SPARE = re.compile(r"^spare_")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|south_buffer_.*)$")
SCAN_TREE = re.compile(r"^scan_tree_")

block_instances = sorted(n for n, c in cell_of.items() if c in blocks)
if set(cell_of.values()) & set(blocks) and not args.block_report:
    fail(f"{args.level} places {', '.join(sorted(blocks))}, and no --block-report gives their power")
for n in block_instances:
    if window.power[n][1] != 0.0:
        fail(f"{window.instances_path}: block instance {n} has a power of its own; it would count twice")
unknown = sorted({c for c in cell_of.values()
                  if c not in blocks and not c.startswith("sg13g2_") and not MACRO.match(c)})
if unknown:
    fail(f"{args.netlist}: cells of no known kind: {', '.join(unknown)}")

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# From each clock port forward through buffers, inverters and delay cells;
# a clock gate's CLK pin leads on to its GCLK net. Each tree cell keeps the
# root and the gate nearest above it; each sink (flop, SRAM, block pin)
# keeps its root and the gates above it, nearest first.

clock_roots = [p for p in args.clock if p in ports]
if not clock_roots:
    fail(f"{args.netlist}: none of the clock ports {', '.join(args.clock)}")
tree_cell = {}       # instance -> (root, nearest gate or None)
gate_info = {}       # gate -> (root, gates above it, nearest first)
sink_info = {}       # (instance, pin) -> (root, gates above, nearest first)
odd_sinks = []
for root in clock_roots:
    queue = deque([(root, ())])
    while queue:
        net, gates = queue.popleft()
        for name, pin in loads.get(net, []):
            cell = cell_of[name]
            if REPEATER.match(cell):
                if name in tree_cell:
                    fail(f"clock tree cell {name} is reached twice")
                tree_cell[name] = (root, gates[0] if gates else None)
                for out in pins_of[name].get("X", []) + pins_of[name].get("Y", []):
                    queue.append((out, gates))
            elif GATE.match(cell) and pin == "CLK":
                if name in gate_info:
                    fail(f"clock gate {name} is reached twice")
                gate_info[name] = (root, gates)
                for out in pins_of[name].get("GCLK", []):
                    queue.append((out, (name,) + gates))
            elif (FLOP.match(cell) and pin == "CLK") or (MACRO.match(cell) and pin.endswith("CLK")) \
                    or cell in blocks:
                sink_info[(name, pin)] = (root, gates)
            else:
                odd_sinks.append(f"{name}/{pin}")
if odd_sinks:
    fail(f"clock reaches pins that are neither tree nor sink: {', '.join(sorted(odd_sinks)[:5])}")

flops = sorted(n for n, c in cell_of.items() if FLOP.match(c) and not SPARE.match(n))
unclocked = [n for n in flops if (n, "CLK") not in sink_info]
if unclocked:
    fail(f"{len(unclocked)} registers take no clock from {', '.join(clock_roots)}: {', '.join(unclocked[:5])}")
stray = sorted(n for n, c in cell_of.items() if n.startswith(("clkbuf_", "early_clock_")) and n not in tree_cell)
if stray:
    fail(f"tree cells off every clock path: {', '.join(stray[:5])}")

# Sinks below each tree cell, to tell the partitions' feeders
below = defaultdict(Counter)
for (name, pin), (root, gates) in sink_info.items():
    kind = "block" if cell_of[name] in blocks else "macro" if MACRO.match(cell_of[name]) else "flop"
    net = pins_of[name][pin][0]
    while net in driver:
        up, _ = driver[net]
        if up not in tree_cell and up not in gate_info:
            break
        below[up][kind] += 1
        inputs = pins_of[up].get("A", []) + pins_of[up].get("CLK", [])
        if not inputs:
            break
        net = inputs[0]


def tree_class(name):
    root, gate = tree_cell[name]
    if name.startswith("early_clock_"):
        return "early clocks (SRAM clock buffers and trims)"
    if gate:
        return "buffers after gates"
    sinks = below[name]
    if sinks["block"] and not sinks["flop"] and not sinks["macro"]:
        return "buffers whose sinks are the partitions' clock pins"
    return f"root and spine, {root}"


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# A cell named inside a unit belongs to it; the level's own registers form a
# row; tree cells, port buffers, the scan enable tree, spare cells and
# physical cells form rows of their own. A cell that synthesis or repair
# named belongs to the unit of the nearest named cell that it drives, or,
# where it drives none, of the nearest named cell that drives it.

OWN = f"{args.level} top-level registers"
ROWS_CLOCK = "clock tree cells"
ROWS_PORT = "port buffers"
ROWS_SCAN = "scan enable tree"
ROWS_SPARE = "spare cells"
ROWS_PHYSICAL = "fill, tap, decap and antenna cells"
ROWS_NONE = "logic between ports and blocks only"


def fixed_row(name):
    cell = window.power[name][0]
    if name in tree_cell:
        return ROWS_CLOCK
    if SPARE.match(name):
        return ROWS_SPARE
    if FILLER.match(cell):
        return ROWS_PHYSICAL
    if cell in blocks:
        return "block"
    if PORT_BUFFER.match(name):
        return ROWS_PORT
    if SCAN_TREE.match(name):
        return ROWS_SCAN
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    if FLOP.match(cell):
        return OWN
    return None


def nearest(start, forward):
    seen = {start}
    queue = deque([start])
    while queue:
        current = queue.popleft()
        if forward:
            nets = [n for pin, ns in pins_of[current].items()
                    if direction.get((cell_of[current], pin)) == "OUTPUT" for n in ns]
            step = [name for n in nets for name, _ in loads.get(n, [])]
        else:
            nets = [n for pin, ns in pins_of[current].items()
                    if direction.get((cell_of[current], pin)) != "OUTPUT" for n in ns]
            step = [driver[n][0] for n in nets if n in driver]
        for other in step:
            if other in seen:
                continue
            seen.add(other)
            row = fixed_row(other)
            if row and row not in (ROWS_CLOCK, ROWS_PORT, ROWS_SCAN, ROWS_SPARE, ROWS_PHYSICAL, "block"):
                return row
            if row is None:
                queue.append(other)
    return None


unit = {}
for name in window.power:
    row = fixed_row(name)
    if row is None:
        row = nearest(name, True) or nearest(name, False) or ROWS_NONE
    unit[name] = row

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

CLASSES = ["SRAM macros", "registers", "clock gates", "clock tree buffers and inverters", "logic",
           "other (fill, tap, decap, antenna, tie and spare cells)"]


def class_of(name):
    cell = window.power[name][0]
    if SPARE.match(name) or FILLER.match(cell) or TIE.match(cell):
        return CLASSES[5]
    if MACRO.match(cell):
        return CLASSES[0]
    if FLOP.match(cell):
        return CLASSES[1]
    if GATE.match(cell):
        return CLASSES[2]
    if name in tree_cell:
        return CLASSES[3]
    if cell in blocks:
        return "block"
    return CLASSES[4]


# -----------------------------------------------------------------------------
# Blocks: each counts with its own run's power
# -----------------------------------------------------------------------------

block_mw = {}
for label, run, reports in (("window", window, args.block_report), ("whole", whole, args.whole_block_report)):
    if run is None:
        continue
    given = pairs(reports, "--block-report")
    for module in sorted({cell_of[n] for n in block_instances}):
        if module not in given:
            fail(f"no {label} report for block {module}")
        figures = read_report(given[module])
        if label == "window" and figures.get("workload_ns") != window.workload_ns:
            fail(f"{given[module]}: the block's power is counted over {figures.get('workload_ns')} ns, "
                 f"not over this run's window of {window.workload_ns} ns")
        if label == "whole" and figures.get("workload_ns") != whole.workload_ns:
            fail(f"{given[module]}: the block's power is counted over {figures.get('workload_ns')} ns, "
                 f"not over this whole run's {whole.workload_ns} ns")
        block_mw[(label, module)] = (figures["power_mw"], given[module])

# -----------------------------------------------------------------------------
# Register loads of the RTL run
# -----------------------------------------------------------------------------

loads_rtl = {}
load_edges = {}
load_window = None
with readable(args.loads, "register loads") as text:
    header = None
    for number, line in enumerate(text, 1):
        line = line.rstrip("\n")
        if line.startswith("# window "):
            match = re.match(r"# window (\d+) to (\d+) ns", line)
            if match:
                load_window = (float(match.group(1)), float(match.group(2)))
            continue
        if line.startswith("# edges "):
            words = line.split()
            if len(words) != 7:
                fail(f"{args.loads} line {number}: unparsed")
            load_edges[words[2]] = (int(words[4]), int(words[6]))
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{args.loads} line {number}: {len(fields)} fields where {len(header)} are expected")
        row = dict(zip(header, fields))
        if row["kind"] != "group":
            continue
        try:
            loads_rtl[row["name"]] = {k: int(v) for k, v in row.items() if k.endswith(("_window", "_run"))}
        except ValueError:
            fail(f"{args.loads} line {number}: a count that is not a number")
if not loads_rtl or not load_edges or load_window is None:
    fail(f"{args.loads}: no groups, edges or window")
if load_window != window.window:
    fail(f"{args.loads}: the RTL run's window is {load_window[0]:.0f} to {load_window[1]:.0f} ns, "
         f"the sign-off run's {window.window[0]:.0f} to {window.window[1]:.0f} ns")

# -----------------------------------------------------------------------------
# Totals
# -----------------------------------------------------------------------------

runs = [("window", window)] + ([("whole", whole)] if whole else [])
by_unit = {label: defaultdict(float) for label, _ in runs}
by_class = {label: defaultdict(float) for label, _ in runs}
count_unit = Counter()
count_class = Counter()
for name in window.power:
    for label, run in runs:
        watts = run.power[name][1]
        if unit[name] != "block":
            by_unit[label][unit[name]] += watts
        if class_of(name) != "block":
            by_class[label][class_of(name)] += watts
    if unit[name] != "block":
        count_unit[unit[name]] += 1
    if class_of(name) != "block":
        count_class[class_of(name)] += 1

block_row = {}
for label, run in runs:
    mw = 0.0
    for module in sorted({cell_of[n] for n in block_instances}):
        count = sum(1 for n in block_instances if cell_of[n] == module)
        mw += count * block_mw[(label, module)][0]
    block_row[label] = mw / 1e3
    total = sum(by_unit[label].values()) + block_row[label]
    reported = run.report["power_mw"] / 1e3
    if abs(total - reported) > args.tolerance * reported:
        fail(f"{label} total {total * 1e3:.3f} mW misses {run.folder}/report.json's power_mw of "
             f"{reported * 1e3:.3f} mW by {100 * (total - reported) / reported:+.2f}% "
             f"(instances {sum(by_unit[label].values()) * 1e3:.3f} mW, blocks {block_row[label] * 1e3:.3f} mW)")

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------


def group_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_[A-Z0-9_]+_$", "", name))


def collapse(names):
    patterns = defaultdict(set)
    for n in names:
        patterns[re.sub(r"\[\d+\]", "[*]", n)].add(n)
    parts = []
    for pattern, members in sorted(patterns.items(), key=lambda kv: (-len(kv[1]), kv[0])):
        parts.append(next(iter(members)) if len(members) == 1 else f"{pattern} ({len(members)})")
    return ", ".join(parts)


def share_through(gates, run):
    share = 1.0
    for gate in gates:
        into = run.rate(f"{gate}.CLK")
        share *= run.rate(f"{gate}.GCLK") / into if into > 0 else 0.0
    return share


groups = defaultdict(list)
for n in flops:
    groups[group_of(n)].append(n)
group_rows = []
missing_rtl = []
for group, members in groups.items():
    if len(members) < args.group_flops:
        continue
    roots = Counter(sink_info[(n, "CLK")][0] for n in members)
    if len(roots) > 1:
        fail(f"register group {group} takes more than one clock: {dict(roots)}")
    root = next(iter(roots))
    gated = [n for n in members if sink_info[(n, "CLK")][1]]
    gates = sorted({sink_info[(n, "CLK")][1][0] for n in gated})
    row = {"group": group, "flops": len(members), "root": root, "gated": len(gated), "gates": gates}
    for label, run in runs:
        row[f"power_{label}"] = sum(run.power[n][1] for n in members)
        row[f"clocked_{label}"] = sum(share_through(sink_info[(n, "CLK")][1], run) for n in members) / len(members)
    rtl = (f"{args.load_scope}." if args.load_scope else "") + group
    if rtl not in loads_rtl:
        missing_rtl.append(f"{group} ({rtl})")
    else:
        if root not in load_edges:
            fail(f"{args.loads}: no edges of clock {root}")
        row["load_window"] = loads_rtl[rtl][f"{root}_window"] / load_edges[root][0]
        row["load_whole"] = loads_rtl[rtl][f"{root}_run"] / load_edges[root][1]
    group_rows.append(row)
if missing_rtl:
    fail(f"{len(missing_rtl)} register groups have no register in {args.loads}: {', '.join(sorted(missing_rtl))}")
group_rows.sort(key=lambda r: -r["power_window"])

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

tree_rows = defaultdict(lambda: {"count": 0, **{label: 0.0 for label, _ in runs}})
after_gate = defaultdict(lambda: {"count": 0, **{label: 0.0 for label, _ in runs}})
for name in tree_cell:
    row = tree_rows[tree_class(name)]
    row["count"] += 1
    for label, run in runs:
        row[label] += run.power[name][1]
    gate = tree_cell[name][1]
    if gate:
        after_gate[gate]["count"] += 1
        for label, run in runs:
            after_gate[gate][label] += run.power[name][1]
gates_row = {"count": len(gate_info), **{label: sum(run.power[g][1] for g in gate_info) for label, run in runs}}

# -----------------------------------------------------------------------------
# Held flops and gates that stay off
# -----------------------------------------------------------------------------

held = defaultdict(list)
for n in flops:
    if cell_of[n] == "sg13g2_sdfrbpq_1" and not sink_info[(n, "CLK")][1] and window.rate(f"{n}.Q") == 0.0:
        held[sink_info[(n, "CLK")][0]].append(window.power[n][1])
off = [window.power[g][1] for g in gate_info
       if cell_of[g] == "sg13g2_slgcp_1" and window.rate(f"{g}.GCLK") == 0.0]
feeders = sorted(n for n in tree_cell if tree_class(n).startswith("buffers whose sinks are the partitions"))


def gate_open(gate, run):
    into = run.rate(f"{gate}.CLK")
    return run.rate(f"{gate}.GCLK") / into if into > 0 else 0.0


def spread(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    median = ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2
    return f"mean {sum(values) / len(values) * 1e6:.2f} uW, median {median * 1e6:.2f} uW"


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------


def table(headings, rows, aligns):
    widths = [max(len(str(x)) for x in [h] + [r[i] for r in rows]) for i, h in enumerate(headings)]
    out = []
    for r in [headings] + rows:
        cells = [str(x).ljust(w) if a == "<" else str(x).rjust(w) for x, w, a in zip(r, widths, aligns)]
        out.append("  ".join(cells).rstrip())
    out.insert(1, "  ".join("-" * w for w in widths))
    return out


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:,.1f}"


def pct(x):
    return f"{100 * x:.1f}%"


lines = []
say = lines.append
say(f"Power table of {args.config} (level {args.level}), typical corner")
say("")
say(f"window run   {args.window}: {window.window[0]:.0f} to {window.window[1]:.0f} ns "
    f"({window.workload_ns:.0f} ns), power_mw {window.report['power_mw']:.3f}")
if whole:
    say(f"whole run    {args.whole}: {whole.workload_ns:.1f} ns, power_mw {whole.report['power_mw']:.3f}")
else:
    say("whole run    not given: the whole-run columns are left out")
say(f"netlist      {args.netlist} ({len(cell_of)} instances)")
say(f"loads        {args.loads}"
    + "".join(f", {clock} {edges[0]} edges in the window and {edges[1]} in the run"
              for clock, edges in sorted(load_edges.items()))
    + (f", scope {args.load_scope}" if args.load_scope else ""))
for (label, module), (figure, path) in sorted(block_mw.items()):
    count = sum(1 for n in block_instances if cell_of[n] == module)
    say(f"block        {count} x {module} at {figure:.3f} mW each, power_mw of {path} ({label})")
labels = [label for label, _ in runs]
names = {"window": "window", "whole": "whole run"}

say("")
say("1. Power by unit and by cell class (mW)")
say("")
say("Cells that synthesis or repair named go with the unit of the nearest named cell they drive, or")
say("else of the nearest named cell that drives them. Clock gates stay with their units.")
say("")
rows = []
order = sorted(by_unit["window"], key=lambda u: -by_unit["window"][u])
for u in order:
    row = [u, count_unit[u]]
    for label in labels:
        total = sum(by_unit[label].values()) + block_row[label]
        row += [mw(by_unit[label][u]), pct(by_unit[label][u] / total)]
    rows.append(row)
if block_instances:
    modules = sorted({cell_of[n] for n in block_instances})
    row = [f"{len(block_instances)} x {', '.join(modules)} (report power_mw x {len(block_instances)})",
           len(block_instances)]
    for label in labels:
        total = sum(by_unit[label].values()) + block_row[label]
        row += [mw(block_row[label]), pct(block_row[label] / total)]
    rows.append(row)
total_row = ["total", len(window.power)]
check_row = ["report.json power_mw", ""]
for label, run in runs:
    total = sum(by_unit[label].values()) + block_row[label]
    total_row += [mw(total), "100.0%"]
    check_row += [f"{run.report['power_mw']:.3f}", f"{100 * (total * 1e3 / run.report['power_mw'] - 1):+.3f}%"]
rows += [total_row, check_row]
headings = ["unit", "cells"] + [x for label in labels for x in (f"{names[label]} mW", "share")]
lines += table(headings, rows, "<>" + ">>" * len(labels))
say("")
rows = []
for c in CLASSES:
    row = [c, count_class[c]]
    for label in labels:
        total = sum(by_class[label].values()) + block_row[label]
        row += [mw(by_class[label][c]), pct(by_class[label][c] / total)]
    rows.append(row)
if block_instances:
    row = [f"partitions ({len(block_instances)} x report power_mw)", len(block_instances)]
    for label in labels:
        total = sum(by_class[label].values()) + block_row[label]
        row += [mw(block_row[label]), pct(block_row[label] / total)]
    rows.append(row)
total_row = ["total", len(window.power)]
for label in labels:
    total_row += [mw(sum(by_class[label].values()) + block_row[label]), "100.0%"]
rows += [total_row, check_row]
headings = ["cell class", "cells"] + [x for label in labels for x in (f"{names[label]} mW", "share")]
lines += table(headings, rows, "<>" + ">>" * len(labels))

say("")
say(f"2. Register groups of {args.group_flops} or more flops")
say("")
say("Clocked: share of cycles in which a flop gets a clock edge (100% ungated, else the gates' GCLK")
say("transitions over their CLK transitions in activity.tcl). Loaded: share of the clock's cycles in which")
say("at least one flop of the group takes a new value in the RTL run. hclk groups count hclk cycles.")
say("")
rows = []
for r in group_rows:
    gated = "no" if r["gated"] == 0 else "yes" if r["gated"] == r["flops"] else f"{r['gated']} of {r['flops']}"
    row = [r["group"], r["root"], r["flops"]]
    for label in labels:
        row.append(uw(r[f"power_{label}"]))
    row.append(f"{r['power_window'] * 1e6 / r['flops']:.2f}")
    row.append(gated)
    for label in labels:
        row.append(pct(r[f"clocked_{label}"]))
    row += [pct(r["load_window"]), pct(r["load_whole"]), collapse(r["gates"]) if r["gates"] else "-"]
    rows.append(row)
headings = (["group", "clock", "flops"] + [f"{names[label]} uW" for label in labels] + ["uW/flop", "gated"]
            + [f"clocked {names[label]}" for label in labels] + ["loaded window", "loaded run", "gates"])
lines += table(headings, rows, "<<>" + ">" * len(labels) + ">>" + ">" * len(labels) + ">><")
say("")
listed = sum(r["flops"] for r in group_rows)
say(f"{len(group_rows)} groups hold {listed} of {len(flops)} registers; "
    + ", ".join(f"{uw(sum(r[f'power_{label}'] for r in group_rows))} of "
                f"{uw(sum(run.power[n][1] for n in flops))} uW of all registers ({names[label]})"
                for label, run in runs))

say("")
say("3. Clock trees by what they drive (mW)")
say("")
rows = []
classes_order = sorted(tree_rows, key=lambda c: (not c.startswith("root"), c))
for c in classes_order:
    rows.append([c, tree_rows[c]["count"]] + [mw(tree_rows[c][label]) for label in labels])
rows.append(["clock gates themselves", gates_row["count"]] + [mw(gates_row[label]) for label in labels])
rows.append(["total", sum(r["count"] for r in tree_rows.values()) + gates_row["count"]]
            + [mw(sum(r[label] for r in tree_rows.values()) + gates_row[label]) for label in labels])
lines += table(["class", "cells"] + [f"{names[label]} mW" for label in labels], rows, "<>" + ">" * len(labels))
say("")
if feeders:
    say(f"Partition clock feeders: {collapse(feeders)}")
    say("")
say(f"Largest gates by the buffers after them ({len(after_gate)} of {len(gate_info)} gates have buffers after them):")
say("")
rows = []
for gate in sorted(after_gate, key=lambda g: -after_gate[g]["window"])[:args.largest_gates]:
    sinks = sum(1 for (n, p), (_, gs) in sink_info.items() if gs and gs[0] == gate)
    row = [gate, sinks, after_gate[gate]["count"]]
    row += [uw(after_gate[gate][label]) for label in labels]
    row += [uw(window.power[gate][1])] + [pct(gate_open(gate, run)) for label, run in runs]
    rows.append(row)
lines += table(["gate", "sinks", "buffers"] + [f"buffers {names[label]} uW" for label in labels]
               + ["gate window uW"] + [f"open {names[label]}" for label in labels],
               rows, "<>>" + ">" * len(labels) + ">" + ">" * len(labels))

say("")
say("4. Held registers and closed gates (window)")
say("")
if not held:
    say("ungated sg13g2_sdfrbpq_1 whose Q never toggles in the window: none")
for root in sorted(held):
    say(f"ungated sg13g2_sdfrbpq_1 on {root} whose Q never toggles in the window: {len(held[root])} flops, "
        f"{spread(held[root])}")
if off:
    say(f"sg13g2_slgcp_1 whose GCLK never toggles in the window: {len(off)} gates, {spread(off)}")
else:
    say("sg13g2_slgcp_1 whose GCLK never toggles in the window: none")

text = "\n".join(lines) + "\n"
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as out:
    out.write(text)
print(text, end="")
