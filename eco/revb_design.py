#!/usr/bin/env python3
"""Writes revision B's design.json: revision A's, with the patched sources and more bench runs.

    revb_design.py DESIGN SRC DIRS RUN... > build/revb/design.json

Every path of DESIGN's files, include folders and bench sources that lies in one
of the comma-separated DIRS (the folders that make copies to SRC before the
patch) is moved under SRC. The other entries (spec, model, bench data, flow)
stay where they are. Each RUN is added to the bench's plusargs, with % for a
space, after revision A's runs.
"""

import json
import sys


def moved(path, src, dirs):
    top = path.split("/", 1)[0]
    return f"{src}/{path}" if top in dirs else path


def main(argv):
    if len(argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    design_path, src, dirs = argv[1], argv[2].rstrip("/"), set(argv[3].split(","))
    runs = [run.replace("%", " ") for run in argv[4:]]
    with open(design_path) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, src, dirs) for path in design["files"]]
    design["inc"] = [moved(path, src, dirs) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, src, dirs) for path in bench["files"]]
    bench["inc"] = [moved(path, src, dirs) for path in bench["inc"]]
    for run in runs:
        if run in bench["plusargs"]:
            print(f"run {run} is already in {design_path}", file=sys.stderr)
            return 1
        bench["plusargs"].append(run)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
