#!/usr/bin/env python3
# ============================================================================
# view_corners.py  Corner order of the block's timing views
# ============================================================================
"""Check that the slow, typical and fast timing views of the block are each
written with their own corner's delays.

A view written in a session that holds several corners can carry another
corner's figures. This check reads the three views and evaluates every
delay table (clock-to-output, combinational, clock tree) and every minimum
period at one common point: an input transition of 20 ps and a load of
2.88 fF, which lie inside every corner's indices. It fails unless

* the three views hold the same arcs, and
* at every arc the fast value is at most the typical one, and the typical
  at most the slow one, within 0.05 ps, and
* the median ratio of slow to fast clock-to-output is at least 1.2, so
  that one view copied under another corner's name does not pass.

Setup and hold checks and transitions are not ordered by corner, and are
only counted. The result goes to standard output, one line per finding,
and the exit status is 0 only if every check passed.
"""

import argparse
import re
import statistics
import sys

CORNERS = ("slow", "typical", "fast")
POINT = {
    "input_net_transition": 20.0,
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 2.88,
}
ORDERED_TYPES = {"rising_edge", "falling_edge", "combinational",
                 "max_clock_tree_path", "min_clock_tree_path"}
ORDERED_TABLES = {"cell_rise", "cell_fall"}
PERIOD_TYPES = {"minimum_period"}
TOLERANCE = 0.05
MINIMUM_SPREAD = 1.2


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?", text)]


def groups(text, start=0, end=None):
    """Yield (kind, argument, body) of each group directly inside text."""
    end = len(text) if end is None else end
    header = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            raise ViewError("group %s(%s) is not closed" % (match.group(1), match.group(2)))
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(body, name):
    match = re.search(r"(?m)^\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else ""


def evaluate(indices, values):
    """Value of a table of up to two indices at the common point."""
    if not indices:
        if len(values) != 1:
            raise ViewError("a scalar table holds %d values" % len(values))
        return values[0]
    axes = []
    for variable, index in indices:
        if variable not in POINT:
            raise ViewError("no common point for the variable %s" % variable)
        axes.append((index, POINT[variable]))
    size = 1
    for index, _ in axes:
        size *= len(index)
    if size != len(values):
        raise ViewError("a table holds %d values for %d index points" % (len(values), size))

    def bracket(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        for low in range(len(index) - 1):
            if point <= index[low + 1] or low == len(index) - 2:
                high = low + 1
                span = index[high] - index[low]
                return low, high, (point - index[low]) / span if span else 0.0
        raise ViewError("empty index")

    if len(axes) == 1:
        low, high, weight = bracket(*axes[0])
        return values[low] + weight * (values[high] - values[low])
    (index_1, point_1), (index_2, point_2) = axes
    low_1, high_1, weight_1 = bracket(index_1, point_1)
    low_2, high_2, weight_2 = bracket(index_2, point_2)
    columns = len(index_2)

    def at(row, column):
        return values[row * columns + column]

    near = at(low_1, low_2) + weight_2 * (at(low_1, high_2) - at(low_1, low_2))
    far = at(high_1, low_2) + weight_2 * (at(high_1, high_2) - at(high_1, low_2))
    return near + weight_1 * (far - near)


def read_view(path):
    """Arcs of one view: {(pin, related, type, sense, condition, table, n): value}."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error))

    templates = {}
    for match in re.finditer(r"lu_table_template\(([^)]*)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_([12])\s*:\s*([A-Za-z_]+)\s*;", body))
        indices = dict((number, numbers(values))
                       for number, values in re.findall(r"index_([12])\s*\(\s*\"([^\"]*)\"", body))
        templates[match.group(1).strip()] = [(variables[key], indices[key]) for key in sorted(variables)]

    library = list(groups(text))
    if len(library) != 1 or library[0][0] != "library":
        raise ViewError("%s holds no single library group" % path)
    _, _, library_start, library_end = library[0]
    cells = [group for group in groups(text, library_start, library_end) if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError("%s holds %d cells, not one" % (path, len(cells)))
    _, _, cell_start, cell_end = cells[0]

    pins = []

    def collect(start, end):
        for kind, name, body_start, body_end in groups(text, start, end):
            if kind == "pin":
                pins.append((name, body_start, body_end))
            elif kind in ("bus", "bundle"):
                collect(body_start, body_end)

    collect(cell_start, cell_end)
    if not pins:
        raise ViewError("%s holds no pins" % path)

    arcs = {}
    for pin, pin_start, pin_end in pins:
        for kind, _, timing_start, timing_end in groups(text, pin_start, pin_end):
            if kind != "timing":
                continue
            body = text[timing_start:timing_end]
            key = (pin, attribute(body, "related_pin"), attribute(body, "timing_type") or "combinational",
                   attribute(body, "timing_sense"), attribute(body, "sdf_cond"), attribute(body, "when"))
            for table, template, table_start, table_end in groups(text, timing_start, timing_end):
                table_body = text[table_start:table_end]
                values_match = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values_match:
                    raise ViewError("%s: table %s of pin %s has no values" % (path, table, pin))
                if template == "scalar":
                    indices = []
                elif template in templates:
                    indices = [list(axis) for axis in templates[template]]
                else:
                    raise ViewError("%s: unknown template %s" % (path, template))
                for number, values in re.findall(r"index_([12])\s*\(\s*\"([^\"]*)\"", table_body):
                    indices[int(number) - 1][1] = numbers(values)
                value = evaluate(indices, numbers(values_match.group(1)))
                occurrence = 0
                while key + (table, occurrence) in arcs:
                    occurrence += 1
                arcs[key + (table, occurrence)] = value
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    for corner in CORNERS:
        parser.add_argument(corner, help="timing view of the %s corner" % corner)
    arguments = parser.parse_args()

    try:
        views = dict((corner, read_view(getattr(arguments, corner))) for corner in CORNERS)
    except ViewError as error:
        print("FAIL  %s" % error)
        print("view corners: FAIL")
        return 1

    failures = 0
    keys = set(views["slow"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            missing = sorted(keys ^ set(views[corner]))
            print("FAIL  the %s view and the slow view differ in %d arcs, first %s"
                  % (corner, len(missing), " ".join(str(part) for part in missing[0] if part)))
            failures += 1
    if failures:
        print("view corners: FAIL")
        return 1

    ordered = [key for key in keys
               if (key[2] in ORDERED_TYPES and key[6] in ORDERED_TABLES) or key[2] in PERIOD_TYPES]
    counted = len(keys) - len(ordered)
    out_of_order = []
    for key in sorted(ordered):
        slow, typical, fast = (views[corner][key] for corner in CORNERS)
        if not (fast <= typical + TOLERANCE and typical <= slow + TOLERANCE):
            out_of_order.append((key, slow, typical, fast))
    kinds = sorted(set(key[2] for key in ordered))
    if out_of_order:
        failures += 1
        print("FAIL  %d of %d delay and period arcs are out of corner order (fast <= typical <= slow)"
              % (len(out_of_order), len(ordered)))
        for key, slow, typical, fast in out_of_order[:10]:
            print("        %-28s %-14s %-22s %-9s slow %9.2f  typical %9.2f  fast %9.2f ps"
                  % (key[0], key[1], key[2], key[6], slow, typical, fast))
    else:
        print("PASS  %d delay and period arcs (%s) in corner order, fast <= typical <= slow"
              % (len(ordered), ", ".join(kinds)))

    clock_to_output = [key for key in ordered if key[2] == "rising_edge"]
    if not clock_to_output:
        failures += 1
        print("FAIL  the views hold no clock-to-output arc")
    else:
        ratios = [views["slow"][key] / views["fast"][key] for key in clock_to_output if views["fast"][key] > 0]
        spread = statistics.median(ratios) if ratios else 0.0
        verdict = "PASS" if spread >= MINIMUM_SPREAD else "FAIL"
        failures += verdict == "FAIL"
        print("%s  median slow-to-fast ratio of %d clock-to-output arcs %.2f, at least %.1f"
              % (verdict, len(clock_to_output), spread, MINIMUM_SPREAD))
        for corner in CORNERS:
            figures = [views[corner][key] for key in clock_to_output]
            print("      %-8s clock-to-output %7.1f to %7.1f ps" % (corner, min(figures), max(figures)))
    for key in sorted(key for key in ordered if key[2] in PERIOD_TYPES and key[6] == "rise_constraint"):
        print("      minimum period of %-10s slow %7.1f  typical %7.1f  fast %7.1f ps"
              % (key[1], *(views[corner][key] for corner in CORNERS)))
    print("      %d setup, hold, pulse width and transition tables counted, not ordered" % counted)

    print("view corners: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
