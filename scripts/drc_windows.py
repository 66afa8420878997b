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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--jobs", type=int, default=1, help="cut files read side by side")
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


if __name__ == "__main__":
    sys.exit(main())
