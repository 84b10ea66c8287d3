#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sram_budget.py : SRAM timing budgets from the kit's Liberty
# -----------------------------------------------------------------------------
"""Print the SRAM timing tables of the 300 Mvector/s grade from the kit's Liberty."""

import argparse
import os
import re
import sys

# -----------------------------------------------------------------------------
# Grade
# -----------------------------------------------------------------------------

MODES = [("func", 6.666), ("mbist", 6.666), ("shift", 40.0)]

SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY  = 0.05
LATE_DERATE       = 1.05
EARLY_DERATE      = 0.95

CLOCK_SLEW_CAP    = 0.200     # ns at every SRAM clock pin
DOUT_LOAD_CAP     = 0.010     # pF on each A_DOUT bit
FAIL_EARLY_MAX    = 1.25      # ns, largest early clock of the fail log macros

MACROS  = ["256x32", "256x64", "512x64"]
CORNERS = [("slow", "slow_1p08V_125C", "slow_1p08V_125C"),
           ("fast", "fast_1p32V_m55C", "fast_1p32V_m40C")]
FLOPS   = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]

FUNC_PINS = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]
BIST_PINS = ["A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse(tokens):
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token in ";,":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            stack[-1].attrs[token] = tokens[index + 2]
            index += 3
        elif following == "(":
            close = tokens.index(")", index + 2)
            args = [arg for arg in tokens[index + 2:close] if arg != ","]
            index = close + 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs[token] = args
        else:
            index += 1
    return root


def group_text(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced group")


def read_library(path, cells=None):
    with open(path) as handle:
        text = handle.read()
    header = text[:re.search(r"\bcell\s*\(", text).start()]
    library = parse(tokens_of(header + "}"))
    templates = {}
    for group in library.children[0].children:
        if group.kind == "lu_table_template":
            templates[group.name()] = [group.attrs.get("variable_1"), group.attrs.get("variable_2")]
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
        if cells is None or match.group(1) in cells:
            found[match.group(1)] = parse(tokens_of(group_text(text, match.start()))).children[0]
    return templates, found


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

class Table:
    def __init__(self, group, templates):
        self.variables = templates.get(group.name(), [None, None])
        self.index = [[float(value) for value in group.attrs[key][0].split(",")]
                      for key in ("index_1", "index_2") if key in group.attrs]
        rows = [[float(value) for value in row.split(",")] for row in group.attrs["values"]]
        self.values = rows if len(self.index) == 2 else [rows[0]]
        if len(self.index) == 1:
            self.index = [[0.0], self.index[0]]
            self.variables = [None, self.variables[0]]

    def all_values(self):
        return [value for row in self.values for value in row]

    def within(self, limits):
        # Grid points inside the limits, with the limits' own points interpolated
        axes = []
        for variable, index in zip(self.variables, self.index):
            limit = limits.get(variable)
            if limit is None:
                axes.append(index)
            else:
                axes.append([point for point in index if point <= limit] + [min(limit, index[-1])])
        return [self.at({self.variables[0]: x, self.variables[1]: y}) for x in axes[0] for y in axes[1]]

    def at(self, point):
        x = point.get(self.variables[0], self.index[0][0])
        y = point.get(self.variables[1], self.index[1][0])
        i, fx = locate(self.index[0], x)
        j, fy = locate(self.index[1], y)
        v = self.values
        i1 = min(i + 1, len(self.index[0]) - 1)
        j1 = min(j + 1, len(self.index[1]) - 1)
        return ((1 - fx) * (1 - fy) * v[i][j] + fx * (1 - fy) * v[i1][j]
                + (1 - fx) * fy * v[i][j1] + fx * fy * v[i1][j1])


def locate(index, x):
    if len(index) == 1 or x <= index[0]:
        return 0, 0.0
    for k in range(len(index) - 1):
        if x <= index[k + 1]:
            return k, (x - index[k]) / (index[k + 1] - index[k])
    return len(index) - 2, 1.0


def base_name(name):
    return name.split("[")[0]


def timings(cell, pin):
    found = []
    for group in cell.children:
        if group.kind in ("pin", "bus") and base_name(group.name()) == pin:
            found += group.find("timing")
            for inner in group.find("pin"):
                found += inner.find("timing")
    return found


def arc_tables(cell, pin, kind, templates, tables=("rise_constraint", "fall_constraint")):
    found = []
    for timing in timings(cell, pin):
        if timing.attrs.get("timing_type") == kind:
            for group in timing.children:
                if group.kind in tables:
                    found.append(Table(group, templates))
    return found


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

CLOCK_LIMIT = {"related_pin_transition": CLOCK_SLEW_CAP, "input_net_transition": CLOCK_SLEW_CAP}


def span(values):
    return min(values), max(values)


def sram_figures(path):
    templates, cells = read_library(path)
    cell = next(iter(cells.values()))
    delays = arc_tables(cell, "A_DOUT", "rising_edge", templates, ("cell_rise", "cell_fall"))
    transitions = arc_tables(cell, "A_DOUT", "rising_edge", templates, ("rise_transition", "fall_transition"))
    capped = dict(CLOCK_LIMIT, total_output_net_capacitance=DOUT_LOAD_CAP)
    figures = {
        "dout_whole":  span([v for table in delays for v in table.all_values()]),
        "dout_capped": span([v for table in delays for v in table.within(capped)]),
        "dout_slew":   max(table.at({"total_output_net_capacitance": DOUT_LOAD_CAP}) for table in transitions),
        "pins":        {},
    }
    for pin in FUNC_PINS + BIST_PINS + ["A_BIST_EN"]:
        setup = arc_tables(cell, pin, "setup_rising", templates)
        hold = arc_tables(cell, pin, "hold_rising", templates)
        if not setup and not hold:
            figures["pins"][pin] = None
            continue
        figures["pins"][pin] = {
            "setup_whole":  span([v for table in setup for v in table.all_values()]),
            "hold_whole":   span([v for table in hold for v in table.all_values()]),
            "setup_capped": span([v for table in setup for v in table.within(CLOCK_LIMIT)]),
            "hold_capped":  span([v for table in hold for v in table.within(CLOCK_LIMIT)]),
        }
    return figures


def flop_figures(path, data_slew):
    templates, cells = read_library(path, set(FLOPS))
    point = {"constrained_pin_transition": data_slew, "related_pin_transition": CLOCK_SLEW_CAP,
             "input_net_transition": CLOCK_SLEW_CAP, "total_output_net_capacitance": 0.001}
    setup, hold, clock_to_q = [], [], []
    for name in FLOPS:
        cell = cells[name]
        setup += [table.at(point) for table in arc_tables(cell, "D", "setup_rising", templates)]
        hold += [table.at(point) for table in arc_tables(cell, "D", "hold_rising", templates)]
        clock_to_q += [table.at(point) for table in
                       arc_tables(cell, "Q", "rising_edge", templates, ("cell_rise", "cell_fall"))]
    return {"setup": max(setup), "hold": max(hold), "clock_to_q": min(clock_to_q)}


# -----------------------------------------------------------------------------
# Printing
# -----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return f"{value:+.2f}" if value < 0 else f"{value:.2f}"


def ns_span(pair):
    return f"{ns(pair[0])} to {ns(pair[1])}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    args = parser.parse_args()

    sram_dir = os.path.join(args.pdk, "libs.ref", "sg13g2_sram", "lib")
    cell_dir = os.path.join(args.pdk, "libs.ref", "sg13g2_stdcell", "lib")
    if not os.path.isdir(sram_dir):
        sys.exit(f"sram_budget: no SRAM Liberty in {sram_dir}")

    # Liberty figures
    sram = {}
    for macro in MACROS:
        for corner, sram_suffix, _ in CORNERS:
            path = os.path.join(sram_dir, f"RM_IHPSG13_1P_{macro}_c2_bm_bist_{sram_suffix}.lib")
            sram[macro, corner] = sram_figures(path)
    flop = {}
    for corner, _, cell_suffix in CORNERS:
        data_slew = max(sram[macro, corner]["dout_slew"] for macro in MACROS)
        flop[corner] = flop_figures(os.path.join(cell_dir, f"sg13g2_stdcell_{cell_suffix}.lib"), data_slew)

    print(f"Clock slew cap {CLOCK_SLEW_CAP:.3f} ns, A_DOUT load cap {DOUT_LOAD_CAP * 1000:.0f} fF\n")

    # Clock to output
    rows = []
    for macro in MACROS:
        for corner, _, _ in CORNERS:
            figures = sram[macro, corner]
            rows.append([macro, corner, ns_span(figures["dout_whole"]), ns_span(figures["dout_capped"]),
                         f"{figures['dout_slew']:.3f}"])
    print(rst_table(["macro", "corner", "whole table", "at the caps", "slew at cap"], rows), "\n")

    # Capture flop
    rows = [[corner, ns(flop[corner]["setup"]), ns(flop[corner]["hold"]), ns(flop[corner]["clock_to_q"])]
            for corner, _, _ in CORNERS]
    print(rst_table(["corner", "setup", "hold", "clock to Q, least"], rows), "\n")

    # Read data into the first register
    rows = []
    for macro in MACROS:
        slow = sram[macro, "slow"]
        fast = sram[macro, "fast"]
        for mode, period in MODES:
            left = period - SETUP_UNCERTAINTY - flop["slow"]["setup"]
            whole = left - LATE_DERATE * slow["dout_whole"][1]
            capped = left - LATE_DERATE * slow["dout_capped"][1]
            hold = EARLY_DERATE * fast["dout_capped"][0] - flop["fast"]["hold"] - HOLD_UNCERTAINTY
            rows.append([macro, mode, f"{period:.3f}", ns(whole), ns(capped), ns(hold)])
    print(rst_table(["macro", "mode", "period", "setup, whole table", "setup, at the caps", "hold, fast"], rows), "\n")

    # Setup and hold of the inputs
    rows = []
    for macro in MACROS:
        for pin, twin in zip(FUNC_PINS, BIST_PINS):
            figures = [sram[macro, corner]["pins"] for corner, _, _ in CORNERS]
            same = all(corner[pin] == corner[twin] for corner in figures)
            for name in ([f"{pin}, {twin}"] if same else [pin, twin]):
                key = name.split(",")[0]
                rows.append([macro, name, ns_span(figures[0][key]["setup_whole"]),
                             ns_span(figures[0][key]["hold_whole"]), ns_span(figures[1][key]["setup_whole"]),
                             ns_span(figures[1][key]["hold_whole"])])
        for corner, _, _ in CORNERS:
            if sram[macro, corner]["pins"]["A_BIST_EN"] is not None:
                rows.append([macro, f"A_BIST_EN ({corner})", "has an arc", "", "", ""])
    print(rst_table(["macro", "pins", "setup slow", "hold slow", "setup fast", "hold fast"], rows), "\n")
    unbound = [macro for macro in MACROS if all(sram[macro, corner]["pins"]["A_BIST_EN"] is None
                                                for corner, _, _ in CORNERS)]
    print(f"A_BIST_EN has no setup or hold arc in: {', '.join(unbound)}\n")

    # Inputs against the period
    rows = []
    for macro in MACROS:
        for pin, twin in zip(FUNC_PINS, BIST_PINS):
            slow = sram[macro, "slow"]["pins"]
            fast = sram[macro, "fast"]["pins"]
            same = slow[pin] == slow[twin] and fast[pin] == fast[twin]
            names = [f"{pin}, {twin}"] if same else [pin, twin]
            for name in names:
                key = name.split(",")[0]
                setup = slow[key]["setup_capped"][1]
                pads = [sram[macro, corner]["pins"][key]["hold_capped"][1] + HOLD_UNCERTAINTY
                        - EARLY_DERATE * flop[corner]["clock_to_q"] for corner, _, _ in CORNERS]
                rows.append([macro, name, ns(setup), ns(MODES[0][1] - SETUP_UNCERTAINTY - setup),
                             ns(MODES[2][1] - SETUP_UNCERTAINTY - setup), ns(pads[0]), ns(pads[1])])
    print(rst_table(["macro", "pins", "setup at cap", "left at 6.666", "left at 40", "pad, slow", "pad, fast"], rows), "\n")

    # Clock tree
    read_slack = {macro: MODES[1][1] - SETUP_UNCERTAINTY - flop["slow"]["setup"]
                  - LATE_DERATE * sram[macro, "slow"]["dout_capped"][1] for macro in MACROS}
    read_hold = {macro: EARLY_DERATE * sram[macro, "fast"]["dout_capped"][0]
                 - flop["fast"]["hold"] - HOLD_UNCERTAINTY for macro in MACROS}
    whole_slack = (MODES[1][1] - SETUP_UNCERTAINTY - flop["slow"]["setup"]
                   - LATE_DERATE * sram["512x64", "slow"]["dout_whole"][1])
    control = max(sram["512x64", "slow"]["pins"][pin]["setup_capped"][1] for pin in FUNC_PINS + BIST_PINS)
    early = {}
    for corner, _, _ in CORNERS:
        early[corner] = max(sram["256x32", corner]["pins"][pin]["hold_capped"][1] + HOLD_UNCERTAINTY
                            - EARLY_DERATE * flop[corner]["clock_to_q"] for pin in ("A_ADDR", "A_REN"))
    rows = [
        ["fail log, early clock at least", ns(-read_slack["512x64"])],
        ["fail log, early clock at least over the whole table", ns(-whole_slack)],
        ["fail log, early clock at most for A_DOUT hold", ns(read_hold["512x64"])],
        ["fail log, A_DOUT hold at the largest early clock", ns(read_hold["512x64"] - FAIL_EARLY_MAX)],
        ["fail log, inputs left at the largest early clock",
         ns(MODES[1][1] - SETUP_UNCERTAINTY - control - FAIL_EARLY_MAX)],
        ["instruction, early clock for A_ADDR and A_REN hold, slow", ns(early["slow"])],
        ["instruction, early clock for A_ADDR and A_REN hold, fast", ns(early["fast"])],
        ["instruction, read slack with the slow early clock", ns(read_slack["256x32"] + early["slow"])],
        ["instruction, A_DOUT hold with the slow early clock", ns(read_hold["256x32"] - early["slow"])],
        ["A_BIST_EN bound, instruction macros", ns(MODES[1][1] - SETUP_UNCERTAINTY - control - early["slow"])],
        ["A_BIST_EN bound, fail log", ns(MODES[1][1] - SETUP_UNCERTAINTY - control - FAIL_EARLY_MAX)],
        ["A_BIST_EN bound, vector banks", ns(MODES[1][1] - SETUP_UNCERTAINTY - control)],
    ]
    print(rst_table(["figure", "ns"], rows))


if __name__ == "__main__":
    main()
