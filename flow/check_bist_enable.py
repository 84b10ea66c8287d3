#!/usr/bin/env python3
"""Hold each SRAM's latest A_BIST_EN arrival to the specification's bound.

The SRAMs' Liberty has no arc on A_BIST_EN, so no timing check reaches the
pin. The specification, section 11.6, bounds the path from the BIST
controller's enable register to the pin, counted from the ideal clock edge,
for each kind of SRAM. This reads the reports of flow/report_bist_enable.tcl
and fails on an arrival over its bound, on a line it cannot read, on an SRAM
kind without a bound, and on a missing report or an empty one.
"""

import argparse
import sys


def parse_bound(text):
    master, _, value = text.partition("=")
    if not master or not value:
        raise argparse.ArgumentTypeError(f"bound {text!r} is not MASTER=NS")
    return master, float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bound", type=parse_bound, action="append", required=True,
                        help="MASTER=NS, the latest A_BIST_EN arrival allowed")
    parser.add_argument("--report", required=True, help="result file to write")
    parser.add_argument("inputs", nargs="+", help="reports of flow/report_bist_enable.tcl")
    args = parser.parse_args()
    bounds = dict(args.bound)

    lines = []
    failures = 0
    checked = 0
    for path in args.inputs:
        try:
            with open(path) as handle:
                rows = handle.read().splitlines()
        except OSError as error:
            lines.append(f"FAIL {path}: {error.strerror}")
            failures += 1
            continue
        if not rows or rows[0].split() != ["corner", "macro", "master", "clock", "bist_enable"]:
            lines.append(f"FAIL {path}: no header")
            failures += 1
            continue
        if len(rows) == 1:
            lines.append(f"FAIL {path}: no SRAM")
            failures += 1
            continue
        for row in rows[1:]:
            fields = row.split()
            try:
                corner, macro, master, clock, arrival = fields
                clock = float(clock)
                arrival = float(arrival)
            except ValueError:
                lines.append(f"FAIL {path}: unread line: {row}")
                failures += 1
                continue
            if master not in bounds:
                lines.append(f"FAIL {corner} {macro}: no bound for {master}")
                failures += 1
                continue
            checked += 1
            bound = bounds[master]
            verdict = "pass" if arrival <= bound else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"{verdict} {corner:6} {macro:32} A_BIST_EN at {arrival:.3f} ns, "
                         f"bound {bound:.2f} ns, clock at {clock:.3f} ns")

    summary = (f"check_bist_enable: PASS ({checked} SRAM pins within their bounds)" if failures == 0
               else f"check_bist_enable: FAIL ({failures} of the lines above)")
    lines.append(summary)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
