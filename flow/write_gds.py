# -----------------------------------------------------------------------------
# write_gds.py : GDS of a routed level with its cells merged
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

# Cells of the SRAM kit that hold no shapes of their own
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # The DEF's wires, vias and pins, with every macro left as an empty
    # placeholder for its own layout
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}")

    # Cell, SRAM and partition layouts fill the placeholders. A cell that an
    # earlier file gave stays, so the copies inside a partition's GDS are not
    # laid twice.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)
        print(f"merged {gds}")

    # Every cell under the top has a layout
    faults = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            faults.append(f"{cell.name}: no layout in any GDS")
        elif cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            faults.append(f"{cell.name}: empty")
    for fault in faults:
        print(f"write_gds: {fault}")
    if faults:
        sys.exit(f"write_gds: {len(faults)} cells without a layout")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that a rebuild from the same database gives the same file
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"wrote {args.output}: {len(top.called_cells())} cells under {top.name}")


if __name__ == "__main__":
    main()
