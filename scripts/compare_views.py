#!/usr/bin/env python3
# ============================================================================
# compare_views.py  Differences between the views of two hand-offs
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_loads import Unread, bit_names, groups, parse

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIME_FACTORS = {"fs": 1.0e-3, "ps": 1.0, "ns": 1.0e3}
LOAD_FACTORS = {"ff": 1.0, "pf": 1.0e3}
LOAD_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance",
                   "rise_capacitance_range", "fall_capacitance_range")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
KINDS = ("capacitance", "setup", "hold", "clock-to-output", "transition",
         "min_pulse", "min_period", "clock_tree")
EXPECTED_CHANGES = ("scan_chains.tsv", ".v")
DETAILED = {".lef": "section 1", "pin_order.tsv": "section 2", ".lib": "section 3"}


# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
def read_port_groups(path):
    with open(path) as text:
        settings = text.read()
    order, owner = [], {}
    for list_name in ("north_interfaces", "west_groups"):
        match = re.search(r"^set\s+%s\s+\{(.*?)^\}" % list_name, settings, re.S | re.M)
        pairs = re.findall(r"(\w+)\s*\{([^{}]*)\}", re.sub(r"#[^\n]*", "", match.group(1))) if match else []
        if not pairs:
            raise Unread("%s sets no %s list of name {ports}" % (path, list_name))
        for name, ports in pairs:
            order.append(name)
            owner.update((port, name) for port in ports.split())
    return order, owner


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_words(path):
    words = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            if not re.match(r"\s*DATE\b", line, re.I):
                words.extend(line.replace(";", " ; ").split())
    return words


def statement(words, index):
    end = words.index(";", index)
    texts = []
    for word in words[index:end]:
        try:
            texts.append(format(Decimal(word).normalize(), "f"))
        except InvalidOperation:
            texts.append(word)
    return " ".join(texts), end + 1


def shape_area(text):
    kind, *words = text.split()
    if kind not in ("RECT", "POLYGON"):
        return Decimal(0)
    values = [Decimal(word) for word in (words[2:] if words[:1] == ["MASK"] else words)]
    if kind == "RECT":
        return abs((values[2] - values[0]) * (values[3] - values[1]))
    points = list(zip(values[0::2], values[1::2]))
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def read_shapes(words, index, shapes):
    layer = "-"
    while words[index] != "END":
        text, index = statement(words, index)
        if text.startswith("LAYER "):
            layer = text.split()[1]
        else:
            shapes[(layer, text)] += 1
    return index + 1


# A block is a macro or a pin. Its shapes are counted as (layer, text), and
# its own statements are kept among them under an empty layer name.
def read_block(words, index, name, block):
    while not (words[index] == "END" and words[index + 1] == name):
        if words[index] == "PIN":
            pin = block["pins"][words[index + 1]] = new_block()
            index = read_block(words, index + 2, words[index + 1], pin)
        elif words[index] in ("PORT", "OBS"):
            index = read_shapes(words, index + 1, block["obs" if words[index] == "OBS" else "shapes"])
        else:
            text, index = statement(words, index)
            block["shapes"][("", text)] += 1
    return index + 2


def new_block():
    return {"pins": {}, "shapes": collections.Counter(), "obs": collections.Counter()}


def read_lef(path):
    words = lef_words(path)
    header, macros, index = [], {}, 0
    try:
        while index < len(words):
            if words[index] == "MACRO":
                macro = macros[words[index + 1]] = new_block()
                index = read_block(words, index + 2, words[index + 1], macro)
            else:
                header.append(words[index])
                index += 1
    except (IndexError, ValueError, InvalidOperation):
        raise Unread("%s breaks off in the block that starts at word %d" % (path, index))
    if not macros:
        raise Unread("%s holds no MACRO" % path)
    return words, " ".join(header), macros


def compare_counters(label, old, new):
    for side, shapes in (("old only", old - new), ("new only", new - old)):
        for layer, text in sorted(shapes.elements()):
            print("  %-30s %-8s %-6s %s" % (label, side, layer, text))


def compare_lef(old_path, new_path):
    (old_words, old_header, old_macros), (new_words, new_header, new_macros) = map(read_lef, (old_path, new_path))
    if old_words == new_words:
        print("  identical apart from comments")
        return
    if old_header != new_header:
        print("  header differs:\n    old  %s\n    new  %s" % (old_header, new_header))
    for name in sorted(set(old_macros) ^ set(new_macros)):
        print("  MACRO %s only in the %s LEF" % (name, "old" if name in old_macros else "new"))
    for name in sorted(set(old_macros) & set(new_macros)):
        old, new = old_macros[name], new_macros[name]
        compare_counters("MACRO " + name, old["shapes"], new["shapes"])

        pins = sorted(set(old["pins"]) | set(new["pins"]))
        changed = [pin for pin in pins if old["pins"].get(pin) != new["pins"].get(pin)]
        for pin in changed:
            if pin in old["pins"] and pin in new["pins"]:
                compare_counters("PIN " + pin, old["pins"][pin]["shapes"], new["pins"][pin]["shapes"])
            else:
                print("  PIN %s only in the %s LEF" % (pin, "old" if pin in old["pins"] else "new"))
        print("  %s: %d of %d pins differ" % (name, len(changed), len(pins)))

        print("  %-8s %10s %10s %14s %14s" % ("OBS", "old shapes", "new shapes", "old area um2", "new area um2"))
        for layer in sorted({layer for layer, _ in old["obs"] + new["obs"]}):
            shapes = [{text: count for (where, text), count in view["obs"].items() if where == layer}
                      for view in (old, new)]
            areas = [sum(shape_area(text) * count for text, count in view.items()) for view in shapes]
            print("  %-8s %10d %10d %14.4f %14.4f  %s" % (
                layer, sum(shapes[0].values()), sum(shapes[1].values()), areas[0], areas[1],
                "identical" if shapes[0] == shapes[1] else "differ"))


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
def read_pin_table(path):
    with open(path) as text:
        rows = [line.rstrip("\n").split("\t") for line in text if line.strip() and not line.startswith("#")]
    if not rows or "pin" not in rows[0] or any(len(row) != len(rows[0]) for row in rows):
        raise Unread("%s is not a table with a pin column" % path)
    table = {row[rows[0].index("pin")]: row for row in rows[1:]}
    if len(table) != len(rows) - 1:
        raise Unread("%s names a pin twice" % path)
    return rows, table


def compare_pin_order(old_path, new_path):
    (old_rows, old), (new_rows, new) = read_pin_table(old_path), read_pin_table(new_path)
    if old_rows == new_rows:
        print("  identical apart from comments (%d pins)" % len(old))
        return
    if old_rows[0] != new_rows[0]:
        print("  columns differ:\n    old  %s\n    new  %s" % (" ".join(old_rows[0]), " ".join(new_rows[0])))
    differ = [pin for pin in old if old[pin] != new.get(pin)] + [pin for pin in new if pin not in old]
    for pin in differ:
        for side, table in (("old", old), ("new", new)):
            print("  %-24s %s  %s" % (pin, side, "\t".join(table.get(pin, ["none"]))))
    print("  %d of %d pins differ%s" % (len(differ), len(set(old) | set(new)),
                                       "" if differ else ", and the rows are in another order"))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def numbers(words, factor, where):
    try:
        return [float(value) * factor for word in words for value in word.split(",") if value.strip()]
    except ValueError:
        raise Unread("%s holds a value that is not a number" % where)


def unit_factor(library, name, factors, path):
    match = re.fullmatch(r"([\d.]+)\s*([a-z]+)", "".join(library[2].get(name, [])).lower())
    if not match or match.group(2) not in factors:
        raise Unread("%s: %s missing or unknown" % (path, name))
    return float(match.group(1)) * factors[match.group(2)]


def arc_kind(timing_type, table):
    transition = table.endswith("transition")
    if timing_type in ("rising_edge", "falling_edge"):
        return "transition" if transition else "clock-to-output"
    for prefix, kind in (("setup", "setup"), ("hold", "hold"), ("min_pulse", "min_pulse"),
                         ("minimum_period", "min_period"), ("min_clock_tree", "clock_tree"),
                         ("max_clock_tree", "clock_tree")):
        if timing_type.startswith(prefix):
            return kind
    return timing_type + (" transition" if transition else "")


# An item is (kind, pin, index, values), keyed by (arc, table). The index is
# resolved through its template, so renumbered templates still compare.
def read_liberty(path):
    libraries = groups(parse(path), "library")
    if len(libraries) != 1 or len(groups(libraries[0], "cell")) != 1:
        raise Unread("%s does not hold one library of one cell" % path)
    library, cell = libraries[0], groups(libraries[0], "cell")[0]
    time = unit_factor(library, "time_unit", TIME_FACTORS, path)
    load = unit_factor(library, "capacitive_load_unit", LOAD_FACTORS, path)
    templates = {group[1][0]: group[2] for group in groups(library, "lu_table_template") if group[1]}
    figures = {name: numbers(cell[2][name], 1.0, path) for name in ("area", "cell_leakage_power") if name in cell[2]}
    for leakage in groups(cell, "leakage_power"):
        when = " ".join(leakage[2].get("when", ["always"]))
        figures["leakage_power when " + when] = numbers(leakage[2].get("value", []), 1.0, path)

    pins = []
    for group in cell[3]:
        if group[0] in ("pin", "bus"):
            pins.extend((group, name) for name in group[1])
        if group[0] == "bus":
            pins.extend((pin, bit) for pin in groups(group, "pin") for name in pin[1]
                        for bit in bit_names(name, group[1][0]))
    items, arcs = {}, set()
    for pin, name in pins:
        for attribute in LOAD_ATTRIBUTES:
            if attribute in pin[2]:
                items[(name, attribute)] = ("capacitance", name, (), numbers(pin[2][attribute], load, path))
        for timing in groups(pin, "timing"):
            timing_type = " ".join(timing[2].get("timing_type", ["combinational"]))
            arc = "%s from %s %s" % (name, " ".join(timing[2].get("related_pin", ["-"])), timing_type)
            for condition in ("when", "sdf_cond"):
                arc += "".join(" %s %s" % (condition, text) for text in timing[2].get(condition, []))
            # Arcs alike in pin, related pin, type and condition go by their order
            while arc in arcs:
                arc += "'"
            arcs.add(arc)
            for table in (table for table in timing[3] if table[0] in TABLES):
                template = table[1][0] if table[1] else "scalar"
                if template != "scalar" and template not in templates:
                    raise Unread("%s: %s uses an undefined template %s" % (path, arc, template))
                index = tuple(tuple(numbers(table[2].get(axis, templates.get(template, {}).get(axis, [])), 1.0, path))
                              for axis in ("index_1", "index_2", "index_3"))
                items[(arc, table[0])] = (arc_kind(timing_type, table[0]), name, index,
                                          numbers(table[2].get("values", []), time, path))
    return figures, items


def compare_liberty(old_path, new_path, order, owner):
    (old_figures, old), (new_figures, new) = read_liberty(old_path), read_liberty(new_path)
    for name in sorted(set(old_figures) | set(new_figures)):
        before, after = old_figures.get(name, "none"), new_figures.get(name, "none")
        print("  %s: old %s, new %s (%s)" % (name, before, after, "equal" if before == after else "differ"))

    rows = {}
    for key in sorted(set(old) | set(new)):
        kind, pin, index, values = old.get(key) or new[key]
        row = rows.setdefault((owner.get(pin.split("[")[0], "ungrouped"), kind),
                              {"arcs": set(), "abs": (0.0, "-"), "rel": (0.0, "-"),
                               "old only": [], "new only": [], "index differs": []})
        if key not in new or key not in old:
            row["old only" if key in old else "new only"].append(key)
        elif old[key][2] != new[key][2] or len(old[key][3]) != len(new[key][3]):
            row["index differs"].append(key)
        else:
            row["arcs"].add(key[0])
            for before, after in zip(old[key][3], new[key][3]):
                change = abs(after - before)
                if change > row["abs"][0]:
                    row["abs"] = (change, pin)
                if change and change / max(abs(before), abs(after)) > row["rel"][0]:
                    row["rel"] = (change / max(abs(before), abs(after)), pin)

    group_order = order + sorted({group for group, _ in rows} - set(order))
    kind_order = list(KINDS) + sorted({kind for _, kind in rows} - set(KINDS))
    print("  %-18s %-16s %6s %12s %-20s %9s %-20s %5s %5s %5s" % (
        "group", "kind", "arcs", "largest", "at", "relative", "at", "old", "new", "index"))
    listed = []
    for group, kind in sorted(rows, key=lambda row: (group_order.index(row[0]), kind_order.index(row[1]))):
        row = rows[(group, kind)]
        print("  %-18s %-16s %6d %9.3f %s %-20s %8.3f%% %-20s %5d %5d %5d" % (
            group, kind, len(row["arcs"]), row["abs"][0], "fF" if kind == "capacitance" else "ps",
            row["abs"][1], 100 * row["rel"][0], row["rel"][1],
            len(row["old only"]), len(row["new only"]), len(row["index differs"])))
        listed.extend((label, key) for label in ("old only", "new only", "index differs") for key in row[label])
    for label, (arc, table) in listed:
        print("  %-13s %s %s" % (label, arc, table))


# ----------------------------------------------------------------------------
# Manifest files
# ----------------------------------------------------------------------------
def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST.tsv")
    with open(path) as text:
        rows = [line.split() for line in text if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["file", "bytes", "sha256"] or any(len(row) != 3 for row in rows):
        raise Unread("%s is not a table of file, bytes and sha256" % path)
    return {row[0]: row[2] for row in rows[1:]}


def digests(path):
    whole, uncommented = hashlib.sha256(), hashlib.sha256()
    with open(path, "rb") as data:
        for line in data:
            whole.update(line)
            if not line.lstrip().startswith(b"#"):
                uncommented.update(line)
    return whole.hexdigest(), uncommented.hexdigest()


def compare_files(old_folder, new_folder):
    manifests = read_manifest(old_folder), read_manifest(new_folder)
    missing = []
    for name in list(manifests[0]) + [name for name in manifests[1] if name not in manifests[0]]:
        paths = [os.path.join(folder, name) for folder in (old_folder, new_folder)]
        absent = [path for path, manifest in zip(paths, manifests) if name not in manifest or not os.path.isfile(path)]
        if absent:
            missing.extend(absent)
            continue
        (old_whole, old_uncommented), (new_whole, new_uncommented) = map(digests, paths)
        same = old_uncommented == new_uncommented if name.endswith(".sdc") else old_whole == new_whole
        notes = ["without comment lines"] if name.endswith(".sdc") else []
        notes += ["expected to change"] if name.endswith(EXPECTED_CHANGES) else []
        notes += ["compared in " + section for suffix, section in DETAILED.items() if name.endswith(suffix)]
        notes += ["%s file does not match its manifest" % side for side, whole, manifest
                  in (("old", old_whole, manifests[0]), ("new", new_whole, manifests[1])) if whole != manifest[name]]
        print("  %-26s %-8s %s" % (name, "equal" if same else "differ", ", ".join(notes)))
    if missing:
        raise Unread("missing from a folder or its manifest: %s" % ", ".join(missing))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Differences between the views of two hand-off folders")
    parser.add_argument("--old", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--new", required=True, help="hand-off folder of the later release")
    parser.add_argument("--top", default="secchiara_dmc")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--corners", default="ss,tt,ff")
    arguments = parser.parse_args()
    folders = (arguments.old, arguments.new)

    def liberty(corner):
        order, owner = read_port_groups(arguments.settings)
        compare_liberty(*(os.path.join(folder, "%s_%s.lib" % (arguments.top, corner)) for folder in folders),
                        order, owner)

    sections = [("1. LEF", lambda: compare_lef(*(os.path.join(folder, arguments.top + ".lef") for folder in folders))),
                ("2. Pin order", lambda: compare_pin_order(*(os.path.join(folder, "pin_order.tsv") for folder in folders)))]
    for number, corner in enumerate(arguments.corners.split(","), 1):
        sections.append(("3.%d Liberty, %s corner" % (number, corner), lambda corner=corner: liberty(corner)))
    sections.append(("4. Other files", lambda: compare_files(*folders)))

    print("old  %s\nnew  %s\n" % folders)
    failed = []
    for title, check in sections:
        print(title)
        try:
            check()
        except (Unread, OSError) as error:
            print("  FAIL  %s" % error)
            failed.append(title)
        print()
    if failed:
        print("FAIL  %d checks could not run: %s" % (len(failed), ", ".join(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
