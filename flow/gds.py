import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF list is given in full, because the technology file's own list
    # counts from the folder of the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"the DEF gave {len(tops)} top cells")
    top = tops[0]

    # cell layouts
    for path in args.gds:
        layout.read(path)

    # Each cell must now have a layout of its own, except the macros that ship
    # none, which stay empty and are black boxes to the checks.
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                cell.clear()
                continue
            missing.append(cell.name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

    extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in extra:
        cell.prune_cell()

    # The stream carries no dates, so that the same DEF always gives the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top {top.name}, {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
