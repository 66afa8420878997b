# Hoorn-DMP GDS merge
"""Stream a routed DEF to GDS with the cells' own layouts.

Usage: merge_gds.py DEF OUT.gds TECH.lyt EMPTY_CELLS LEF... -- GDS...

EMPTY_CELLS is a regular expression of the masters that have no layout (the SRAM abstracts); they stay as
empty cells, so that sign-off treats them as black boxes.
"""
import re
import sys

import klayout.db as db


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    def_file, out_file, technology_file, empty_cells, *lef_files = arguments[:split]
    gds_files = arguments[split + 1:]

    # Read the layer map and reader settings of the kit's technology, with the LEF files given in full
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_layout_files = gds_files
    config.macro_resolution_mode = 0
    config.read_lef_with_def = False
    options.lefdef_config = config

    # Read the routed design; cells take their layouts from the GDS files
    layout = db.Layout()
    print(f"merge_gds: reading {def_file} with {len(lef_files)} LEF and {len(gds_files)} GDS files", flush=True)
    layout.read(def_file, options)
    top = layout.top_cell()

    # Empty the cells that have no layout, and fail on any other master that still shows only its abstract
    pattern = re.compile(empty_cells)
    known = set()
    for gds_file in gds_files:
        library = db.Layout()
        library.read(gds_file)
        known.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    absent = sorted(name for name in used if name not in known and not pattern.fullmatch(name) and not name.startswith("VIA_"))
    if absent:
        print(f"merge_gds: FAIL, no layout for {' '.join(absent[:20])}", flush=True)
        sys.exit(1)

    # Write zero dates, so that the same layout always gives the same file and checksum
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(out_file, save_options)
    print(f"merge_gds: wrote {out_file}, top cell {top.name}, {top.child_instances()} instances", flush=True)


if __name__ == "__main__":
    main()
