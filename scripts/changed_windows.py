# ============================================================================
# changed_windows.py  Die windows where two layouts differ
# ============================================================================

import argparse
import os
import resource
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_clips


class Unread(Exception):
    pass


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unread("no layout %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unread("%s cannot be read (%s)" % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        raise Unread("%s has no cell %s" % (path, top_name))
    return layout, top


def layer_keys(*layouts):
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return sorted(keys)


def layer_name(key):
    return "%d/%d" % key


# ----------------------------------------------------------------------------
# Candidate areas
# ----------------------------------------------------------------------------
# A deep XOR of the whole die spends 30 to 80 s on each layer that the
# standard cells draw, because it weighs every pair of abutting instances,
# so the layouts are compared as cells and instances instead. Outside the
# changed instances and the changed top-level shapes both layouts are the
# same, so these bound every difference, and each window they reach is then
# confirmed by a flat XOR of its own shapes.
def cell_content(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    return db.Region(cell.begin_shapes_rec(index)), text_positions(cell.begin_shapes_rec(index))


def changed_cells(old, new, keys, top_name):
    names = {cell.name for layout in (old[0], new[0]) for cell in layout.each_cell()} - {top_name}
    changed = set()
    for name in sorted(names):
        cells = [layout.cell(name) for layout, _ in (old, new)]
        if None in cells:
            continue
        for key in keys:
            (old_region, old_texts), (new_region, new_texts) = (
                cell_content(layout, cell, key) for (layout, _), cell in zip((old, new), cells))
            if old_texts != new_texts or not (old_region ^ new_region).is_empty():
                changed.add(name)
                break
    return changed


def instance_boxes(layout, top, changed):
    boxes = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.bbox().empty():
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            key = (cell.name, str(trans))
            if cell.name in changed:
                key += (id(layout),)
            boxes.setdefault(key, []).append(cell.bbox().transformed(trans))
    return boxes


def changed_instances(old, new, changed):
    old_boxes = instance_boxes(*old, changed)
    new_boxes = instance_boxes(*new, changed)
    boxes = []
    for key in set(old_boxes) | set(new_boxes):
        surplus = len(old_boxes.get(key, [])) - len(new_boxes.get(key, []))
        if surplus > 0:
            boxes += old_boxes[key][:surplus]
        elif surplus < 0:
            boxes += new_boxes[key][:-surplus]
    return boxes


def top_shapes(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    return db.Region(top.shapes(index)), text_positions(top.begin_shapes_rec(index), levels=0)


def changed_top_shapes(old, new, key):
    (old_region, old_texts), (new_region, new_texts) = top_shapes(*old, key), top_shapes(*new, key)
    shapes = [polygon.bbox() for polygon in (old_region ^ new_region).each()]
    shapes += [db.Box(x, y, x, y) for _, x, y in old_texts ^ new_texts]
    return shapes


def text_positions(shapes, levels=None):
    if levels is not None:
        shapes.max_depth = levels
    shapes.shape_flags = db.Shapes.STexts
    positions = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        positions.add((text.string, text.x, text.y))
        shapes.next()
    return positions


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def window_range(low, high, origin, pitch, count):
    first = int((low - origin) // pitch)
    last = int((high - origin) // pitch)
    return range(max(first, 0), min(last, count - 1) + 1)


def reached_windows(box, grid, dbu):
    columns, rows, width, height, left, bottom = grid
    box = box.to_dtype(dbu)
    return [(column, row)
            for column in window_range(box.left, box.right, left, width / columns, columns)
            for row in window_range(box.bottom, box.top, bottom, height / rows, rows)]


def outside_die(box, grid, dbu):
    columns, rows, width, height, left, bottom = grid
    die = db.DBox(left, bottom, left + width, bottom + height).to_itype(dbu)
    return not box.touches(die)


# A window counts for a layer when an XOR shape of that layer touches the
# window grown by the halo, which is the same as the shape grown by the halo
# touching the window.
def window_differs(old, new, key, box):
    area = db.Region(box)
    regions, texts = [], []
    for layout, top in (old, new):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            texts.append(set())
            continue
        regions.append(db.Region(top.begin_shapes_rec_touching(index, box)))
        texts.append({text for text in text_positions(top.begin_shapes_rec_touching(index, box))
                      if box.contains(db.Point(text[1], text[2]))})
    if texts[0] != texts[1]:
        return True
    return not (regions[0] ^ regions[1]).interacting(area).is_empty()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Die windows where two layouts differ")
    parser.add_argument("--old", required=True, help="layout before the change")
    parser.add_argument("--new", required=True, help="layout after the change")
    parser.add_argument("--top", required=True, help="top cell of both layouts")
    die = parser.add_mutually_exclusive_group(required=True)
    die.add_argument("--def", dest="def_file", help="DEF of the new layout, whose DIEAREA gives the die")
    die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--halo", type=float, default=0.0, help="growth of each difference in um")
    parser.add_argument("--out", help="file for the changed windows, one COLUMN.ROW a line")
    arguments = parser.parse_args()

    # Inputs
    start = time.monotonic()
    try:
        if arguments.halo < 0:
            raise Unread("the halo must not be negative")
        if arguments.def_file:
            grid = drc_clips.die_grid(*drc_clips.read_def_die(arguments.def_file))
        else:
            if min(arguments.die) <= 0:
                raise Unread("the die must have a positive size")
            grid = drc_clips.die_grid(arguments.die[0], arguments.die[1], 0.0, 0.0)
        old = read_layout(arguments.old, arguments.top)
        new = read_layout(arguments.new, arguments.top)
    except (Unread, drc_clips.Unjudged, OSError) as error:
        print("FAIL  changed_windows: %s" % error)
        return 1

    # Layouts in different units are refused rather than snapped
    dbu = old[0].dbu
    if abs(new[0].dbu - dbu) > 1e-12:
        print("FAIL  changed_windows: database units differ (%g and %g um)" % (dbu, new[0].dbu))
        return 1
    columns, rows = grid[:2]
    print("changed_windows: die %.3f x %.3f um, %d x %d windows, halo %g um" % (
        grid[2], grid[3], columns, rows, arguments.halo))

    # Candidates
    halo = int(round(arguments.halo / dbu))
    keys = layer_keys(old[0], new[0])
    cells = changed_cells(old, new, keys, arguments.top)
    boxes = changed_instances(old, new, cells)
    instances = len(boxes)
    for key in keys:
        boxes += changed_top_shapes(old, new, key)
    print("changed_windows: candidates from %d changed cells, %d changed instances, %d changed top-level shapes" % (
        len(cells), instances, len(boxes) - instances))
    candidates = set()
    outside = 0
    for box in boxes:
        box = box.enlarged(halo + 1, halo + 1)
        if outside_die(box, grid, dbu):
            outside += 1
        candidates.update(reached_windows(box, grid, dbu))

    # Flat XOR per window
    changed = {}
    for window in sorted(candidates):
        box = drc_clips.window_box(window, grid).to_itype(dbu).enlarged(halo, halo)
        layers = [key for key in keys if window_differs(old, new, key, box)]
        if layers:
            changed[window] = layers

    # Report
    for window in sorted(changed):
        print("changed_windows: %-7s %s" % (drc_clips.window_name(window), " ".join(map(layer_name, changed[window]))))
    for key in keys:
        touched = sum(1 for layers in changed.values() if key in layers)
        if touched:
            print("changed_windows: layer %-7s differs in %3d windows" % (layer_name(key), touched))
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
    differing = len({key for layers in changed.values() for key in layers})
    print("changed_windows: %d of %d windows changed (%d candidates), %d of %d layers differ, %.0f s, peak %.0f MB" % (
        len(changed), columns * rows, len(candidates), differing, len(keys), time.monotonic() - start, peak))

    if outside:
        print("FAIL  changed_windows: %d changed instances or shapes lie outside the die" % outside)
        return 1

    if arguments.out:
        with open(arguments.out, "w") as listing:
            for window in sorted(changed):
                listing.write(drc_clips.window_name(window) + "\n")

    return 0


if __name__ == "__main__":
    sys.exit(main())
