#!/usr/bin/env python3
# Design description of the patched sources
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the release")
parser.add_argument("sources", help="folder with the patched copies of rtl/ and tb/")
parser.add_argument("output")
parser.add_argument("--bench-runs", help="file of the patched bench's runs, one plusargs entry a line, in place "
                    "of the release's")
arguments = parser.parse_args()

design = json.loads(pathlib.Path(arguments.design).read_text())
sources = pathlib.Path(arguments.sources)


def moved(path):
    copy = sources / path
    if path.startswith(("rtl/", "tb/")):
        if not copy.is_file():
            sys.exit(f"eco design: {copy} is missing, a patch removed it")
        return str(copy)
    return path


# Point the RTL and the bench at the copies
files = [moved(path) for path in design["files"]]

# Add modules that a patch created, ahead of the top, which comes last
known = {pathlib.Path(path).name for path in files}
added = sorted(str(path) for path in (sources / "rtl").glob("*.sv") if path.name not in known)
files[-1:-1] = added
design["files"] = files
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if arguments.bench_runs:
    runs = [line.strip() for line in pathlib.Path(arguments.bench_runs).read_text().splitlines()]
    design["bench"]["plusargs"] = [run for run in runs if run and not run.startswith("#")]

pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco design: {len(files)} RTL files, {len(added)} added by the patches, "
      f"{len(design['bench']['plusargs'])} bench runs, written to {arguments.output}")
