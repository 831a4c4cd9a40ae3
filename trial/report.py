#!/usr/bin/env python3
# ============================================================================
# report.py  Verdict and tables of the placement trial
# ============================================================================

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--trial", required=True, help="folder of the trial's results")
parser.add_argument("--handoff", required=True, help="hand-off folder")
parser.add_argument("--top", required=True, help="name of the block")
parser.add_argument("--tolerance", type=float, default=3.0,
                    help="largest difference in ps between the model and the flat block")
arguments = parser.parse_args()

# Interfaces west to east, with the budgets of the specification in ps
interfaces = [
    ("AR",  "AXI4 read address",    "bridge",  625, 560),
    ("AW",  "AXI4 write address",   "bridge",  625, 560),
    ("W",   "AXI4 write data",      "bridge",  625, 560),
    ("R",   "AXI4 read data",       "bridge",  625, 560),
    ("B",   "AXI4 write response",  "bridge",  625, 560),
    ("CMD", "Back-end command",     "backend", 450, 450),
    ("WD",  "Back-end write data",  "backend", 450, 450),
    ("RD",  "Back-end read return", "backend", 450, 450),
]
budget = {(label, "in"): inward for label, _, _, inward, _ in interfaces}
budget.update({(label, "out"): outward for label, _, _, _, outward in interfaces})

verdicts = []


def judge(name, passed, detail):
    verdicts.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def read_table(path, columns):
    try:
        with open(path) as table:
            lines = [line for line in table if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"TRIAL FAIL: {error}")
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or list(rows[0].keys()) != columns:
        sys.exit(f"TRIAL FAIL: {path} has no rows or other columns than {columns}")
    for row in rows:
        if None in row.values() or None in row:
            sys.exit(f"TRIAL FAIL: {path}: unparsed row {row}")
    return rows


def number(text):
    return None if text == "-" else float(text)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = {}
with open(f"{arguments.trial}/layout.rpt") as report:
    for line in report:
        match = re.fullmatch(r"(\S.*?)\s{2,}(-?[\d.]+)( um)?", line.rstrip("\n"))
        if match is None:
            sys.exit(f"TRIAL FAIL: layout.rpt: unparsed line '{line.rstrip()}'")
        layout[match.group(1)] = float(match.group(2))
needed = ["stand-in registers", "bridge gap", "router markers", "rule check markers",
          "nets checked", "unconnected pins"]
missing = [key for key in needed if key not in layout]
if missing:
    sys.exit(f"TRIAL FAIL: layout.rpt lacks {missing}")

standins = read_table(f"{arguments.trial}/standins.tsv",
                      ["instance", "pin", "net", "interface", "direction", "neighbour", "x", "y"])
by_net = {row["net"]: row for row in standins}

# The block's north edge, from its abstract and its place in the parent
with open(f"{arguments.handoff}/{arguments.top}.lef") as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
with open(f"{arguments.trial}/outline.tcl") as outline:
    block_y = re.search(r"^set block_y\s+([\d.]+)", outline.read(), re.M)
if size is None or block_y is None:
    sys.exit("TRIAL FAIL: no block size or place")
north_edge = float(block_y.group(1)) + float(size.group(2))

# Rule check markers, with the abutted rows' rails told apart
markers = {}
with open(f"{arguments.trial}/check_drc.rpt") as report:
    text = report.read()
for kind, sources, box in re.findall(
        r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.*)", text):
    found = re.fullmatch(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", box.strip())
    if found is None:
        sys.exit(f"TRIAL FAIL: check_drc.rpt: unparsed box '{box}'")
    x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
    layer = found.group(5)
    at_edge = (kind == "Short" and layer == "M1" and "inst:u_block" in sources
               and north_edge - 0.02 <= y0 and y1 <= north_edge + 1e-6)
    key = "M1 short at the north edge" if at_edge else f"{kind} on {layer}"
    markers[key] = markers.get(key, 0) + 1
if sum(markers.values()) != layout["rule check markers"] or text.count("violation type:") != sum(markers.values()):
    sys.exit("TRIAL FAIL: check_drc.rpt and layout.rpt count different markers")

connectivity = read_table(f"{arguments.trial}/connectivity.tsv",
                          ["net", "interface", "direction", "pins", "unconnected", "block_pin_layer", "wire_um"])
checked = {row["net"]: row for row in connectivity}

print(f"trial of {arguments.handoff}")
print()
judge("router markers", layout["router markers"] == 0, f"{layout['router markers']:.0f}")
detail = ", ".join(f"{count} {key}" for key, count in sorted(markers.items())) or "none"
judge("rule check", not markers, f"{sum(markers.values())} markers: {detail}")
absent = [net for net in by_net if net not in checked]
judge("connectivity", not absent and layout["unconnected pins"] == 0,
      f"{layout['nets checked']:.0f} nets, {layout['unconnected pins']:.0f} unconnected pins, "
      f"{len(absent)} interface nets unchecked")
layers = {row["block_pin_layer"] for net, row in checked.items() if net in by_net}
judge("block pin layers", layers <= {"M5", "M7"}, "reached on " + ", ".join(sorted(layers)))

# ----------------------------------------------------------------------------
# Interface timing
# ----------------------------------------------------------------------------
timing_columns = ["net", "interface", "direction", "neighbour", "setup_slack", "hold_slack",
                  "parent_max", "parent_min"]
timing = {corner: {row["net"]: row for row in read_table(f"{arguments.trial}/timing_{corner}.tsv", timing_columns)}
          for corner in ("ss", "ff")}
for corner, rows in timing.items():
    if set(rows) != set(by_net):
        sys.exit(f"TRIAL FAIL: timing_{corner}.tsv does not list every stand-in net")

untimed = sorted(by_net[net]["pin"] for net, row in timing["ss"].items() if row["setup_slack"] == "-")
setup_misses = [net for net, row in timing["ss"].items()
                if row["setup_slack"] != "-" and float(row["setup_slack"]) < 0]
hold_misses = [net for net, row in timing["ff"].items()
               if row["hold_slack"] != "-" and float(row["hold_slack"]) < 0]
over_budget = [net for net, row in timing["ss"].items()
               if float(row["parent_max"]) > budget[(row["interface"], row["direction"])]]
judge("setup at SS", not setup_misses, f"{len(setup_misses)} of {len(by_net) - len(untimed)} timed paths below 0")
judge("hold at FF", not hold_misses, f"{len(hold_misses)} of {len(by_net) - len(untimed)} timed paths below 0")
judge("port budgets", not over_budget, f"{len(over_budget)} paths over their budget")

print()
print("Interface paths (setup and parent delay at SS, hold at FF, in ps)")
header = f"{'interface':<22} {'dir':<4} {'paths':>5} {'untimed':>7} {'setup':>8} {'hold':>8} {'parent':>8} {'budget':>7} {'min':>7}"
print(header)
print("-" * len(header))
for label, title, neighbour, _, _ in interfaces:
    for direction in ("in", "out"):
        nets = [net for net, row in by_net.items() if row["interface"] == label and row["direction"] == direction]
        setups = [number(timing["ss"][net]["setup_slack"]) for net in nets]
        holds = [number(timing["ff"][net]["hold_slack"]) for net in nets]
        parents = [float(timing["ss"][net]["parent_max"]) for net in nets]
        minimums = [float(timing["ff"][net]["parent_min"]) for net in nets]
        timed_setups = [value for value in setups if value is not None]
        timed_holds = [value for value in holds if value is not None]
        print(f"{title:<22} {direction:<4} {len(nets):>5} {len(nets) - len(timed_setups):>7} "
              f"{min(timed_setups):>8.1f} {min(timed_holds):>8.1f} {max(parents):>8.1f} "
              f"{budget[(label, direction)]:>7} {min(minimums):>7.1f}")
print()
print("untimed pins (no check in the model): " + (", ".join(untimed) or "none"))

# ----------------------------------------------------------------------------
# Model against the flat block
# ----------------------------------------------------------------------------
port_columns = ["port", "direction", "setup", "hold", "output_max", "output_min"]
figures = {"in": ("setup", "hold"), "out": ("output_max", "output_min")}
group_of = {row["pin"]: (row["interface"], row["direction"]) for row in standins}
for corner in ("ss", "ff"):
    model = {row["port"]: row for row in read_table(f"{arguments.trial}/model_{corner}.tsv", port_columns)}
    flat = {row["port"]: row for row in read_table(f"{arguments.trial}/flat_{corner}.tsv", port_columns)}
    if set(model) != set(flat) or set(model) != set(group_of):
        sys.exit(f"TRIAL FAIL: model_{corner}.tsv and flat_{corner}.tsv list other ports")

    print()
    print(f"Model against the flat block at {corner.upper()} (worst figure of each group and largest difference, in ps)")
    header = f"{'interface':<22} {'dir':<4} {'figure':<11} {'model':>8} {'flat':>8} {'difference':>11}  port"
    print(header)
    print("-" * len(header))
    largest = (0.0, "", "")
    unmatched = []
    for label, title, _, _, _ in interfaces:
        for direction in ("in", "out"):
            ports = [port for port, group in group_of.items() if group == (label, direction)]
            for figure in figures[direction]:
                pairs = []
                for port in ports:
                    model_value, flat_value = number(model[port][figure]), number(flat[port][figure])
                    if (model_value is None) != (flat_value is None):
                        unmatched.append(f"{port} {figure}")
                    elif model_value is not None:
                        pairs.append((model_value, flat_value, port))
                if not pairs:
                    continue
                # The latest setup, hold and output time, the earliest output
                worst = min if figure == "output_min" else max
                difference = max(pairs, key=lambda pair: abs(pair[0] - pair[1]))
                print(f"{title:<22} {direction:<4} {figure:<11} {worst(pair[0] for pair in pairs):>8.1f} "
                      f"{worst(pair[1] for pair in pairs):>8.1f} {difference[0] - difference[1]:>+11.1f}  {difference[2]}")
                if abs(difference[0] - difference[1]) > abs(largest[0]):
                    largest = (difference[0] - difference[1], difference[2], figure)
    print()
    judge(f"checks alike at {corner.upper()}", not unmatched,
          f"{len(unmatched)} port figures with a check on one side only {unmatched[:5]}")
    judge(f"model at {corner.upper()}", abs(largest[0]) <= arguments.tolerance,
          f"largest difference {largest[0]:+.1f} ps ({largest[2]} of {largest[1]}), "
          f"tolerance {arguments.tolerance:.0f} ps")

print()
passed = sum(verdicts)
print(f"{passed} passed, {len(verdicts) - passed} failed")
sys.exit(0 if passed == len(verdicts) else 1)
