#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xcheck.py : four-state reset simulation of the top's RTL
# -----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--file-list", required=True, help="ordered RTL file list")
parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock-gate models")
parser.add_argument("--bench", default="tb/xcheck/pgen_xcheck_tb.sv")
parser.add_argument("--simulator", required=True)
parser.add_argument("--simulator-version", default="")
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
report_lines = ["xcheck pgen_top", "", "Read:"]


def finish(verdict, detail):
    report_lines.append("")
    report_lines.append(f"xcheck pgen_top: {verdict} ({detail})")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(report_lines) + "\n")
    print("\n".join(report_lines))
    sys.exit(0 if verdict == "PASS" else 1)


inputs = [arguments.file_list] + arguments.models + [arguments.bench]
for path in inputs:
    report_lines.append(f"  {path}{'' if Path(path).is_file() else '  (missing)'}")
if any(not Path(path).is_file() for path in inputs):
    finish("FAIL", "an input is missing")

command = shlex.split(arguments.simulator) + ["-f", arguments.file_list] + arguments.models + \
          [arguments.bench, "--top", "pgen_xcheck_tb"]
started = time.time()
with open(work / "sim.log", "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
seconds = time.time() - started
log_text = (work / "sim.log").read_text()

report_lines.append("")
report_lines.append(f"Ran ({arguments.simulator_version}, {seconds:.0f} s, exit {result.returncode}):")
report_lines.append("  " + " ".join(command))
report_lines.append("Functional mode with an idle bus and quiet comparators. Both resets fall together after")
report_lines.append("three cycles and are held for 16 vclk cycles; hrst_n is released first. The outputs are")
report_lines.append("sampled after every edge of either clock for 200 vclk cycles from the release. SRAM words")
report_lines.append("and read ports are X (the models' random start values are overwritten), so no pattern is")
report_lines.append("loaded and memory contents are unknown.")
report_lines.append("")
output_lines = [line for line in log_text.splitlines() if re.match(r"\w+: (known|UNKNOWN) in", line)]
report_lines += output_lines
report_lines += [line for line in log_text.splitlines() if re.search(r"\berror\b|\bfatal\b", line, re.I)][:20]
report_lines.append("")
report_lines.append("Not checked: outputs during reset, each reset alone, MBIST and scan modes, X on inputs.")

unknown = [line.split(":")[0] for line in output_lines if ": UNKNOWN" in line]
if unknown:
    finish("FAIL", "outputs unknown: " + " ".join(unknown))
if result.returncode != 0:
    finish("FAIL", f"the simulator exited {result.returncode}, log {work / 'sim.log'}")
if not re.search(r"^XCHECK PASS", log_text, re.M) or len(output_lines) != 11:
    finish("FAIL", "no pass line or not every output reported")
finish("PASS", "11 outputs known")
