#!/usr/bin/env python3
# ============================================================================
# spare_cells.py  Spare-cell clusters of a routed layout
# ============================================================================

import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PREFIX = "spare_"
CELL_NAME = re.compile(r"spare_c(\d\d)_(.+)_(\d+)$")
TIE_NET = re.compile(r"spare_c(\d\d)_tie_(\d+)$")
ROLES = ("gate", "flop", "tie")
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
TOKEN = re.compile(r'"[^"]*"|(?:\\.|[^\s;])+|;')
SHOWN = 12


class Unread(Exception):
    pass


Master = collections.namedtuple("Master", "width height lef_class pins")
Row = collections.namedtuple("Row", "kind master count role")


class Component:
    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient
        self.size = self.centre = None


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, masters):
    name = master = pin = block = None
    found = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if name is None:
                if words[0] == "MACRO":
                    name, master, pin = words[1], {"size": None, "class": "", "pins": {}}, None
                continue
            if block:
                if words == ["END"]:
                    block = None
                continue
            if words[0] in ("PORT", "OBS"):
                block = words[0]
            elif pin is not None:
                if words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION":
                    master["pins"][pin][0] = words[1]
                elif words[0] == "USE":
                    master["pins"][pin][1] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = ["", "SIGNAL"]
            elif words[0] == "SIZE":
                try:
                    master["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unread("%s line %d: cannot read SIZE of %s" % (path, number, name))
            elif words[0] == "CLASS":
                master["class"] = words[1]
            elif words[0] == "END" and words[1:2] == [name]:
                if master["size"] is None:
                    raise Unread("%s: MACRO %s has no SIZE" % (path, name))
                pins = dict((key, tuple(value)) for key, value in master["pins"].items())
                masters.setdefault(name, Master(*master["size"], master["class"], pins))
                name = None
                found += 1
    if name is not None:
        raise Unread("%s ends inside MACRO %s" % (path, name))
    if not found:
        raise Unread("%s holds no MACRO" % path)


def clock_pins(master):
    return [pin for pin, (direction, use) in master.pins.items() if direction == "INPUT" and use == "CLOCK"]


# A clock gate has a clock input too, but its output is GCLK, so a flop is
# told by a clock input together with a Q or QN output.
def is_flop(master):
    return bool(clock_pins(master)) and any(
        direction == "OUTPUT" and pin.startswith("Q") for pin, (direction, _) in master.pins.items())


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def read_plan(path, masters):
    plan = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            where = "%s line %d" % (path, number)
            if len(fields) != 4 or not all(fields):
                raise Unread("%s: expected kind, master, count and role, tab separated" % where)
            kind, master, count, role = fields
            if not count.isdigit() or int(count) == 0:
                raise Unread("%s: count %s is not a positive whole number" % (where, count))
            if role not in ROLES:
                raise Unread("%s: role %s is none of %s" % (where, role, ", ".join(ROLES)))
            if kind in plan:
                raise Unread("%s: kind %s is given twice" % (where, kind))
            if master not in masters:
                raise Unread("%s: master %s is in no LEF read" % (where, master))
            if role == "flop" and not clock_pins(masters[master]):
                raise Unread("%s: flop master %s has no clock pin" % (where, master))
            if role == "tie" and [d for d, _ in masters[master].pins.values()].count("OUTPUT") != 1:
                raise Unread("%s: tie master %s has not exactly one output" % (where, master))
            plan[kind] = Row(kind, master, int(count), role)
    if not any(row.role == "tie" for row in plan.values()):
        raise Unread("%s has no tie row" % path)
    if not any(row.role != "tie" for row in plan.values()):
        raise Unread("%s has no gate or flop row" % path)
    return plan


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_component(words, where, units):
    if len(words) < 3 or words[0] != "-":
        raise Unread("%s: cannot read the component statement" % where)
    for index in range(3, len(words) - 1):
        if words[index] == "+" and words[index + 1] in PLACEMENTS:
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise Unread("%s: cannot read the placement of %s" % (where, words[1]))
            try:
                x, y = float(place[1]) / units, float(place[2]) / units
            except ValueError:
                raise Unread("%s: cannot read the placement of %s" % (where, words[1]))
            return Component(unescape(words[1]), words[2], x, y, place[4])
    raise Unread("%s: component %s is not placed" % (where, words[1]))


def read_net(words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unread("%s: cannot read the net statement" % where)
    pins, index = [], 2
    while index < len(words):
        if words[index] != "(" or ")" not in words[index:]:
            raise Unread("%s: cannot read the connections of net %s" % (where, words[1]))
        end = words.index(")", index)
        if end - index < 3 or words[index + 1] == "*":
            raise Unread("%s: cannot read connection %s of net %s"
                         % (where, " ".join(words[index:end + 1]), words[1]))
        owner = words[index + 1]
        pins.append((owner if owner == "PIN" else unescape(owner), unescape(words[index + 2])))
        index = end + 1
    return unescape(words[1]), pins


# Only the connections ahead of a net's first "+" are kept. Routing lines
# without a ";" are skipped unread, which keeps a whole-die DEF quick.
def read_def(path):
    units, section, declared = None, None, {}
    components, nets = {}, {}
    words, start, keeping, depth = [], 0, True, 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not keeping and ";" not in line:
                continue
            tokens = TOKEN.findall(line)
            if not tokens or tokens[0].startswith("#"):
                continue
            if section is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) > 3:
                    units = float(tokens[3])
                elif tokens[0] in ("COMPONENTS", "NETS"):
                    if units is None:
                        raise Unread("%s line %d: %s before UNITS" % (path, number, tokens[0]))
                    if tokens[0] in declared or len(tokens) < 2 or not tokens[1].isdigit():
                        raise Unread("%s line %d: cannot read the %s header" % (path, number, tokens[0]))
                    section, declared[tokens[0]] = tokens[0], int(tokens[1])
                continue
            if not words and tokens[0] == "END":
                if tokens[1:2] != [section]:
                    raise Unread("%s line %d: %s section closed by %s" % (path, number, section, line.strip()))
                section = None
                continue
            for token in tokens:
                if not words and keeping:
                    start = number
                if token == ";":
                    where = "%s line %d" % (path, start)
                    if section == "COMPONENTS":
                        component = read_component(words, where, units)
                        if component.name in components:
                            raise Unread("%s: component %s is given twice" % (where, component.name))
                        components[component.name] = component
                    else:
                        name, pins = read_net(words, where)
                        if name in nets:
                            raise Unread("%s: net %s is given twice" % (where, name))
                        nets[name] = pins
                    words, keeping, depth = [], True, 0
                elif keeping:
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    elif token == "+" and depth == 0 and section == "NETS":
                        keeping = False
                        continue
                    words.append(token)

    if section is not None:
        raise Unread("%s ends inside the %s section" % (path, section))
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise Unread("%s has no %s section" % (path, name))
        if len(found) != declared[name]:
            raise Unread("%s: the %s section declares %d and holds %d"
                         % (path, name, declared[name], len(found)))
    return components, nets


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def place(components, masters):
    unknown = sorted({component.master for component in components.values() if component.master not in masters})
    if unknown:
        raise Unread("%d masters of the layout are in no LEF read: %s" % (len(unknown), " ".join(unknown[:SHOWN])))
    for component in components.values():
        master = masters[component.master]
        width, height = (master.height, master.width) if component.orient in ROTATED else (master.width, master.height)
        component.size = (width, height)
        component.centre = (component.x + width / 2, component.y + height / 2)


def connect(components, nets, masters):
    pin_net = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                continue
            if owner not in components:
                raise Unread("net %s connects %s, which is not a component" % (net, owner))
            if pin not in masters[components[owner].master].pins:
                raise Unread("net %s connects pin %s, which %s (%s) lacks"
                             % (net, pin, owner, components[owner].master))
            if (owner, pin) in pin_net:
                raise Unread("pin %s %s is on nets %s and %s" % (owner, pin, pin_net[(owner, pin)], net))
            pin_net[(owner, pin)] = net
    return pin_net


def sort_spares(components, plan, clusters):
    members, strays = {}, []
    for name in sorted(components):
        if not name.startswith(PREFIX):
            continue
        match = CELL_NAME.match(name)
        if not match:
            strays.append((name, "not named spare_cNN_<kind>_<i>"))
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), match.group(3)
        if kind not in plan:
            strays.append((name, "kind %s is not in the plan" % kind))
        elif cluster >= clusters:
            strays.append((name, "cluster %02d is not listed" % cluster))
        elif str(int(index)) != index or int(index) >= plan[kind].count:
            strays.append((name, "the plan has %d of kind %s" % (plan[kind].count, kind)))
        else:
            members[name] = (cluster, plan[kind])
    return members, strays


def cluster_table(components, masters, plan, members, clusters):
    table = []
    for cluster in range(clusters):
        names = [name for name, (number, _) in members.items() if number == cluster]
        faults = []
        for row in plan.values():
            for index in range(row.count):
                name = "spare_c%02d_%s_%d" % (cluster, row.kind, index)
                if name not in members:
                    faults.append("%s missing" % name)
                elif components[name].master != row.master:
                    faults.append("%s is %s, the plan gives %s" % (name, components[name].master, row.master))
        centre = None
        if names:
            centre = tuple(sum(components[name].centre[axis] for name in names) / len(names) for axis in (0, 1))
        table.append({
            "cluster": cluster,
            "cells": sum(members[name][1].role != "tie" for name in names),
            "ties": sum(members[name][1].role == "tie" for name in names),
            "faults": faults,
            "centre": centre,
            "area": sum(masters[components[name].master].width * masters[components[name].master].height
                        for name in names),
        })
    return table


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def listed(lines):
    shown = ["      " + line for line in lines[:SHOWN]]
    if len(lines) > SHOWN:
        shown.append("      and %d more" % (len(lines) - SHOWN))
    return shown


def check_count(arguments, plan, members):
    per_cluster = sum(row.count for row in plan.values() if row.role != "tie")
    ties_per_cluster = sum(row.count for row in plan.values() if row.role == "tie")
    cells = sum(row.role != "tie" for _, row in members.values())
    ties = len(members) - cells
    plan_ties = ties_per_cluster * arguments.expect_clusters
    notes = []
    if arguments.expect_cells != per_cluster * arguments.expect_clusters:
        notes.append("the plan gives %d spare cells in %d clusters, not the %d expected"
                     % (per_cluster * arguments.expect_clusters, arguments.expect_clusters, arguments.expect_cells))
    passed = (not notes and abs(cells - arguments.expect_cells) <= arguments.tolerance
              and abs(ties - plan_ties) <= arguments.tolerance)
    return passed, "count: %d spare cells and %d ties, expected %d and %d (tolerance %d)" % (
        cells, ties, arguments.expect_cells, plan_ties, arguments.tolerance), notes


def check_mix(table):
    faults = []
    for row in table:
        if row["centre"] is None:
            faults.append("c%02d  holds no cell" % row["cluster"])
        else:
            faults.extend("c%02d  %s" % (row["cluster"], fault) for fault in row["faults"])
    complete = sum(not row["faults"] for row in table)
    return complete == len(table), "mix: %d of %d clusters complete" % (complete, len(table)), faults


def check_area(arguments, components, masters):
    area = sum(masters[component.master].width * masters[component.master].height
               for name, component in components.items() if name.startswith(PREFIX))
    share = 100 * area / arguments.reference_area
    return share <= arguments.max_area_pct, "area: spares and ties %.2f um2, %.3f%% of %.0f um2, at most %g%%" % (
        area, share, arguments.reference_area, arguments.max_area_pct), []


# The spare cells and ties are not measured themselves, because they hold
# no logic that a change would mend.
def check_reach(arguments, components, masters, table):
    macros = [component for component in components.values() if masters[component.master].lef_class == "BLOCK"]
    top = max((macro.y + macro.size[1] for macro in macros), default=float("-inf"))
    centres = [(row["cluster"], row["centre"]) for row in table if not row["faults"]]
    cells = [component for name, component in components.items()
             if not name.startswith(PREFIX) and masters[component.master].lef_class != "BLOCK"
             and not component.master.startswith(("FILL", "TAPCELL")) and component.centre[1] > top]
    where = "above the macro row (top edge %.3f um)" % top if macros else "(no macro, so all count)"
    if not centres or not cells:
        return False, "reach: %d standard cells %s, %d complete clusters" % (len(cells), where, len(centres)), []

    nearest = []
    for cell in cells:
        x, y = cell.centre
        nearest.append(min((abs(x - centre_x) + abs(y - centre_y), cluster, cell.name)
                           for cluster, (centre_x, centre_y) in centres))
    distance, cluster, name = max(nearest)
    cell, centre = components[name], dict(centres)[cluster]
    far = sum(figure > arguments.reach_um for figure, _, _ in nearest)
    return distance <= arguments.reach_um, "reach: worst of %d standard cells %s %.2f um from c%02d, at most %g um" % (
        len(cells), where, distance, cluster, arguments.reach_um), [
        "worst %s (%s) at %.3f %.3f um, nearest complete cluster c%02d at %.3f %.3f um"
        % (cell.name, cell.master, cell.centre[0], cell.centre[1], cluster, centre[0], centre[1]),
        "cells beyond %g um: %d" % (arguments.reach_um, far)]


def spare_pins(components, masters, members):
    tied, outputs, clocks = [], [], []
    for name, (cluster, row) in sorted(members.items()):
        if row.role == "tie":
            continue
        for pin, (direction, use) in sorted(masters[components[name].master].pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            if direction == "OUTPUT":
                outputs.append((name, pin))
            elif direction == "INPUT" and use == "CLOCK" and row.role == "flop":
                clocks.append((name, pin))
            elif direction == "INPUT":
                tied.append((name, cluster, pin))
            else:
                raise Unread("pin %s of %s (%s) has direction %s"
                             % (pin, name, components[name].master, direction or "none"))
    return tied, outputs, clocks


def check_ties(components, nets, masters, members, pin_net, tied, clusters):
    faults = []
    for name, cluster, pin in tied:
        net = pin_net.get((name, pin))
        match = TIE_NET.match(net or "")
        if net is None:
            faults.append("%s %s is floating" % (name, pin))
        elif not match or int(match.group(1)) != cluster:
            faults.append("%s %s is on net %s, not a tie net of c%02d" % (name, pin, net, cluster))
    good_pins = len(tied) - len(faults)

    tie_nets = sorted(net for net in nets if TIE_NET.match(net))
    for net in tie_nets:
        cluster = int(TIE_NET.match(net).group(1))
        drivers = [(owner, pin) for owner, pin in nets[net]
                   if owner == "PIN" or masters[components[owner].master].pins[pin][0] == "OUTPUT"]
        good = [owner for owner, _ in drivers if owner in members and members[owner][0] == cluster
                and members[owner][1].role == "tie"]
        if cluster >= clusters:
            faults.append("net %s belongs to no listed cluster" % net)
        elif len(drivers) != 1 or len(good) != 1:
            faults.append("net %s is driven by %s, not by one tie cell of c%02d"
                          % (net, " ".join("%s %s" % driver for driver in drivers) or "nothing", cluster))
    return not faults and bool(tied), "ties: %d of %d tied pins on their own cluster's tie net, %d tie nets" % (
        good_pins, len(tied), len(tie_nets)), faults


def check_outputs(nets, pin_net, outputs):
    faults = []
    for name, pin in outputs:
        net = pin_net.get((name, pin))
        if net is not None and len(nets[net]) > 1:
            faults.append("%s %s drives net %s of %d pins" % (name, pin, net, len(nets[net])))
    return not faults and bool(outputs), "open outputs: %d of %d spare outputs open" % (
        len(outputs) - len(faults), len(outputs)), faults


def clock_gate(components, nets, masters, pin_net, net):
    """The clock gate that drives a net through buffers and inverters, if any."""
    for _ in range(64):
        drivers = [(owner, pin) for owner, pin in nets[net] if owner != "PIN"
                   and masters[components[owner].master].pins[pin][0] == "OUTPUT"]
        if not drivers:
            return None
        owner = drivers[0][0]
        master = components[owner].master
        if master.startswith("ICG"):
            return owner
        if not master.startswith(("BUF", "INV", "HB")):
            return None
        net = pin_net.get((owner, "A"))
        if net is None:
            return None
    raise Unread("clock net %s is driven through more than 64 buffers" % net)


def leaf_flops(components, nets, masters, net):
    """The flops other than spares whose clock pins a net reaches."""
    return [owner for owner, other in nets[net] if owner != "PIN" and not owner.startswith(PREFIX)
            and is_flop(masters[components[owner].master])
            and other in clock_pins(masters[components[owner].master])]


def tree_buffered(components, nets, masters, pin_net, net):
    """Whether a buffer drives the net from a tree net that reaches other
    flops' clock pins, or feeds a clock gate or a leaf buffer of them."""
    drivers = [owner for owner, pin in nets[net] if owner != "PIN"
               and masters[components[owner].master].pins[pin][0] == "OUTPUT"]
    if len(drivers) != 1 or not components[drivers[0]].master.startswith("BUF"):
        return False
    feed = pin_net.get((drivers[0], "A"))
    if feed is None:
        return False
    if leaf_flops(components, nets, masters, feed):
        return True
    for owner, other in nets[feed]:
        if owner == "PIN" or owner == drivers[0]:
            continue
        master = components[owner].master
        if master.startswith("ICG") and other == "CLK":
            return True
        if master.startswith("BUF") and other == "A":
            below = pin_net.get((owner, "Y"))
            if below is not None and leaf_flops(components, nets, masters, below):
                return True
    return False


def check_clocks(components, nets, masters, plan, pin_net, clocks):
    faults, leaves = [], set()
    for name, pin in clocks:
        net = pin_net.get((name, pin))
        if net is None:
            faults.append("%s %s is on no net" % (name, pin))
            continue
        flops = leaf_flops(components, nets, masters, net)
        gate = clock_gate(components, nets, masters, pin_net, net)
        if not flops and not tree_buffered(components, nets, masters, pin_net, net):
            faults.append("%s %s is on net %s, which reaches no other flop's clock pin and no buffer"
                          " drives from the clock tree" % (name, pin, net))
        elif gate is not None:
            faults.append("%s %s is on net %s behind clock gate %s" % (name, pin, net, gate))
        else:
            leaves.add(net)
    expected = any(row.role == "flop" for row in plan.values())
    return not faults and (bool(clocks) or not expected), "flop clocks: %d of %d spare flops on %d ungated clock nets" % (
        len(clocks) - len(faults), len(clocks), len(leaves)), faults


def check_names(components, members, strays):
    faults = ["%s (%s): %s" % (name, components[name].master, reason) for name, reason in strays]
    return not faults, "names: %d components named %s*, %d of them outside the listed clusters" % (
        len(members) + len(strays), PREFIX, len(strays)), faults


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def measure(arguments):
    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    plan = read_plan(arguments.plan, masters)
    components, nets = read_def(arguments.def_file)
    place(components, masters)
    pin_net = connect(components, nets, masters)
    members, strays = sort_spares(components, plan, arguments.expect_clusters)
    table = cluster_table(components, masters, plan, members, arguments.expect_clusters)
    tied, outputs, clocks = spare_pins(components, masters, members)

    cells = sum(row.count for row in plan.values() if row.role != "tie")
    ties = sum(row.count for row in plan.values() if row.role == "tie")
    print("layout   %s" % arguments.def_file)
    print("plan     %s, %d kinds, %d spare cells and %d ties a cluster" % (arguments.plan, len(plan), cells, ties))
    print()
    print("cluster  cells  ties  complete  centre x um  centre y um  area um2")
    for row in table:
        centre = "%11.3f  %11.3f" % row["centre"] if row["centre"] else "%11s  %11s" % ("-", "-")
        print("%-7s  %5d  %4d  %-8s  %s  %8.3f" % ("%02d" % row["cluster"], row["cells"], row["ties"],
                                                   "no" if row["faults"] else "yes", centre, row["area"]))
    print()
    print("components   %d, %d of them macros, and %d nets" % (
        len(components), sum(masters[component.master].lef_class == "BLOCK" for component in components.values()),
        len(nets)))
    print("spare cells  %d in %d clusters, %d ties" % (sum(row["cells"] for row in table),
                                                       sum(bool(row["centre"]) for row in table),
                                                       sum(row["ties"] for row in table)))
    print("spare pins   %d tied, %d outputs, %d clocks" % (len(tied), len(outputs), len(clocks)))
    print()

    return [
        check_count(arguments, plan, members),
        check_mix(table),
        check_area(arguments, components, masters),
        check_reach(arguments, components, masters, table),
        check_ties(components, nets, masters, members, pin_net, tied, arguments.expect_clusters),
        check_outputs(nets, pin_net, outputs),
        check_clocks(components, nets, masters, plan, pin_net, clocks),
        check_names(components, members, strays),
    ]


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--plan", default=os.path.join(ROOT, "flow", "spare_cluster.tsv"))
    parser.add_argument("--reference-area", type=float, default=13764.0, help="standard-cell area, um2")
    parser.add_argument("--max-area-pct", type=float, default=3.0)
    parser.add_argument("--reach-um", type=float, default=30.0)
    parser.add_argument("--expect-clusters", type=int, default=36, choices=range(1, 101), metavar="1..100")
    parser.add_argument("--expect-cells", type=int, default=900, help="spare cells without ties")
    parser.add_argument("--tolerance", type=int, default=0, help="cells by which each count may differ")
    arguments = parser.parse_args()

    try:
        results = measure(arguments)
    except (Unread, OSError, UnicodeDecodeError) as error:
        print("FAIL  %s" % error)
        print("spare cells: FAIL")
        return 1

    for passed, line, details in results:
        print("%s  %s" % ("PASS" if passed else "FAIL", line))
        for detail in listed(details):
            print(detail)
    failed = sum(not passed for passed, _, _ in results)
    print("spare cells: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
