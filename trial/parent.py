#!/usr/bin/env python3
# ============================================================================
# parent.py  Parent netlist and outline of the placement trial
# ============================================================================

import argparse
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block from the hand-off")
parser.add_argument("--top", required=True, help="name of the block")
parser.add_argument("--out", required=True, help="folder for the generated files")
parser.add_argument("--bridge-distance", type=float, default=150.0,
                    help="gap in um between the block's north edge and the bridge registers")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Block abstract
# ----------------------------------------------------------------------------
with open(arguments.lef) as lef_file:
    lef = lef_file.read()

macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (arguments.top, arguments.top), lef, re.M | re.S)
if macro is None:
    sys.exit(f"{arguments.lef}: no MACRO {arguments.top}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
if size is None:
    sys.exit(f"{arguments.lef}: no SIZE in {arguments.top}")
block_width, block_height = float(size.group(1)), float(size.group(2))

pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
    name, body = match.group(1), match.group(2)
    direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
    use = re.search(r"USE\s+(\w+)\s*;", body)
    if direction is None:
        sys.exit(f"{arguments.lef}: pin {name} has no DIRECTION")
    if use is not None and use.group(1) in ("POWER", "GROUND"):
        continue
    shapes = re.findall(r"LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    if len(shapes) != 1:
        sys.exit(f"{arguments.lef}: pin {name} has {len(shapes)} shapes, one expected")
    layer, *box = shapes[0]
    pins[name] = {"direction": direction.group(1), "layer": layer, "box": [float(value) for value in box]}

# ----------------------------------------------------------------------------
# Interfaces on the north edge
# ----------------------------------------------------------------------------
# Prefix, label and neighbour of each interface, west to east
interfaces = [
    ("s_axi_ar", "AR",  "bridge"),
    ("s_axi_aw", "AW",  "bridge"),
    ("s_axi_w",  "W",   "bridge"),
    ("s_axi_r",  "R",   "bridge"),
    ("s_axi_b",  "B",   "bridge"),
    ("be_cmd_",  "CMD", "backend"),
    ("be_wd_",   "WD",  "backend"),
    ("be_rd_",   "RD",  "backend"),
]

north = []
for name, pin in pins.items():
    if abs(pin["box"][3] - block_height) > 1e-6:
        continue
    owner = [entry for entry in interfaces if name.startswith(entry[0])]
    if len(owner) != 1:
        sys.exit(f"{arguments.lef}: north pin {name} belongs to no interface")
    if pin["layer"] not in ("M5", "M7"):
        sys.exit(f"{arguments.lef}: north pin {name} is on {pin['layer']}, not M5 or M7")
    north.append((name, owner[0]))

expected_north = 1293
if len(north) != expected_north:
    sys.exit(f"{arguments.lef}: {len(north)} north pins, {expected_north} expected")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
site_width = 0.054
row_height = 0.270
margin     = 10.8
band_rows  = 8


def snap(value, step):
    return round(value / step) * step


# The block's north pins sit on M5 and M7 tracks of its own outline, and
# its west pins on M4 and M6 tracks. Its origin therefore goes on a multiple
# of 0.192 um, where the parent's tracks of all four layers repeat, as well
# as on the sites and rows (1.728 um in x, 8.64 um in y).
track_repeat = 0.192
step_x = 1.728
step_y = 8.64
for step, unit in ((step_x, site_width), (step_y, row_height)):
    for base in (track_repeat, unit):
        if abs(step / base - round(step / base)) > 1e-6:
            sys.exit(f"a block step of {step} um is no multiple of {base} um")

block_x = math.ceil(margin / step_x - 1e-6) * step_x
block_y = math.ceil(margin / step_y - 1e-6) * step_y
die_width = snap(block_x + block_width + margin, site_width)
if die_width < block_x + block_width + margin - 1e-6:
    die_width += site_width

block_top = block_y + block_height
if abs(block_top / row_height - round(block_top / row_height)) > 1e-6:
    sys.exit(f"the block's north edge at {block_top:.3f} um is not on a row boundary")
backend_row = round(block_top / row_height)
bridge_row = math.ceil((block_top + arguments.bridge_distance) / row_height - 1e-6)
die_rows = bridge_row + band_rows + round(margin / row_height)
die_height = die_rows * row_height

# ----------------------------------------------------------------------------
# Stand-in registers
# ----------------------------------------------------------------------------
# Each band holds its pins in x order, dealt over its rows in turn, so that
# flops of one row stand eight pins (1.536 um) apart and each flop sits over
# its own pin.
flop_master = "DFFHQNx1_ASAP7_75t_L"
flop_width  = 1.08


def instance_name(pin_name, neighbour):
    return neighbour + "_" + re.sub(r"[\[\]]", "_", pin_name).rstrip("_")


standins = []
for neighbour, first_row in (("bridge", bridge_row), ("backend", backend_row)):
    band = sorted((entry for entry in north if entry[1][2] == neighbour),
                  key=lambda entry: pins[entry[0]]["box"][0])
    for index, (name, (prefix, label, _)) in enumerate(band):
        box = pins[name]["box"]
        centre = block_x + (box[0] + box[2]) / 2
        x = snap(centre - flop_width / 2, site_width)
        row = first_row + index % band_rows
        direction = "in" if pins[name]["direction"] == "INPUT" else "out"
        standins.append({
            "instance": instance_name(name, neighbour),
            "pin": name,
            "net": "n_" + instance_name(name, neighbour).split("_", 1)[1],
            "interface": label,
            "direction": direction,
            "neighbour": neighbour,
            "x": x,
            "y": row * row_height,
        })

# ----------------------------------------------------------------------------
# Parent netlist
# ----------------------------------------------------------------------------
parent_name = arguments.top + "_trial"
by_pin = {standin["pin"]: standin for standin in standins}


def bus_groups(names):
    groups = {}
    for name in names:
        bit = re.fullmatch(r"(\S+)\[(\d+)\]", name)
        if bit:
            groups.setdefault(bit.group(1), {})[int(bit.group(2))] = name
        else:
            groups[name] = None
    return groups


def connection(port, bits, net_of):
    if bits is None:
        return f".{port}({net_of(port)})"
    width = max(bits) + 1
    if sorted(bits) != list(range(width)):
        sys.exit(f"{arguments.lef}: bus {port} has gaps")
    nets = ", ".join(net_of(bits[index]) for index in reversed(range(width)))
    return f".{port}({{{nets}}})"


def parent_net(pin_name):
    if pin_name in by_pin:
        return by_pin[pin_name]["net"]
    if pin_name in ("core_clk", "csr_clk"):
        return pin_name
    return ""


header = [
    "// " + "=" * 76,
    "// parent.v  Parent of the placement trial, generated by trial/parent.py",
    "// " + "=" * 76,
]
# The stand-ins take core_clk from a port of their own, so that their ideal
# clock net stays apart from the routed wire to the block's clock pin.
lines = header + [
    f"module {parent_name} (core_clk, csr_clk, standin_clk);",
    "  input core_clk;",
    "  input csr_clk;",
    "  input standin_clk;",
]
lines += [f"  wire {standin['net']};" for standin in standins]
lines.append("")

# West pins other than the clocks stay open, so the block sees only its
# functional clocks and the north interfaces.
ports = []
for port, bits in sorted(bus_groups(pins).items()):
    if bits is None and parent_net(port) == "":
        continue
    if bits is not None and all(parent_net(name) == "" for name in bits.values()):
        continue
    ports.append(connection(port, bits, parent_net))
lines.append(f"  {arguments.top} u_block (")
lines.append(",\n".join("    " + text for text in ports))
lines.append("  );")
lines.append("")

# Registers that drive a block input toggle through their own QN, so that
# each launch register is a real flop with its data input wired.
for standin in standins:
    if standin["direction"] == "in":
        lines.append(f"  {flop_master} {standin['instance']} (.CLK(standin_clk), "
                     f".D({standin['net']}), .QN({standin['net']}));")
    else:
        lines.append(f"  {flop_master} {standin['instance']} (.CLK(standin_clk), "
                     f".D({standin['net']}), .QN());")
lines.append("endmodule")

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "parent.v"), "w") as output:
    output.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Shell of the model alone
# ----------------------------------------------------------------------------
# The shell passes every port of the block straight through, so that the
# model's own figures can be read with the constraints of the flat block.
shell_name = arguments.top + "_shell"
port_lines = []
for port, bits in sorted(bus_groups(pins).items()):
    first = pins[port if bits is None else bits[min(bits)]]
    kind = "input" if first["direction"] == "INPUT" else "output"
    width = "" if bits is None else f" [{max(bits)}:0]"
    port_lines.append(f"  {kind}{width} {port};")
shell = [
    "// " + "=" * 76,
    "// shell.v  Block model alone, generated by trial/parent.py",
    "// " + "=" * 76,
    f"module {shell_name} ({', '.join(sorted(bus_groups(pins)))});",
] + port_lines + [
    f"  {arguments.top} u_block (",
    ",\n".join(f"    .{port}({port})" for port in sorted(bus_groups(pins))),
    "  );",
    "endmodule",
]
with open(os.path.join(arguments.out, "shell.v"), "w") as output:
    output.write("\n".join(shell) + "\n")

# ----------------------------------------------------------------------------
# Stand-in table and outline
# ----------------------------------------------------------------------------
columns = ["instance", "pin", "net", "interface", "direction", "neighbour", "x", "y"]
with open(os.path.join(arguments.out, "standins.tsv"), "w") as output:
    output.write("# standins.tsv  Stand-in registers, generated by trial/parent.py\n")
    output.write("\t".join(columns) + "\n")
    for standin in standins:
        output.write("\t".join(f"{standin[key]:.3f}" if key in ("x", "y") else str(standin[key])
                               for key in columns) + "\n")

outline = [
    "# outline.tcl  Parent outline, generated by trial/parent.py",
    f"set parent_name     {parent_name}",
    f"set die_width       {die_width:.3f}",
    f"set die_height      {die_height:.3f}",
    f"set block_x         {block_x:.3f}",
    f"set block_y         {block_y:.3f}",
    f"set bridge_gap      {bridge_row * row_height - block_top:.3f}",
    f"set flop_master     {flop_master}",
]
with open(os.path.join(arguments.out, "outline.tcl"), "w") as output:
    output.write("\n".join(outline) + "\n")

print(f"parent: {len(standins)} stand-in registers, die {die_width:.3f} x {die_height:.3f} um, "
      f"bridge {bridge_row * row_height - block_top:.3f} um north of the block")
