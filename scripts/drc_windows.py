#!/usr/bin/env python3
"""Count the distinct windows that sign-off's DRC runs checked.

Usage: python3 scripts/drc_windows.py DRC_FOLDER...

Each DRC_FOLDER is the drc folder of a sign-off run (build/signoff/NAME/drc,
or OUT/drc of a run with --out), whose windowN.gds files are the windows
that the run's draw checked. A window is told from another by the bounding
box and shape count of each of its layers, so the same window drawn by two
seeds counts once. Needs Python with the klayout module. Exits 1 when a
folder holds no window.
"""
import glob
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    key = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            key.append((info.layer, info.datatype, str(region.bbox()), region.count()))
    return tuple(sorted(key))


def main(folders):
    if not folders:
        sys.exit("usage: scripts/drc_windows.py DRC_FOLDER...")
    union = set()
    for folder in folders:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window in {folder}")
        keys = {window_key(path) for path in files}
        union |= keys
        print(f"{folder}: {len(files)} windows, {len(keys)} distinct")
    print(f"together: {len(union)} distinct windows")


if __name__ == "__main__":
    main(sys.argv[1:])
