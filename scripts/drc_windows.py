#!/usr/bin/env python3
# DRC window coverage of sign-off runs

import argparse
import functools
import math
import multiprocessing
import pathlib
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 3.0


def window_of(path, columns, lines, die):
    """The window that a cut GDS was written for: the centre of its small shapes, which end near the cut's edge."""
    die = db.DBox(*die)
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            if shape.width() < SMALL_UM and shape.height() < SMALL_UM:
                box += shape
            shapes.next()
    if box.empty():
        raise SystemExit(f"drc_windows: no small shapes in {path}")
    centre = box.center()
    column = int((centre.x - die.left) / die.width() * columns)
    line = int((centre.y - die.bottom) / die.height() * lines)
    if not (0 <= column < columns and 0 <= line < lines):
        raise SystemExit(f"drc_windows: {path} lies outside the die")
    return column, line


def window_contents(def_path, columns, lines, die):
    """Standard cells by kind and the macros that each window of the die holds, from the layout's DEF."""
    contents = {}
    text = pathlib.Path(def_path).read_text()
    units = float(text.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0])
    sizes = {}
    for lef in sys_lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    body = text.split("\nCOMPONENTS ", 1)[1].split("END COMPONENTS", 1)[0]
    placed = 0
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if "(" not in words:
            continue
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        if master not in sizes:
            raise SystemExit(f"drc_windows: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            kind = "macro"
        elif master.startswith(("FILLER", "DECAP")):
            kind = "fill"
        elif master.startswith("TAPCELL"):
            kind = "tap"
        else:
            kind = "logic"
        placed += 1
        first_column = max(0, int((x - die[0]) / (die[2] - die[0]) * columns))
        last_column = min(columns - 1, int((x + width - 1e-6 - die[0]) / (die[2] - die[0]) * columns))
        first_line = max(0, int((y - die[1]) / (die[3] - die[1]) * lines))
        last_line = min(lines - 1, int((y + height - 1e-6 - die[1]) / (die[3] - die[1]) * lines))
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                window = contents.setdefault((column, line), {"logic": 0, "fill": 0, "tap": 0, "macro": set()})
                if kind == "macro":
                    window["macro"].add(master)
                elif column == first_column and line == first_line:
                    window[kind] += 1
    if placed == 0:
        raise SystemExit(f"drc_windows: no placed components in {def_path}")
    return contents


sys_lefs = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--jobs", type=int, default=1, help="cut files read side by side")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to list what each uncut window holds")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the sizes of the DEF's cells")
    parser.add_argument("--uncut", help="file for the table of the windows that no run cut")
    parser.add_argument("runs", nargs="+", help="the drc folders of sign-off runs")
    args = parser.parse_args()
    die = db.DBox(0, 0, *args.die)
    columns, lines = (math.ceil(size / WINDOW_UM) for size in args.die)
    total, union = columns * lines, set()
    locate = functools.partial(window_of, columns=columns, lines=lines, die=(die.left, die.bottom, die.right, die.top))
    for run in args.runs:
        files = sorted(pathlib.Path(run).glob("window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: no window GDS in {run}")
        with multiprocessing.Pool(args.jobs) as pool:
            windows = set(pool.map(locate, files))
        if len(windows) != len(files):
            raise SystemExit(f"drc_windows: {run} has {len(files)} cuts but {len(windows)} distinct windows")
        union |= windows
        print(f"drc_windows: {run}: {len(windows)} windows", flush=True)
    print(f"drc_windows: {len(union)} of {total} windows ({100 * len(union) / total:.1f}%) in {len(args.runs)} runs")
    if not args.uncut:
        return 0

    # List the uncut windows with their place and what they hold
    if not args.def_file or not args.lef:
        raise SystemExit("drc_windows: --uncut needs --def and --lef")
    sys_lefs.extend(args.lef)
    contents = window_contents(args.def_file, columns, lines, (die.left, die.bottom, die.right, die.top))
    width, height = die.width() / columns, die.height() / lines
    rows = [f"# Generated by scripts/drc_windows.py from {len(args.runs)} DRC runs and {pathlib.Path(args.def_file).name}",
            "column line x_um y_um logic_cells fill_cells tap_cells macros"]
    for line in range(lines):
        for column in range(columns):
            if (column, line) in union:
                continue
            held = contents.get((column, line), {"logic": 0, "fill": 0, "tap": 0, "macro": set()})
            macros = ",".join(sorted(held["macro"])) or "-"
            rows.append(f"{column} {line} {column * width:.1f} {line * height:.1f} {held['logic']} {held['fill']} "
                        f"{held['tap']} {macros}")
    pathlib.Path(args.uncut).write_text("\n".join(rows) + "\n")
    print(f"drc_windows: {len(rows) - 2} uncut windows listed in {args.uncut}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
