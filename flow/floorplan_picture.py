# ============================================================================
# floorplan_picture.py  Routed floorplan drawn by unit and bank
# ============================================================================

import re
import sys
from collections import Counter, defaultdict

import pya

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
# Instance prefix of each unit. Named cells outside these are drawn as the rest.
units = [
    ("read intake and lookup", 0xE69F00, ("u_ar_intake.", "u_read_lookup.")),
    ("class queues",           0xD55E00, ("g_queue[",)),
    ("tag array",              0x0072B2, ("u_tag_array.",)),
    ("write intake",           0x56B4E9, ("u_write_intake.",)),
    ("drain engine",           0x009E73, ("u_drain_engine.",)),
    ("return path",            0xCC79A7, ("u_return_path.",)),
    ("register file",          0x6A3D9A, ("u_regfile.",)),
]
rest        = len(units)
rest_label  = "rest: command port, class arbiter, clock, reset, hold buffers"
rest_colour = 0xB4B4B4
unit_labels = [entry[0] for entry in units] + ["rest"]

bank_fills   = [0xEDE6D6, 0xC8B68F]
bank_pattern = re.compile(r"^g_bank\[(\d+)\]")

north_groups = [
    ("AR",  "s_axi_ar"), ("AW",  "s_axi_aw"), ("W",  "s_axi_w"), ("R",  "s_axi_r"),
    ("B",   "s_axi_b"),  ("CMD", "be_cmd_"),  ("WD", "be_wd_"),  ("RD", "be_rd_"),
]
west_groups = [
    ("CLK", ("core_clk", "csr_clk", "scan_clk")),
    ("RST", ("core_rst_n", "csr_rst_n")),
    ("SCAN", ("scan_mode", "scan_en", "scan_in", "scan_out")),
    ("CSR", ("s_axil_",)),
]
supply_colours = {"VDD": 0xD03030, "VSS": 0x3050D0}

scale         = 4.0
margin_west   = 64
margin_north  = 38
margin_east   = 16
legend_height = 66

failures = []

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
sizes   = {}
outputs = defaultdict(set)
for path in lefs.split():
    macro_name = None
    pin_name   = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro_name = words[1]
            elif words[0] == "SIZE" and macro_name:
                sizes[macro_name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro_name:
                pin_name = words[1]
            elif words[0] == "DIRECTION" and pin_name and words[1] == "OUTPUT":
                outputs[macro_name].add(pin_name)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                macro_name = None
                pin_name   = None
print("picture: {0} cell views from {1} LEF files".format(len(sizes), len(lefs.split())))

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
design_name = None
dbu         = None
die         = None
rows        = []
cells       = {}
ports       = {}
straps      = []
nets        = []
section     = None
sections    = set()
port_name   = None
port_rects  = []
net_words   = None

def plain(name):
    return name.replace("\\", "")

with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            sections.add(words[1])
            section = None
            continue

        if section is None:
            if words[0] == "DESIGN":
                design_name = words[1]
            elif words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[2]), float(words[3]), float(words[6]), float(words[7])]
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]

        elif section == "COMPONENTS":
            if words[0] == "-":
                master = words[2]
                if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    continue
                if master not in sizes:
                    failures.append("component {0} has no LEF view {1}".format(words[1], master))
                    continue
                place = words.index("(")
                cells[plain(words[1])] = [master, float(words[place + 1]), float(words[place + 2]),
                                          words[place + 4]]

        elif section == "PINS":
            if words[0] == "-":
                port_name  = words[1]
                port_rects = []
            elif words[0] == "+" and words[1] == "LAYER":
                port_rects.append((words[2], [float(words[4]), float(words[5]), float(words[8]), float(words[9])]))
            if "FIXED" in words or "PLACED" in words:
                place = words.index("(")
                x, y = float(words[place + 1]), float(words[place + 2])
                if port_name in supply_colours:
                    for layer, box in port_rects:
                        if layer == "M8":
                            straps.append((port_name, [x + box[0], y + box[1], x + box[2], y + box[3]]))
                else:
                    ports[plain(port_name)] = (x, y)

        elif section == "NETS":
            # Connections run from the net's name to its first "+"
            if words[0] == "-":
                net_words = words[2:]
            elif net_words is not None:
                net_words.extend(words)
            else:
                continue
            if "+" in net_words or net_words[-1] == ";":
                end = net_words.index("+") if "+" in net_words else len(net_words) - 1
                nets.append(net_words[:end])
                net_words = None

for name in ("COMPONENTS", "PINS", "NETS"):
    if name not in sections:
        failures.append("the DEF has no complete {0} section".format(name))
if design_name is None or dbu is None or die is None or not rows:
    failures.append("the DEF gives no design name, units, die area or rows")
if failures:
    for failure in failures[:10]:
        print("picture: ERROR " + failure)
    sys.exit(1)
print("picture: {0} cells, {1} signal ports, {2} M8 straps, {3} nets".format(
    len(cells), len(ports), len(straps), len(nets)))

# ----------------------------------------------------------------------------
# Cells added since a start layout
# ----------------------------------------------------------------------------
# With start_def set (an ECO on a routed layout), every cell that this DEF
# holds and the start DEF does not is ringed. Fillers, taps and decaps are
# left out on both sides, as above.
start_names = None
if globals().get("start_def"):
    start_names = set()
    in_components = False
    with open(start_def) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components and words[0] == "-" and not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
                start_names.add(plain(words[1]))
    if not start_names:
        failures.append("the start DEF {0} holds no cells".format(start_def))
        for failure in failures:
            print("picture: ERROR " + failure)
        sys.exit(1)
    added   = sorted(name for name in cells if name not in start_names)
    removed = sorted(name for name in start_names if name not in cells)
    print("picture: {0} cells added and {1} removed since the start layout".format(len(added), len(removed)))

# ----------------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------------
def named_unit(name):
    for index, entry in enumerate(units):
        if name.startswith(entry[2]):
            return index
    return rest

macros = []
unit   = {}
free   = []
for name, (master, x, y, orient) in cells.items():
    if master == macro:
        match = bank_pattern.match(name)
        if not match:
            failures.append("macro {0} names no bank".format(name))
            continue
        macros.append((int(match.group(1)), x, y, master))
    elif re.match(r"^(clkbuf|scan_out_buffer)", name):
        unit[name] = rest
    elif "." in name:
        unit[name] = named_unit(name)
    else:
        free.append(name)
print("picture: {0} macros, {1} named cells, {2} gates and buffers".format(
    len(macros), len(unit), len(free)))

# ----------------------------------------------------------------------------
# Units by connectivity
# ----------------------------------------------------------------------------
# Gates and buffers lost their hierarchy in the flat netlist. Each takes the
# most common unit among the cells its output drives, one logic level per
# pass outward from the named registers, so the nearest registers decide.
# Clock, scan enable and macro pins give no vote, because their fanout spans
# units. What reaches no register within eight levels takes the most common
# unit of its drivers instead.
no_vote    = {"CLK", "SE"}
port_cells = defaultdict(list)
sinks      = defaultdict(list)
drivers    = defaultdict(list)
for connections in nets:
    driver = None
    loads  = []
    pins   = [plain(connections[at + 2]) for at in range(0, len(connections) - 3, 4)
              if connections[at + 1] == "PIN"]
    for at in range(0, len(connections) - 3, 4):
        if connections[at] != "(":
            continue
        instance, pin = plain(connections[at + 1]), connections[at + 2]
        if instance == "PIN" or instance not in cells:
            continue
        for port in pins:
            port_cells[port].append(instance)
        master = cells[instance][0]
        if pin in outputs[master]:
            driver = instance
        elif pin not in no_vote and master != macro:
            loads.append(instance)
    if driver is not None:
        for load in loads:
            sinks[driver].append(load)
            drivers[load].append(driver)

def vote(neighbours):
    counts = Counter(unit[cell] for cell in neighbours if cell in unit)
    if not counts:
        return None
    return max(counts.items(), key=lambda item: (item[1], -item[0]))[0]

for links in (sinks, drivers):
    for level in range(8):
        found = {}
        for name in free:
            if name not in unit:
                choice = vote(links[name])
                if choice is not None:
                    found[name] = choice
        if not found:
            break
        unit.update(found)
        print("picture: {0} cells placed in a unit by {1}, level {2}".format(
            len(found), "loads" if links is sinks else "drivers", level + 1))

unplaced = [name for name in free if name not in unit]
for name in unplaced:
    unit[name] = rest
print("picture: {0} cells reach no unit and are drawn as the rest".format(len(unplaced)))

# Each pin group is drawn in the colour of the unit that most of its cells
# belong to. Hold buffers are drawn as the rest after they have voted.
def port_unit(prefixes):
    counts = Counter(unit[cell] for port, names in port_cells.items() if port.startswith(prefixes)
                     for cell in names)
    return counts.most_common(1)[0][0] if counts else rest

north_units = [port_unit((prefix,)) for label, prefix in north_groups]
west_units  = [port_unit(prefixes) for label, prefixes in west_groups]

for name in free:
    if re.match(r"^hold\d+$", name):
        unit[name] = rest

census = Counter(unit.values())
for index, label in enumerate(unit_labels):
    print("picture: {0:6d} cells  {1}".format(census[index], label))

# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------
die_width  = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu
width  = int(margin_west + die_width * scale + margin_east)
height = int(margin_north + die_height * scale + legend_height)

def to_x(value):
    return margin_west + (value / dbu - die[0] / dbu) * scale

def to_y(value):
    return margin_north + (die[3] / dbu - value / dbu) * scale

def box_rect(x0, y0, x1, y1):
    return pya.QRectF(to_x(x0), to_y(y1), (x1 - x0) / dbu * scale, (y1 - y0) / dbu * scale)

def colour(value, alpha=255):
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255, alpha)

def pen(value, width, style=pya.Qt.SolidLine):
    result = pya.QPen(pya.QBrush(colour(value)), width)
    result.setStyle(style)
    return result

def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(0xFFFFFF)
painter = pya.QPainter(image)
painter.setPen(pya.QPen(pya.Qt.NoPen))

# Core rows
core_x0 = min(row[0] for row in rows)
core_y0 = min(row[1] for row in rows)
core_x1 = max(row[0] + row[2] * row[3] for row in rows)
row_ys  = sorted({row[1] for row in rows})
core_y1 = row_ys[-1] + min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
painter.fillRect(box_rect(core_x0, core_y0, core_x1, core_y1), colour(0xF7F7F4))

# Standard cells
brushes = [colour(entry[1]) for entry in units] + [colour(rest_colour)]
for name, index in sorted(unit.items(), key=lambda item: item[1] == rest, reverse=True):
    master, x, y, orient = cells[name]
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    painter.fillRect(box_rect(x, y, x + cell_width * dbu, y + cell_height * dbu), brushes[index])

# Macros by bank
painter.setFont(font(11, True))
for bank, x, y, master in macros:
    macro_width, macro_height = sizes[master]
    area = box_rect(x, y, x + macro_width * dbu, y + macro_height * dbu)
    painter.setPen(pen(0x5A4A30, 1))
    painter.setBrush(pya.QBrush(colour(bank_fills[bank % 2])))
    painter.drawRect(area)
    painter.save()
    painter.translate(area.center())
    painter.rotate(-90)
    painter.setPen(pen(0x3A2E1C, 1))
    across, along = macro_width * scale, macro_height * scale
    painter.drawText(pya.QRectF(-along / 2, -across / 2, along, across),
                     int(pya.Qt.AlignCenter), "bank {0}".format(bank))
    painter.restore()

# M8 supply straps, drawn light so the cells show through
for net, box in straps:
    painter.fillRect(box_rect(*box), colour(supply_colours[net], 60))

# Die and core outlines
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen(0x202020, 2))
painter.drawRect(box_rect(die[0], die[1], die[2], die[3]))
painter.setPen(pen(0x606060, 1, pya.Qt.DashLine))
painter.drawRect(box_rect(core_x0, core_y0, core_x1, core_y1))

# Cells added since the start layout, ringed over everything else
added_pen = 0x000000
if start_names is not None:
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(added_pen, 2))
    for name in added:
        master, x, y, orient = cells[name]
        cell_width, cell_height = sizes[master]
        centre = box_rect(x, y, x + cell_width * dbu, y + cell_height * dbu).center()
        painter.drawEllipse(centre, 7, 7)

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
def group_span(prefixes, axis):
    places = [position[axis] for name, position in ports.items() if name.startswith(prefixes)]
    if not places:
        failures.append("no port starts with {0}".format(" or ".join(prefixes)))
        return None
    return min(places), max(places), len(places)

painter.setFont(font(12, True))
for index, (label, prefix) in enumerate(north_groups):
    span = group_span((prefix,), 0)
    if span is None:
        continue
    low, high, count = span
    left, right = to_x(low) - 1, to_x(high) + 1
    painter.fillRect(pya.QRectF(left, margin_north - 9, right - left, 7), brushes[north_units[index]])
    painter.setPen(pen(0x202020, 1))
    painter.drawText(pya.QRectF(left - 20, 2, right - left + 40, margin_north - 13),
                     (pya.Qt.AlignHCenter | pya.Qt.AlignBottom).to_i(), label)
    print("picture: north {0:4s} {1:4d} pins, {2:.1f} to {3:.1f} um, {4}".format(
        label, count, low / dbu, high / dbu, unit_labels[north_units[index]]))

# West labels are pushed apart where their groups lie closer than a line.
painter.setFont(font(11, True))
label_y = height
for index, (label, prefixes) in enumerate(west_groups):
    span = group_span(prefixes, 1)
    if span is None:
        continue
    low, high, count = span
    top, bottom = to_y(high) - 1, to_y(low) + 1
    painter.fillRect(pya.QRectF(margin_west - 9, top, 7, bottom - top), brushes[west_units[index]])
    label_y = min((top + bottom) / 2, label_y - 13)
    painter.setPen(pen(0x202020, 1))
    painter.drawText(pya.QRectF(0, label_y - 8, margin_west - 13, 16),
                     (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i(), label)
    print("picture: west  {0:4s} {1:4d} pins, {2:.1f} to {3:.1f} um, {4}".format(
        label, count, low / dbu, high / dbu, unit_labels[west_units[index]]))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
entries = [(label, colour(value)) for label, value, prefixes in units]
entries.append((rest_label, colour(rest_colour)))
entries.append(("macros by bank, 0 to 3 west to east", colour(bank_fills[1])))
entries.append(("M8 VDD", colour(supply_colours["VDD"], 60)))
entries.append(("M8 VSS", colour(supply_colours["VSS"], 60)))
entries.append(("pin bars in the colour of the unit they reach", None))
if start_names is not None:
    entries.append(("ringed: {0} cells added since the start layout".format(len(added)), None))

legend_font = font(12)
painter.setFont(legend_font)
metrics = pya.QFontMetrics(legend_font)
line_y  = margin_north + die_height * scale + 12
x       = margin_west
for label, brush in entries:
    advance = 18 + metrics.horizontalAdvance(label) + 18
    if x + advance > width - margin_east:
        x = margin_west
        line_y += 22
    if brush is not None:
        painter.fillRect(pya.QRectF(x, line_y + 2, 13, 13), brush)
    painter.setPen(pen(0x202020, 1))
    painter.drawText(pya.QPointF(x + 18, line_y + 13), label)
    x += advance

caption = "{0}, die {1:.3f} x {2:.3f} um".format(design_name, die_width, die_height)
painter.drawText(pya.QPointF(width - margin_east - metrics.horizontalAdvance(caption), line_y + 13), caption)
painter.end()

if failures:
    for failure in failures[:10]:
        print("picture: ERROR " + failure)
    sys.exit(1)

if not image.save(picture, "PNG"):
    print("picture: ERROR cannot write " + picture)
    sys.exit(1)
print("picture: wrote {0}, {1} x {2} px".format(picture, width, height))
