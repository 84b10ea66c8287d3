# -----------------------------------------------------------------------------
# register_loads.py : cycles in which each RTL register takes a new value
# -----------------------------------------------------------------------------
# A change counts at an edge when the value at the end of the edge's time
# step differs from the value before it, so asynchronous resets between
# edges do not count.

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True)
parser.add_argument("--scope", required=True, help="scope that names are counted from, dotted")
parser.add_argument("--clock", action="append", required=True, metavar="NAME=SIGNAL",
                    help="a clock by its full dotted name in the VCD")
parser.add_argument("--bench-log", required=True, help="the run's output, with the FIGURE workload lines")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"register_loads: FAIL {message}")


# -----------------------------------------------------------------------------
# Window and verdict of the run
# -----------------------------------------------------------------------------

figures = {}
verdict = None
try:
    for line in open(args.bench_log):
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 3:
            figures[words[1]] = words[2]
        elif line.startswith("BENCH "):
            verdict = line.strip()
except OSError as error:
    fail(f"cannot read the bench log: {error}")
if verdict != "BENCH PASS":
    fail(f"{args.bench_log}: the bench did not pass ({verdict or 'no verdict'})")
try:
    window_ns = (float(figures["workload_from_ns"]), float(figures["workload_to_ns"]))
except (KeyError, ValueError):
    fail(f"{args.bench_log}: no FIGURE workload_from_ns and workload_to_ns")

clocks = {}
for item in args.clock:
    name, _, signal = item.partition("=")
    if not signal:
        fail(f"--clock {item}: not NAME=SIGNAL")
    clocks[name] = signal

# -----------------------------------------------------------------------------
# VCD header
# -----------------------------------------------------------------------------

try:
    vcd = open(args.vcd)
except OSError as error:
    fail(f"cannot read the VCD: {error}")

units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
timescale = None
scopes = []
prefix = args.scope + "."
variables = defaultdict(list)   # id code -> names under the scope
widths = {}
clock_codes = {}
command = []
ended = False
for line in vcd:
    for word in line.split():
        command.append(word)
        if word != "$end" and word != "$enddefinitions":
            continue
        keyword, words = command[0], command
        command = []
        if keyword == "$timescale":
            match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            if not match:
                fail(f"{args.vcd}: unreadable timescale {' '.join(words[1:-1])}")
            timescale = int(match.group(1)) * units[match.group(2)]
        elif keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            if not scopes:
                fail(f"{args.vcd}: $upscope outside every scope")
            scopes.pop()
        elif keyword == "$var":
            if len(words) < 6:
                fail(f"{args.vcd}: unreadable {' '.join(words)}")
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            full = ".".join(scopes + [name])
            for clock, signal in clocks.items():
                if full == signal:
                    clock_codes[code] = clock
            if kind != "reg" or not full.startswith(prefix):
                continue
            local = full[len(prefix):]
            variables[code].append(local)
            widths[(code, local)] = width
        elif keyword == "$enddefinitions":
            ended = True
    if ended:
        break
if not ended:
    fail(f"{args.vcd}: no $enddefinitions, the header is cut off")
if timescale is None:
    fail(f"{args.vcd}: no $timescale")
missing = [name for name in clocks if name not in clock_codes.values()]
if missing:
    fail(f"{args.vcd}: no clock signal for {', '.join(missing)}")
if not variables:
    fail(f"{args.vcd}: no register under {args.scope}")

# -----------------------------------------------------------------------------
# Value changes
# -----------------------------------------------------------------------------

value = {}
before = {}          # value at the start of the current time step, for codes changed in it
edges = {clock: [] for clock in clocks}          # edge times in ns
changes = {clock: defaultdict(list) for clock in clocks}   # code -> edge indices
time = None


def close_step():
    if time is None:
        return
    changed = [code for code, old in before.items() if value.get(code) != old]
    rising = [clock for code, clock in clock_codes.items()
              if code in before and before[code] in ("0", "x", "z") and value.get(code) == "1"]
    for clock in rising:
        index = len(edges[clock])
        edges[clock].append(time * timescale)
        for code in changed:
            if code in variables:
                changes[clock][code].append(index)
    before.clear()


def set_value(code, text):
    if code not in before:
        before[code] = value.get(code)
    value[code] = text


for line in vcd:
    if not line.strip():
        continue
    head = line[0]
    if head == "#":
        close_step()
        try:
            time = int(line[1:])
        except ValueError:
            fail(f"{args.vcd}: unreadable time step {line.strip()}")
    elif head in "01xXzZ":
        set_value(line[1:].strip(), head.lower())
    elif head in "bBrR":
        bits, _, code = line[1:].strip().partition(" ")
        if not code:
            fail(f"{args.vcd}: unreadable change {line.strip()}")
        set_value(code, bits.lower().lstrip("0") or "0" if head in "bB" else bits)
    elif head == "$":
        continue
    else:
        fail(f"{args.vcd}: unreadable line {line.strip()[:60]}")
close_step()

for clock, times in edges.items():
    if not times:
        fail(f"{args.vcd}: clock {clock} has no rising edge")
    if times[-1] < window_ns[1]:
        fail(f"{args.vcd}: clock {clock} ends at {times[-1]:.0f} ns, before the window's end at {window_ns[1]:.0f} ns")

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

window = {clock: {index for index, t in enumerate(times) if window_ns[0] <= t <= window_ns[1]}
          for clock, times in edges.items()}

members = {"register": defaultdict(set), "group": defaultdict(set)}
bits = {"register": defaultdict(int), "group": defaultdict(int)}
for (code, local), width in widths.items():
    register = re.sub(r"(\[\d+\])+$", "", local)
    group = re.sub(r"\[\d+\]", "", local)
    for kind, name in (("register", register), ("group", group)):
        members[kind][name].add(code)
        bits[kind][name] += width

with open(args.output, "w") as out:
    out.write(f"# register_loads: {args.vcd}, scope {args.scope}\n")
    out.write(f"# window {window_ns[0]:.0f} to {window_ns[1]:.0f} ns, from {args.bench_log}\n")
    for clock in clocks:
        out.write(f"# edges {clock} window {len(window[clock])} run {len(edges[clock])}\n")
    columns = "".join(f"\t{clock}_window\t{clock}_run" for clock in clocks)
    out.write(f"kind\tname\tbits{columns}\n")
    for kind in ("group", "register"):
        for name in sorted(members[kind]):
            row = f"{kind}\t{name}\t{bits[kind][name]}"
            for clock in clocks:
                hit = set()
                for code in members[kind][name]:
                    hit.update(changes[clock].get(code, ()))
                row += f"\t{len(hit & window[clock])}\t{len(hit)}"
            out.write(row + "\n")

print(f"register_loads: {len(members['register'])} registers in {len(members['group'])} groups; "
      + ", ".join(f"{clock} {len(window[clock])} edges in the window of {window_ns[0]:.0f} to "
                  f"{window_ns[1]:.0f} ns, {len(edges[clock])} in the run" for clock in clocks))
