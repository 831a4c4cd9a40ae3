# ============================================================================
# drc_windows.py  Die windows judged by sign-off DRC runs
# ============================================================================

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
window_um  = 10.0
via_layers = [21, 25, 35, 45, 55, 65, 75]
slack_um   = 1.0

drawn_note = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
die_area   = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
def_units  = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


class Unjudged(Exception):
    pass


def read_die(folder):
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(path):
        raise Unjudged("no layout/final.def")
    units = area = None
    with open(path) as lines:
        for line in lines:
            units = units or def_units.search(line)
            area = area or die_area.search(line)
            if units and area:
                break
    if not (units and area):
        raise Unjudged("no DIEAREA or UNITS in layout/final.def")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in area.groups())
    return right - left, top - bottom, left, bottom


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unjudged("no report.json")
    with open(path) as text:
        report = json.load(text)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Unjudged("report.json holds no drc check")
    if drc.get("status") not in ("pass", "fail"):
        raise Unjudged("drc check ended as %r" % drc.get("status"))
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None:
        raise Unjudged("report.json holds no drc_violations figure")
    drawn = None
    for note in drc.get("notes", []):
        match = drawn_note.search(note)
        if match:
            drawn = int(match.group(1)), int(match.group(2))
    if drawn is None:
        raise Unjudged("report.json holds no note of the windows drawn")
    return report, drc, markers, drawn


# ----------------------------------------------------------------------------
# Window position
# ----------------------------------------------------------------------------
# A window's clip keeps whole cells and whole wires that reach into it, which
# can stretch far past the window. The vias of V1 to V7 stay inside the window
# and its halo, so the tile is found from their bounding box.
def via_box(path):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, layer in enumerate(via_layers):
        options.layer_map.map(db.LayerInfo(layer, 0), index)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    box = db.DBox()
    for top in layout.top_cells():
        for index in layout.layer_indexes():
            box += top.dbbox_per_layer(index)
    return box


def window_tile(path, grid):
    columns, rows, width, height, left, bottom = grid
    box = via_box(path)
    if box.empty():
        raise Unjudged("%s has no vias to place it by" % os.path.basename(path))
    tile_width, tile_height = width / columns, height / rows
    tiles = []
    for column in range(columns):
        for row in range(rows):
            x0 = left + column * tile_width
            y0 = bottom + row * tile_height
            if (x0 - slack_um <= box.left and box.right <= x0 + tile_width + slack_um
                    and y0 - slack_um <= box.bottom and box.top <= y0 + tile_height + slack_um):
                tiles.append((column, row))
    if len(tiles) != 1:
        raise Unjudged("%s (vias at %s) fits %d tiles" % (os.path.basename(path), box, len(tiles)))
    return tiles[0]


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


# ----------------------------------------------------------------------------
# One run folder
# ----------------------------------------------------------------------------
def judge_folder(folder):
    report, drc, markers, drawn = read_report(folder)
    width, height, left, bottom = read_die(folder)
    columns = math.ceil(width / window_um - 1e-9)
    rows = math.ceil(height / window_um - 1e-9)
    if columns * rows != drawn[1]:
        raise Unjudged("a %d x %d grid disagrees with the note's %d windows" % (columns, rows, drawn[1]))
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=window_number)
    if not windows:
        raise Unjudged("no window GDS files")
    if len(windows) != drawn[0]:
        raise Unjudged("%d window GDS files, the note says %d" % (len(windows), drawn[0]))
    grid = columns, rows, width, height, left, bottom
    tiles = {}
    for path in windows:
        if not os.path.isfile(path[:-len(".gds")] + ".lyrdb"):
            raise Unjudged("%s has no marker database" % os.path.basename(path))
        tile = window_tile(path, grid)
        if tile in tiles:
            raise Unjudged("%s and %s lie on one tile" % (tiles[tile], os.path.basename(path)))
        tiles[tile] = os.path.basename(path)
    return {
        "seed": seed_of(folder),
        "verdict": report.get("verdict"),
        "status": drc["status"],
        "markers": markers,
        "grid": (columns, rows),
        "die": (round(width, 3), round(height, 3)),
        "layout": layout_digest(folder),
        "tiles": set(tiles),
    }


# The report does not record the seed, so it is read from the folder's name
# (seed7, or default for the draw without --seed).
def seed_of(folder):
    name = os.path.basename(os.path.normpath(folder))
    match = re.fullmatch(r"seed(\d+)", name)
    if match:
        return match.group(1)
    if name == "default":
        return "default"
    raise Unjudged("the folder's name gives no seed")


def layout_digest(folder):
    return file_digest(os.path.join(folder, "layout", "final.def"))


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Union over the folders
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Windows of the die judged by sign-off DRC runs")
    parser.add_argument("folders", nargs="+", help="output folders of signoff run --only drc")
    parser.add_argument("--def", dest="reference", help="DEF that every run must have judged")
    arguments = parser.parse_args()

    failed = False
    runs = {}
    for folder in arguments.folders:
        name = os.path.basename(os.path.normpath(folder))
        try:
            runs[name] = judge_folder(folder)
        except (Unjudged, OSError, ValueError) as error:
            print("%-10s UNJUDGED  %s" % (name, error))
            failed = True
            continue
        run = runs[name]
        print("%-10s seed %-8s verdict %-8s drc %-4s markers %-3d windows %d  layout %s" % (
            name, run["seed"], run["verdict"], run["status"], run["markers"], len(run["tiles"]), run["layout"][:12]))
        print("%-10s tiles %s" % ("", " ".join("%d.%d" % tile for tile in sorted(run["tiles"]))))
    if not runs:
        print("FAIL  no completed run")
        return 1

    grids = {(run["grid"], run["die"]) for run in runs.values()}
    if len(grids) != 1:
        print("FAIL  the runs disagree on the die: %s" % sorted(grids))
        return 1
    (columns, rows), (width, height) = grids.pop()

    layouts = {run["layout"] for run in runs.values()}
    if arguments.reference:
        reference = file_digest(arguments.reference)
        print()
        print("reference  %s  sha256 %s" % (arguments.reference, reference[:12]))
        layouts.add(reference)
    if len(layouts) != 1:
        print("FAIL  the runs judged %d different layouts" % len(layouts))
        return 1

    judged = set()
    for run in runs.values():
        judged |= run["tiles"]
    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in judged]
    markers = sum(run["markers"] for run in runs.values())

    print()
    print("die    %.3f x %.3f um, %d x %d windows of %g um" % (width, height, columns, rows, window_um))
    print("union  %d of %d windows judged by %d completed runs, %d markers" % (
        len(judged), columns * rows, len(runs), markers))
    print()
    print("       column 0 at the left, row 0 at the bottom, # judged")
    for row in reversed(range(rows)):
        print("   %2d  %s" % (row, "".join("#" if (column, row) in judged else "." for column in range(columns))))
    print()
    if missing:
        print("not judged  %s" % " ".join("%d.%d" % tile for tile in missing))
    if failed or missing:
        print("FAIL  %d windows not judged, %d folders unjudged" % (len(missing), len(arguments.folders) - len(runs)))
        return 1
    print("PASS  every window of the die judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
