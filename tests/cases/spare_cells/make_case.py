#!/usr/bin/env python3
# ============================================================================
# make_case.py  Small layouts with two spare-cell clusters
# ============================================================================
#
#   make_case.py PLAN OUT_FOLDER
# ============================================================================

import os
import sys

plan_path, out_folder = sys.argv[1], sys.argv[2]

# Die and placement grid, um
units      = 1000
die        = (100.0, 60.0)
row_height = 0.27
macro      = ("u_regfile/u_macro", "fakeregfile_64x64", 2.16, 2.16)
clusters   = {0: (27.0, 39.0), 1: (72.0, 39.0)}
cell_pitch = 1.5

# Signal inputs of every spare master, so the case does not depend on the
# checker's own LEF reader
INPUTS = {
    "INVx2_ASAP7_75t_R": "A", "INVx4_ASAP7_75t_R": "A", "BUFx2_ASAP7_75t_R": "A",
    "BUFx4_ASAP7_75t_R": "A", "NAND2x1_ASAP7_75t_R": "A B", "NOR2x1_ASAP7_75t_R": "A B",
    "AND2x2_ASAP7_75t_R": "A B", "OR2x2_ASAP7_75t_R": "A B", "AOI21x1_ASAP7_75t_R": "A1 A2 B",
    "OAI21x1_ASAP7_75t_R": "A1 A2 B", "AO22x1_ASAP7_75t_R": "A1 A2 B1 B2",
    "AOI22x1_ASAP7_75t_R": "A1 A2 B1 B2", "XOR2x2_ASAP7_75t_R": "A B", "SDFHx1_ASAP7_75t_L": "D SI SE",
}


def read_plan():
    rows = []
    with open(plan_path) as text:
        for line in text:
            if line.strip() and not line.startswith("#"):
                kind, master, count, role = line.rstrip("\n").split("\t")
                rows.append((kind, master, int(count), role))
    return rows


def snap(y):
    return round(y / row_height) * row_height


# ----------------------------------------------------------------------------
# Good layout
# ----------------------------------------------------------------------------
# Components are (name, master, x, y, status) and nets map a name to a list
# of (owner, pin). Net order is kept, so the DEF is the same on every run.
def good_layout():
    components = [macro + ("FIXED",)]
    nets = {"clk": [("PIN", "clk")]}

    # clock tree of one root and two leaves
    for leaf, x in ((0, 25.0), (1, 75.0)):
        buffer = "u_clock/leaf_buf_%d" % leaf
        components.append((buffer, "BUFx4_ASAP7_75t_R", x, snap(47.0), "PLACED"))
        nets["clk"].append((buffer, "A"))
        nets["clknet_leaf_%d" % leaf] = [(buffer, "Y")]

    # logic above the macro row, an inverter feeding each flop, with the
    # clusters' rows left free
    number = 0
    for y in map(snap, (33.0, 35.0, 37.0, 41.0, 43.0, 45.0)):
        for column in range(15):
            x = 5.0 + 6.0 * column
            inverter = "u_core/g_lane\\[%d\\].u_inv" % number
            flop = "u_core/count_reg\\[%d\\]" % number
            components.append((inverter, "INVx2_ASAP7_75t_R", x, y, "PLACED"))
            components.append((flop, "SDFHx1_ASAP7_75t_L", x + 1.0, y, "PLACED"))
            nets["u_core/count_next\\[%d\\]" % number] = [(inverter, "Y"), (flop, "D")]
            nets["clknet_leaf_%d" % (0 if x < 50.0 else 1)].append((flop, "CLK"))
            number += 1

    # macro row cell, fillers and taps, all outside the reach measurement
    components.append(("u_io/hold_buf", "BUFx2_ASAP7_75t_R", 80.0, snap(10.0), "PLACED"))
    components.append(("FILLER_0_1", "FILLER_ASAP7_75t_R", 98.0, snap(58.0), "PLACED"))
    components.append(("FILLER_0_2", "FILLERxp5_ASAP7_75t_R", 1.0, snap(58.0), "PLACED"))
    components.append(("TAP_0", "TAPCELL_ASAP7_75t_R", 0.5, snap(58.0), "PLACED"))
    components.append(("TAP_1", "TAPCELL_ASAP7_75t_R", 99.0, snap(0.5), "PLACED"))

    # spare clusters, three rows of nine around each centre
    for cluster, (x_centre, y_centre) in clusters.items():
        cells = [("spare_c%02d_%s_%d" % (cluster, kind, index), master, role)
                 for kind, master, count, role in read_plan() for index in range(count)]
        ties = [name for name, _, role in cells if role == "tie"]
        loads = [[] for _ in ties]
        for position, (name, master, role) in enumerate(cells):
            x = x_centre - 6.75 + cell_pitch * (position % 9)
            y = snap(y_centre) + row_height * (position // 9 - 1)
            components.append((name, master, x, y, "PLACED"))
            if role == "tie":
                continue
            for pin in INPUTS[master].split():
                loads[position % len(ties)].append((name, pin))
            if role == "flop":
                nets["clknet_leaf_%d" % cluster].append((name, "CLK"))
        for index, tie in enumerate(ties):
            nets["spare_c%02d_tie_%d" % (cluster, index)] = [(tie, "L")] + loads[index]

    # one open output on a net of its own
    nets["open_c00_inv_0"] = [("spare_c00_inv_0", "Y")]
    return components, nets


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def without_cell(layout, name):
    components, nets = layout
    components = [component for component in components if component[0] != name]
    nets = dict((net, [pin for pin in pins if pin[0] != name]) for net, pins in nets.items())
    return components, nets


def far_cell(layout):
    components, nets = layout
    return components + [("u_far/inv", "INVx2_ASAP7_75t_R", 96.0, snap(58.0), "PLACED")], nets


def floating_input(layout):
    components, nets = layout
    nets = dict((net, [pin for pin in pins if pin != ("spare_c00_nand2_1", "B")]) for net, pins in nets.items())
    return components, nets


def loaded_output(layout):
    components, nets = layout
    nets = dict(nets)
    nets["eco_fix"] = [("spare_c00_nand2_0", "Y"), ("u_eco/fix_inv", "A")]
    return components + [("u_eco/fix_inv", "INVx2_ASAP7_75t_R", 30.0, snap(45.0), "PLACED")], nets


def root_clock(layout):
    components, nets = layout
    nets = dict((net, [pin for pin in pins if pin != ("spare_c01_flop_0", "CLK")]) for net, pins in nets.items())
    nets["clk"] = nets["clk"] + [("spare_c01_flop_0", "CLK")]
    return components, nets


def gated_clock(layout):
    components, nets = layout
    nets = dict(nets)
    nets["clk"] = [pin for pin in nets["clk"] if pin != ("u_clock/leaf_buf_1", "A")] + [("u_clock/gate_1", "CLK")]
    nets["clk_gated_1"] = [("u_clock/gate_1", "GCLK"), ("u_clock/leaf_buf_1", "A")]
    nets["clock_enable_1"] = [("u_clock/enable_tie", "L"), ("u_clock/gate_1", "ENA"), ("u_clock/gate_1", "SE")]
    return components + [("u_clock/gate_1", "ICGx1_ASAP7_75t_R", 75.0, snap(49.0), "PLACED"),
                         ("u_clock/enable_tie", "TIELOx1_ASAP7_75t_R", 78.0, snap(49.0), "PLACED")], nets


def cluster_buffer(layout, feed):
    """Spare flop 0 of cluster 01 on a net of its own, driven by a buffer
    beside the cluster from net FEED."""
    components, nets = layout
    nets = dict((net, [pin for pin in pins if pin != ("spare_c01_flop_0", "CLK")]) for net, pins in nets.items())
    nets[feed] = nets[feed] + [("clkbuf_spare_c01", "A")]
    nets["clknet_spare_c01"] = [("clkbuf_spare_c01", "Y"), ("spare_c01_flop_0", "CLK")]
    return components + [("clkbuf_spare_c01", "BUFx4_ASAP7_75t_SL", 70.0, snap(49.0), "PLACED")], nets


def stray_names(layout):
    components, nets = layout
    return components + [("spare_c02_inv_0", "INVx2_ASAP7_75t_R", 50.0, snap(39.0), "PLACED"),
                         ("spare_hold_buf", "BUFx2_ASAP7_75t_R", 52.0, snap(39.0), "PLACED")], nets


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def write_def(path, layout, sections=("COMPONENTS", "NETS")):
    components, nets = layout
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN secchiara_dmc ;",
             "UNITS DISTANCE MICRONS %d ;" % units,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die[0] * units, die[1] * units)]
    if "COMPONENTS" in sections:
        lines.append("COMPONENTS %d ;" % len(components))
        for name, master, x, y, status in components:
            orient = "FN" if status == "FIXED" else ("N" if round(y / row_height) % 2 else "FS")
            lines.append("    - %s %s + SOURCE DIST + %s ( %d %d ) %s ;"
                         % (name, master, status, round(x * units), round(y * units), orient))
        lines.append("END COMPONENTS")
    lines.append("PINS 1 ;")
    lines.append("    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;")
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(nets))
    for name, pins in nets.items():
        connections = " ".join("( %s %s )" % pin for pin in pins)
        if len(pins) > 1:
            lines.append("    - %s %s + USE SIGNAL" % (name, connections))
            lines.append("      + ROUTED M2 ( 1000 2000 ) ( * 3000 )")
            lines.append("      NEW M3 ( 1000 3000 ) VIA23 ;")
        else:
            lines.append("    - %s %s + USE SIGNAL ;" % (name, connections))
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


os.makedirs(out_folder, exist_ok=True)
good = good_layout()
write_def(os.path.join(out_folder, "good.def"), good)
write_def(os.path.join(out_folder, "missing_cell.def"), without_cell(good, "spare_c01_nand2_2"))
write_def(os.path.join(out_folder, "far_cell.def"), far_cell(good))
write_def(os.path.join(out_folder, "floating_input.def"), floating_input(good))
write_def(os.path.join(out_folder, "loaded_output.def"), loaded_output(good))
write_def(os.path.join(out_folder, "root_clock.def"), root_clock(good))
write_def(os.path.join(out_folder, "stray_names.def"), stray_names(good))
write_def(os.path.join(out_folder, "gated_clock.def"), gated_clock(good))
write_def(os.path.join(out_folder, "tree_buffer.def"), cluster_buffer(good, "clk"))
write_def(os.path.join(out_folder, "leaf_buffer.def"), cluster_buffer(good, "clknet_leaf_1"))
write_def(os.path.join(out_folder, "data_buffer.def"), cluster_buffer(good, "u_core/count_next\\[0\\]"))
write_def(os.path.join(out_folder, "no_components.def"), good, sections=("NETS",))

with open(plan_path) as text:
    plan = text.read()
with open(os.path.join(out_folder, "unknown_master.tsv"), "w") as out:
    out.write(plan.replace("NAND2x1_ASAP7_75t_R", "NAND2x7_ASAP7_75t_R"))
