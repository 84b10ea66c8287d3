#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_timing.py : flow's and sign-off's endpoint slack side by side
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "mbist", "shift"]
SIDES = {"max": "setup", "min": "hold"}

# Endpoints of the flow's final timing: the final report's session (the
# level's libraries of one corner, the mode's constraints read again on the
# flow's parasitics), every endpoint written as sign-off writes them
SESSION = r"""
source flow/common.tcl
load_design $::env(CORNER) $::env(MODE_SDC)
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)
set out [open $::env(OUTPUT) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    puts $out [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] \
      [get_full_name [get_property $end startpoint]]] \t]
  }
}
close $out
"""


def read_slacks(path, ports=None):
    """Least slack of each endpoint, by side, from a file of slack lines;
    the endpoints that are ports go into the set ports."""
    slacks = {"max": {}, "min": {}}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            side, slack, end = fields[1], float(fields[4]), fields[5].replace("\\", "")
            if end not in slacks[side] or slack < slacks[side][end]:
                slacks[side][end] = slack
            if ports is not None and fields[3] == "1":
                ports.add(end)
    return slacks


def flow_slacks(args, mode, corner):
    level_dir = os.path.join(args.build, args.level)
    output = os.path.join(level_dir, args.folder, f"{args.period}_{mode}_{corner}.tsv")
    spef = os.path.join(level_dir, f"final_{corner}.spef")
    inputs = [os.path.join(level_dir, "final.odb"), spef]
    fresh = os.path.exists(output) and all(os.path.getmtime(output) > os.path.getmtime(path) for path in inputs)
    if not fresh:
        os.makedirs(os.path.dirname(output), exist_ok=True)
        script = os.path.join(os.path.dirname(output), "endpoints.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION)
        env = dict(os.environ, LEVEL=args.level, BUILD_DIR=level_dir, INPUT=inputs[0], SPEF=spef,
                   CORNER=corner, MODE_SDC=f"constraints/{args.level}/{mode}.sdc",
                   FLOW_SDC=f"constraints/{args.level}/flow.sdc", VCLK_PERIOD=args.period,
                   MACROS=args.macros, BLOCKS=args.blocks, OUTPUT=output)
        log = os.path.join(os.path.dirname(output), f"{args.period}_{mode}_{corner}.log")
        command = args.pnr.split() + ["-log", log, script]
        if subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode:
            sys.exit(f"compare_timing: the timing session failed, see {log}")
    return read_slacks(output)


def compare(flow, signoff, count):
    """Sign-off's worst endpoints and the flow's slack at each."""
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    pairs = [(end, slack, flow[end]) for end, slack in worst if end in flow]
    return worst, pairs


def main():
    parser = argparse.ArgumentParser(description="Flow and sign-off endpoint slack of one level and period")
    parser.add_argument("--level", required=True)
    parser.add_argument("--period", required=True, help="functional vclk period, as VCLK_PERIOD")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same layout and period")
    parser.add_argument("--pnr", required=True, help="command of a layout session")
    parser.add_argument("--macros", default="")
    parser.add_argument("--blocks", default="")
    parser.add_argument("--build", default="build")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--folder", default="compare", help="folder of the endpoint lists in the level's build")
    parser.add_argument("--detail", type=int, default=0, help="endpoints listed with the widest differences")
    args = parser.parse_args()

    period = float(args.period)
    print(f"{args.level} at {args.period} ns: flow's final timing against sign-off's, "
          f"on sign-off's {args.count} worst endpoints of each side")
    print("Differences are the flow's slack less sign-off's, in ns; the widest on registers and")
    print("macros, then on ports, and the wider of the two as a share of the mode's vclk period.")
    print(f"{'mode':6} {'corner':6} {'side':5} {'matched':>7} {'worst so':>9} {'worst flow':>10} "
          f"{'mean diff':>9} {'registers':>9} {'ports':>6} {'of period':>9}")
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            flow = flow_slacks(args, mode, corner)
            ports = set()
            signoff = read_slacks(os.path.join(args.signoff, "timing", mode, corner_name, "sta.tsv"), ports)
            for side in SIDES:
                worst, pairs = compare(flow[side], signoff[side], args.count)
                if not pairs:
                    print(f"{mode:6} {corner:6} {SIDES[side]:5} {0:>3}/{len(worst):<3}")
                    continue
                differences = [flow_slack - so_slack for _, so_slack, flow_slack in pairs]
                inside = [abs(flow_slack - so_slack) for end, so_slack, flow_slack in pairs if end not in ports]
                outside = [abs(flow_slack - so_slack) for end, so_slack, flow_slack in pairs if end in ports]
                widest = max(abs(difference) for difference in differences)
                mode_period = 40.0 if mode == "shift" else period
                print(f"{mode:6} {corner:6} {SIDES[side]:5} {len(pairs):>3}/{len(worst):<3} "
                      f"{min(signoff[side].values()):9.3f} {min(flow[side].values()):10.3f} "
                      f"{sum(differences) / len(differences):+9.3f} "
                      f"{max(inside) if inside else 0.0:9.3f} {max(outside) if outside else 0.0:6.3f} "
                      f"{100 * widest / mode_period:8.2f}%")
                for end, so_slack, flow_slack in sorted(pairs, key=lambda pair: -abs(pair[2] - pair[1]))[:args.detail]:
                    print(f"    {flow_slack - so_slack:+7.3f}  so {so_slack:7.3f}  flow {flow_slack:7.3f}  {end}")


if __name__ == "__main__":
    main()
