#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_sim.py : scan shift simulation of one level's netlist
# -----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--block", action="append", default=[], help="INSTANCE:FIRST_PORT")
parser.add_argument("--block-netlist")
parser.add_argument("--block-chains")
parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
parser.add_argument("--simulator", required=True, help="command that compiles and runs")
parser.add_argument("--simulator-version", default="")
parser.add_argument("--bench", default="tb/scan/pgen_scan_tb.sv")
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
report_lines = [f"scan-sim {arguments.level}", ""]
inputs = [arguments.netlist, arguments.chains]
if arguments.block:
    inputs += [arguments.block_netlist, arguments.block_chains]


def finish(verdict, detail):
    report_lines.append("")
    report_lines.append(f"scan-sim {arguments.level}: {verdict} ({detail})")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(report_lines) + "\n")
    print("\n".join(report_lines))
    sys.exit(0 if verdict == "PASS" else 1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

report_lines.append("Read:")
for path in inputs + arguments.models:
    state = "" if path and Path(path).is_file() else "  (missing)"
    report_lines.append(f"  {path}{state}")
if any(not path or not Path(path).is_file() for path in inputs + arguments.models):
    finish("FAIL", "an input is missing")

# -----------------------------------------------------------------------------
# Chain table and testbench
# -----------------------------------------------------------------------------

bench_command = [sys.executable, str(Path(__file__).with_name("scan_bench.py")),
                 "--netlist", arguments.netlist, "--module", arguments.level,
                 "--chains", arguments.chains, "--output", str(work)]
for block in arguments.block:
    bench_command += ["--block", block]
if arguments.block:
    bench_command += ["--block-netlist", arguments.block_netlist, "--block-chains", arguments.block_chains]
generated = subprocess.run(bench_command, capture_output=True, text=True)
report_lines.append("")
report_lines.append(generated.stdout.strip() or generated.stderr.strip())
if generated.returncode != 0:
    finish("FAIL", "the chain table could not be built")

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

netlists = [arguments.block_netlist] if arguments.block else []
netlists.append(arguments.netlist)
command = shlex.split(arguments.simulator) + arguments.models + netlists + \
          [f"+incdir+{work}", arguments.bench, "--top", "pgen_scan_tb"]
started = time.time()
with open(work / "sim.log", "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
seconds = time.time() - started
log_text = (work / "sim.log").read_text()

report_lines.append("")
report_lines.append(f"Ran ({arguments.simulator_version}, {seconds:.0f} s, exit {result.returncode}):")
report_lines.append("  " + " ".join(command))
report_lines.append("Shift at 40 ns with test_mode = 1 and scan_en = 1, resets held inactive, other inputs 0.")
report_lines.append("Each chain gets a 0011 flush as long as the longest chain, then a pseudo-random stream of")
report_lines.append("its own. Every output bit after the chain's length is compared, then every flop of the")
report_lines.append("chain file is read back against the bit that the shift left in it.")
report_lines.append("")
chain_lines = [line for line in log_text.splitlines() if re.match(r"chain\s+\d+ length", line)]
report_lines += chain_lines
mismatches = [line for line in log_text.splitlines() if re.match(r"chain \d+ (shift|flop) ", line)]
errors = [line for line in log_text.splitlines() if re.search(r"\berror\b|\bfatal\b", line, re.I)]
report_lines += (mismatches + errors)[:20]

report_lines.append("")
report_lines.append("Not checked: capture, timing (zero-delay models, no SDF), chains against their placement.")

failed = [line for line in chain_lines if not line.endswith("ok")]
if failed:
    finish("FAIL", f"{len(failed)} of {len(chain_lines)} chains failed")
if result.returncode != 0:
    finish("FAIL", f"the simulator exited {result.returncode}, log {work / 'sim.log'}")
if not re.search(r"^SCAN PASS", log_text, re.M) or not chain_lines:
    finish("FAIL", "no pass line in the simulation log")
finish("PASS", f"{len(chain_lines)} chains")
