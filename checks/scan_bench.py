#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_bench.py : chain table and DUT for the scan testbench
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the level, for its ports")
parser.add_argument("--module", required=True)
parser.add_argument("--chains", required=True, help="chain file of the level")
parser.add_argument("--block", action="append", default=[],
                    help="INSTANCE:FIRST_PORT of a partition in the chain path")
parser.add_argument("--block-netlist", help="netlist of the partition")
parser.add_argument("--block-module", default="pgen_part")
parser.add_argument("--block-chains", help="chain file of the partition")
parser.add_argument("--output", required=True, help="folder of the two include files")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"scan_bench: {message}")


# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    passes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) domain (\S+) length (\d+)$", line)
        through = re.match(r"pass (\d+) tail (\S+)$", line)
        if header:
            chains.append({"port": int(header[1]), "domain": header[2],
                           "length": int(header[3]), "flops": []})
        elif through:
            passes[int(through[1])] = unescape(through[2])
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(unescape(line.strip()))
        else:
            fail(f"{path}:{number}: unparsed line")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['port']} lists {len(chain['flops'])} flops, header says {chain['length']}")
    if not chains:
        fail(f"{path}: no chain")
    return chains, passes


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def module_text(path, module):
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    return text[start.end():text.index("endmodule", start.end())]


def instances(body):
    return {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", body, re.M)}


# Every listed flop must stand in the netlist that is simulated
def read_level(chain_file, netlist, module, path, first_port):
    cells = instances(module_text(netlist, module))
    level_chains, passes = read_chains(chain_file)
    listed = [flop for chain in level_chains for flop in chain["flops"]] + list(passes.values())
    missing = [flop for flop in listed if flop not in cells]
    if missing:
        fail(f"{len(missing)} flops of {chain_file} are not in {module} of {netlist}, such as {missing[0]}")
    for chain in level_chains:
        chain["port"] += first_port
        chain["flops"] = [(path, flop) for flop in chain["flops"]]
    return level_chains, {port: (path, flop) for port, flop in passes.items()}


chains, passes = read_level(arguments.chains, arguments.netlist, arguments.module, "dut", 0)
for block in arguments.block:
    instance, first_port = block.split(":")
    if not (arguments.block_netlist and arguments.block_chains):
        fail("a partition needs --block-netlist and --block-chains")
    chains += read_level(arguments.block_chains, arguments.block_netlist, arguments.block_module,
                         f"dut.{instance}", int(first_port))[0]

# A partition's chain ends on a top flop at its scan_out pin
for chain in chains:
    if chain["port"] in passes:
        chain["flops"] = chain["flops"] + [passes.pop(chain["port"])]
        chain["length"] += 1
if passes:
    fail(f"top flops listed for scan ports with no partition chain: {sorted(passes)}")

chains.sort(key=lambda chain: chain["port"])
if len({chain["port"] for chain in chains}) != len(chains):
    fail("two chains on one scan port")

# -----------------------------------------------------------------------------
# Ports of the level
# -----------------------------------------------------------------------------

body = module_text(arguments.netlist, arguments.module)
ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M)
directions = {name: (direction, int(high) + 1 if high else 1) for direction, high, low, name in ports}
for needed in ("scan_in", "scan_out", "scan_en", "test_mode", "vclk"):
    if needed not in directions:
        fail(f"{arguments.module} has no port {needed}")
scan_width = directions["scan_in"][1]
unchained = sorted(set(range(scan_width)) - {chain["port"] for chain in chains})
if unchained or len(chains) != scan_width:
    fail(f"scan ports and chains disagree: {scan_width} ports, {len(chains)} chains, no chain on {unchained}")

# Shift mode: clocks run, resets and MBIST rest, every other input is 0
tied = {"vclk": "clock", "hclk": "clock", "vrst_n": "1'b1", "hrst_n": "1'b1",
        "test_mode": "1'b1", "scan_en": "1'b1", "mbist_en": "1'b0",
        "scan_in": "scan_in", "scan_out": "scan_out"}
connections = []
for name, (direction, width) in directions.items():
    if name in tied:
        connections.append(f"    .{name} ({tied[name]})")
    elif direction == "input":
        connections.append(f"    .{name} ({width}'d0)")
    else:
        connections.append(f"    .{name} ()")

# -----------------------------------------------------------------------------
# Include files
# -----------------------------------------------------------------------------

source = [f"// Generated by checks/scan_bench.py from {arguments.netlist}, {arguments.chains}"]
if arguments.block:
    source += [f"//   and {arguments.block_chains} in {' '.join(arguments.block)}"]

table = source + [
    f"localparam int SCAN_WIDTH = {scan_width};",
    f"localparam int CHAINS     = {len(chains)};",
    f"localparam int LONGEST    = {max(chain['length'] for chain in chains)};",
    "localparam int CHAIN_PORT   [CHAINS] = '{" + ", ".join(str(c["port"]) for c in chains) + "};",
    "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
]

dut = source + [
    f"{arguments.module} dut (",
    ",\n".join(connections),
    ");",
    "",
    "// Each flop against the bit that the shift left in it",
    "task automatic check_flops(input int shifts);",
]
for index, chain in enumerate(chains):
    for position, (path, flop) in enumerate(chain["flops"]):
        dut.append(f"  check_flop({index}, {position}, shifts, {path}.\\{flop} .Q);")
dut.append("endtask")

output = Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
(output / "scan_table.svh").write_text("\n".join(table) + "\n")
(output / "scan_dut.svh").write_text("\n".join(dut) + "\n")
print(f"scan_bench: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
      f"longest {max(c['length'] for c in chains)}")
