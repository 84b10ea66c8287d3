#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate_netlist.py : netlist copy with the faults of a test case
# -----------------------------------------------------------------------------
# A case file holds lines 'swap PIN INSTANCE INSTANCE', which exchange the
# nets on that pin of two cells. Register names survive layout, so a case
# stays valid across runs of the flow.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("case")
parser.add_argument("output")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()


def pin_span(instance, pin):
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\s"
    cell = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if not cell:
        sys.exit(f"mutate_netlist: no cell {instance} in {arguments.netlist}")
    end = text.index(");", cell.end())
    connection = re.compile(r"\." + re.escape(pin) + r"\(\s*(\\\S+ |[^()]*?)\s*\)").search(text, cell.end(), end)
    if not connection:
        sys.exit(f"mutate_netlist: cell {instance} has no pin {pin}")
    return connection.start(1), connection.end(1)


faults = 0
for number, line in enumerate(Path(arguments.case).read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] != "swap" or len(words) != 4:
        sys.exit(f"mutate_netlist: {arguments.case}:{number}: unparsed line")
    pin, first, second = words[1:]
    spans = sorted([pin_span(first, pin), pin_span(second, pin)])
    nets = [text[start:end] for start, end in spans]
    if nets[0].strip() == nets[1].strip():
        sys.exit(f"mutate_netlist: {first} and {second} share the net on {pin}")
    (start_a, end_a), (start_b, end_b) = spans
    text = text[:start_a] + nets[1] + text[end_a:start_b] + nets[0] + text[end_b:]
    print(f"mutate_netlist: {pin} of {first} and {second} exchanged ({nets[0].strip()}, {nets[1].strip()})")
    faults += 1

if faults == 0:
    sys.exit(f"mutate_netlist: {arguments.case} holds no fault")
Path(arguments.output).write_text(text)
