#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_classes.py : failing endpoints of a timing run by class
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import sys
from collections import defaultdict

# First match wins: (class, start patterns, end patterns)
CLASSES = [
    ("next-address loop",        ["u_seq.u_iram_*", "u_seq.pair_*"],
                                 ["u_seq.pair_*", "u_seq.fetch_*", "u_seq.credit*", "u_seq.u_iram_*", "u_seq.u_stack*"]),
    ("instruction reads",        ["u_seq.u_iram_*"], ["*"]),
    ("fail log reads",           ["u_flog.u_flog_*"], ["*"]),
    ("loader read choice",       ["u_loader.*", "u_part*/pl_rdata", "u_part*/pl_ack"], ["u_loader.access_rdata*"]),
    ("partition pl_rdata",       ["u_plslave.*"], ["u_plslave.pl_rdata*"]),
    ("partition register decode", ["u_plslave.*"], ["u_plslave.*"]),
    ("reset recovery",           ["vrst_n", "hrst_n", "u_rst.*"], ["*"]),
    ("scan and test ports",      ["scan_in*", "mbist_en", "scan_en", "test_mode"], ["*"]),
    ("scan and test ports",      ["*"], ["scan_out*", "mbist_done", "mbist_fail"]),
    ("issue bus",                ["u_shadow.*", "u_seq.*"], ["u_part*/seq_*", "u_shadow.*"]),
    ("pattern-load bus",         ["u_loader.*"], ["u_part*/pl_*"]),
    ("fail return",              ["u_part*/fail_*", "fail_*"], ["*"]),
    ("crossings",                ["u_bridge.*", "u_ahb.*"], ["*"]),
    ("crossings",                ["*"], ["u_bridge.*", "u_ahb.*"]),
]


def base(pin):
    name = pin.split("$")[0]
    return name


def classify(start, end):
    for name, starts, ends in CLASSES:
        if any(fnmatch.fnmatchcase(start, p) for p in starts) and any(fnmatch.fnmatchcase(end, p) for p in ends):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="+", help="timing tables, one a mode")
    parser.add_argument("--kind", default="max")
    args = parser.parse_args()

    worst = {}
    count = defaultdict(set)
    example = {}
    parsed = 0
    for path in args.tsv:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    sys.exit(f"path_classes: unparsed line in {path}: {line.strip()}")
                parsed += 1
                if fields[1] != args.kind or float(fields[4]) >= 0:
                    continue
                slack = float(fields[4])
                end, start = base(fields[5]), base(fields[6])
                group = classify(start, end)
                count[group].add(fields[5])
                if group not in worst or slack < worst[group]:
                    worst[group] = slack
                    example[group] = f"{fields[2]} {start} -> {end}"
    if parsed == 0:
        sys.exit("path_classes: no slack line read")
    print(f"{'class':28s} {'worst ns':>9s} {'endpoints':>10s}  worst path")
    for group in sorted(worst, key=worst.get):
        print(f"{group:28s} {worst[group]:9.3f} {len(count[group]):10d}  {example[group]}")


if __name__ == "__main__":
    main()
