# ============================================================================
# drc_clips.py  Kit's DRC deck on clips of chosen die windows
# ============================================================================

import argparse
import concurrent.futures
import math
import os
import re
import signal
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_full
import drc_windows

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The halo is 2 um, the deck's largest width rule (M8.W.5 and M9.W.5, at
# most 2000 nm) and twice its largest spacing rule (M8.S.8 and M9.S.8,
# 1000 nm), so every shape that a rule weighs against one in the window is
# in the clip, and the shapes cut at the clip's edge are 2 um from it.
halo_um      = 2.0
latch_up_um  = 30.0
max_jobs     = 6
deck_default = "/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc"


class Unjudged(Exception):
    pass


# ----------------------------------------------------------------------------
# Die and windows
# ----------------------------------------------------------------------------
def read_def_die(path):
    units = area = None
    with open(path) as lines:
        for line in lines:
            units = units or drc_windows.def_units.search(line)
            area = area or drc_windows.die_area.search(line)
            if units and area:
                break
    if not (units and area):
        raise Unjudged("no DIEAREA or UNITS in %s" % path)
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in area.groups())
    return right - left, top - bottom, left, bottom


def die_grid(width, height, left, bottom):
    columns = math.ceil(width / drc_windows.window_um - 1e-9)
    rows = math.ceil(height / drc_windows.window_um - 1e-9)
    return columns, rows, width, height, left, bottom


def window_box(window, grid):
    column, row = window
    columns, rows, width, height, left, bottom = grid
    tile_width, tile_height = width / columns, height / rows
    x0 = left + column * tile_width
    y0 = bottom + row * tile_height
    return db.DBox(x0, y0, x0 + tile_width, y0 + tile_height)


def parse_windows(texts, grid):
    columns, rows = grid[:2]
    windows = []
    for text in texts:
        for item in text.replace(",", " ").split():
            if item == "all":
                windows += [(column, row) for row in range(rows) for column in range(columns)
                            if (column, row) not in windows]
                continue
            match = re.fullmatch(r"(\d+)\.(\d+)", item)
            if not match:
                raise Unjudged("window %r is not COLUMN.ROW" % item)
            window = int(match.group(1)), int(match.group(2))
            if window[0] >= columns or window[1] >= rows:
                raise Unjudged("window %s lies off the %d x %d grid" % (item, columns, rows))
            if window not in windows:
                windows.append(window)
    if not windows:
        raise Unjudged("no window given")
    return windows


def window_name(window):
    return "%d.%d" % window


# ----------------------------------------------------------------------------
# Clips
# ----------------------------------------------------------------------------
# A macro without layout is an empty cell in the GDS, so the routes that end
# on its pins would meet nothing. Its LEF pins are drawn into the empty cell
# as metal, which lets the deck weigh the routes against them.
def fill_pins(layout, path, technology):
    if not technology or not os.path.isfile(technology):
        raise Unjudged("macro pins need the kit's technology file, not %r" % technology)
    if not os.path.isfile(path):
        raise Unjudged("no macro LEF %s" % path)
    kit = db.Technology()
    kit.load(technology)
    abstract = db.Layout()
    abstract.read(path, kit.load_layout_options)
    for macro in abstract.each_cell():
        cell = layout.cell(macro.name)
        if cell is None or not cell.is_empty():
            continue
        pins = 0
        for index in abstract.layer_indexes():
            info = abstract.get_info(index)
            if not info.name.endswith(".PIN"):
                continue
            target = layout.layer(info.layer, 0)
            for shape in macro.shapes(index).each():
                cell.shapes(target).insert(shape.dpolygon)
                pins += 1
        if not pins:
            raise Unjudged("%s gives no pin shapes for %s" % (path, macro.name))
        print("drc_clips: %s drawn from %d LEF pin shapes" % (macro.name, pins))


# ACTIVE.LUP.1 asks for a tap within 30 um of every transistor, far beyond
# the halo, so a clip between two tap columns would be marked although the
# die is not. The taps within that reach are added whole to each clip. A tap
# cell is found as the deck finds one, by active (11/0) under pselect (13/0)
# outside nwell (1/0), or under nselect (12/0) inside nwell.
def tap_cells(layout, top):
    layers = {name: layout.find_layer(number, 0)
              for name, number in (("active", 11), ("nwell", 1), ("nselect", 12), ("pselect", 13))}
    taps = set()
    if layers["active"] is None:
        return taps
    for index in top.each_child_cell():
        cell = layout.cell(index)
        region = {name: db.Region(cell.begin_shapes_rec(layer)) if layer is not None else db.Region()
                  for name, layer in layers.items()}
        substrate = region["active"] & (region["pselect"] - region["nwell"])
        well = region["active"] & region["nselect"] & region["nwell"]
        if not substrate.is_empty() or not well.is_empty():
            taps.add(index)
    return taps


def add_taps(layout, top, clip, taps, box):
    reach = box.enlarged(latch_up_um, latch_up_um).to_itype(layout.dbu)
    inside = box.to_itype(layout.dbu)
    for instance in top.each_overlapping_inst(reach):
        if instance.cell_index in taps and not instance.bbox().overlaps(inside):
            clip.insert(instance.cell_inst)


# Each clip keeps the design's top cell name, which the marker database
# must carry, so the whole top cell is renamed while the clips are written.
def write_clips(gds, top_name, windows, grid, folder, technology, macro_lefs):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise Unjudged("%s has no cell %s" % (gds, top_name))
    for path in macro_lefs:
        fill_pins(layout, path, technology)
    top.name = top_name + "$whole"

    # Taps and clips
    taps = tap_cells(layout, top)
    print("drc_clips: taps %s" % (" ".join(sorted(layout.cell(index).name for index in taps)) or "none"))
    paths = {}
    for window in windows:
        box = window_box(window, grid).enlarged(halo_um, halo_um)
        clip_index = layout.clip(top.cell_index(), box)
        clip = layout.cell(clip_index)
        add_taps(layout, top, clip, taps, box)
        clip.name = top_name
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.add_cell(clip_index)
        path = os.path.join(folder, "window_%d_%d.gds" % window)
        layout.write(path, options)
        clip.prune_cell()
        paths[window] = path
    return paths, layout.dbu


# ----------------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------------
def run_deck(deck, gds, report, log, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=%s" % os.path.abspath(gds),
               "-rd", "report_file=%s" % os.path.abspath(report)]
    if os.path.exists(report):
        os.remove(report)
    start = time.monotonic()
    timed_out = False
    peak_kb = 0
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        while process.poll() is None:
            peak_kb = max(peak_kb, high_water_kb(process.pid))
            if not timed_out and time.monotonic() - start > timeout:
                timed_out = True
                os.killpg(process.pid, signal.SIGKILL)
            time.sleep(0.5)
    return {
        "code": process.returncode,
        "timed_out": timed_out,
        "seconds": time.monotonic() - start,
        "peak_mb": peak_kb / 1024.0,
    }


# The child's own resource figures would include the parent's memory at the
# fork, so the peak is read from /proc while the deck runs.
def high_water_kb(pid):
    try:
        with open("/proc/%d/status" % pid) as status:
            for line in status:
                if line.startswith("VmHWM:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
# The deck runs hierarchically, so a marker can sit in a child cell of the
# clip. It is placed at every path from the top cell.
def cell_transforms(database, cell, memo):
    if cell.rdb_id() in memo:
        return memo[cell.rdb_id()]
    references = list(cell.each_reference())
    if not references:
        transforms = [db.DCplxTrans()]
    else:
        transforms = []
        for reference in references:
            parent = database.cell_by_id(reference.parent_cell_id)
            if parent is None:
                raise Unjudged("a marker cell refers to a parent that the report lacks")
            transforms += [outer * reference.trans for outer in cell_transforms(database, parent, memo)]
    memo[cell.rdb_id()] = transforms
    return transforms


def value_shapes(value):
    if value.is_polygon():
        return [value.polygon()]
    if value.is_box():
        return [db.DPolygon(value.box())]
    if value.is_edge_pair():
        pair = value.edge_pair()
        return [pair.first, pair.second]
    if value.is_edge():
        return [value.edge()]
    if value.is_path():
        return [value.path().polygon()]
    if value.is_text():
        return [db.DBox(value.text().position(), value.text().position())]
    return []


def touches(shape, window, dbu):
    if isinstance(shape, db.DBox):
        return shape.touches(window)
    if not shape.bbox().touches(window):
        return False
    area = db.Region(window.to_itype(dbu))
    if isinstance(shape, db.DEdge):
        if shape.is_degenerate():
            return window.contains(shape.p1)
        return not db.Edges(shape.to_itype(dbu)).interacting(area).is_empty()
    return not db.Region(shape.to_itype(dbu)).interacting(area).is_empty()


def count_markers(report, top_name, window, dbu, left_out):
    _, per_rule = drc_full.read_report(report, top_name)
    database = rdb.ReportDatabase("")
    database.load(report)
    memo = {}
    read = {}
    counted = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        read[rule] = read.get(rule, 0) + 1
        if rule in left_out:
            continue
        cell = database.cell_by_id(item.cell_id())
        transforms = cell_transforms(database, cell, memo) if cell is not None else [db.DCplxTrans()]
        shapes = [shape for value in item.each_value() for shape in value_shapes(value)]
        if not shapes:
            raise Unjudged("a %s marker without a shape" % rule)
        if any(touches(shape.transformed(transform), window, dbu) for transform in transforms for shape in shapes):
            counted[rule] = counted.get(rule, 0) + 1
    if read != dict(per_rule):
        raise Unjudged("the report reads differently as XML and as a marker database")
    return counted, sum(read.values())


# ----------------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------------
def judge_window(window, gds, dbu, arguments, grid, left_out):
    stem = os.path.join(arguments.out, "window_%d_%d" % window)
    result = {"window": window, "counted": {}, "markers": 0, "error": None}
    try:
        run = run_deck(arguments.deck, gds, stem + ".lyrdb", stem + ".log", arguments.timeout)
        result.update(run)
        if run["timed_out"]:
            raise Unjudged("timed out after %d s" % arguments.timeout)
        if run["code"] != 0:
            raise Unjudged("the deck ended with code %d (see %s.log)" % (run["code"], stem))
        if not os.path.isfile(stem + ".lyrdb"):
            raise Unjudged("no marker database")
        counted, markers = count_markers(stem + ".lyrdb", arguments.top, window_box(window, grid), dbu, left_out)
        result["counted"], result["markers"] = counted, markers
    except Unjudged as error:
        result["error"] = str(error)
    except Exception as error:
        result["error"] = "%s: %s" % (type(error).__name__, error)
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Kit's DRC deck on clips of die windows")
    parser.add_argument("--gds", required=True, help="layout to clip")
    parser.add_argument("--top", required=True, help="top cell of the layout")
    die = parser.add_mutually_exclusive_group(required=True)
    die.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die")
    die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--windows", required=True, nargs="+", help="windows as COLUMN.ROW, or all")
    parser.add_argument("--judged", required=True, nargs="+",
                        help="output folders of sign-off runs whose drc check passed, whose rules are left out")
    parser.add_argument("--out", required=True, help="folder for the clips, logs and marker databases")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of macros whose GDS cell is empty")
    parser.add_argument("--tech", help="kit's KLayout technology file, which maps the LEF layers")
    parser.add_argument("--deck", default=deck_default)
    parser.add_argument("--jobs", type=int, default=max_jobs)
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds per clip")
    arguments = parser.parse_args()
    arguments.jobs = max(1, min(arguments.jobs, max_jobs))

    # Inputs and clips
    start = time.monotonic()
    try:
        if not os.path.isfile(arguments.deck):
            raise Unjudged("no deck %s" % arguments.deck)
        if not os.path.isfile(arguments.gds):
            raise Unjudged("no layout %s" % arguments.gds)
        if arguments.def_file:
            grid = die_grid(*read_def_die(arguments.def_file))
        else:
            grid = die_grid(arguments.die[0], arguments.die[1], 0.0, 0.0)
        windows = parse_windows(arguments.windows, grid)
        left_out, judged_windows = drc_full.read_judged(arguments.judged, arguments.top)
        os.makedirs(arguments.out, exist_ok=True)
        clips, dbu = write_clips(arguments.gds, arguments.top, windows, grid, arguments.out,
                                 arguments.tech, arguments.macro_lef)
    except (Unjudged, drc_full.Unread, OSError, RuntimeError) as error:
        print("FAIL  drc_clips: %s" % error)
        return 1

    print("drc_clips: %d windows of a %d x %d grid, halo %g um, %d jobs, %d rules left out (marked in %d sign-off windows)" % (
        len(windows), grid[0], grid[1], halo_um, arguments.jobs, len(left_out), judged_windows))

    # Deck runs
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(judge_window, window, clips[window], dbu, arguments, grid, left_out) for window in windows]
        results = [future.result() for future in futures]


    # Table
    print("drc_clips: %-7s %8s %8s %8s %9s  %s" % ("window", "counted", "markers", "seconds", "peak MB", "result"))
    failed = []
    for result in results:
        counted = sum(result["counted"].values())
        if result["error"]:
            verdict = "FAIL  " + result["error"]
        elif counted:
            verdict = "FAIL  " + ", ".join("'%s' %d" % item for item in sorted(result["counted"].items()))
        else:
            verdict = "pass"
        if verdict != "pass":
            failed.append(window_name(result["window"]))
        print("drc_clips: %-7s %8d %8d %8.1f %9.0f  %s" % (
            window_name(result["window"]), counted, result["markers"], result.get("seconds", 0.0),
            result.get("peak_mb", 0.0), verdict))

    peak = max(result.get("peak_mb", 0.0) for result in results)
    print("drc_clips: %d windows, %d failed, %d markers counted, largest clip %.0f MB, %.0f s in all" % (
        len(results), len(failed), sum(sum(result["counted"].values()) for result in results), peak,
        time.monotonic() - start))
    if failed:
        print("FAIL  drc_clips: windows %s" % " ".join(failed))
        return 1
    print("PASS  drc_clips: no marker of a rule that sign-off judges touches the %d windows" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
