# ============================================================================
# input_registers.py  First registers of every north input
# ============================================================================

import argparse
import collections
import gzip
import os
import re
import sys


from pin_loads import Unread, read_interfaces


# ----------------------------------------------------------------------------
# Cell kinds from the kit's Liberty
# ----------------------------------------------------------------------------
# Only cell, pin, bus, ff, latch and statetable groups and the direction
# and function attributes are read. Tables are dropped first, because they
# hold nearly all of the text.
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            source = text.read()
        source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
        source = re.sub(r"\b(values|index_\d)\s*\([^)]*\)", " ", source.replace("\\\n", " "))
        stack = []
        cell = pin = None
        words = LIBERTY_TOKEN.findall(source)
        for index, word in enumerate(words):
            if word == "{":
                kind = name = None
                if words[index - 1] == ")":
                    opening = index - 2
                    while words[opening] != "(":
                        opening -= 1
                    kind, name = words[opening - 1], words[opening + 1].strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "register": False})
                elif kind in ("pin", "bus") and cell is not None and len(stack) in (3, 4):
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["register"] = True
            elif word == "}":
                if not stack:
                    raise Unread("%s: unmatched }" % path)
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None
            elif word in ("direction", "function") and pin is not None and words[index + 1] == ":":
                if stack[-1] in ("pin", "bus"):
                    pin[word] = words[index + 2].strip('"').replace(" ", "")
        if stack:
            raise Unread("%s: %d groups left open" % (path, len(stack)))
    return {name: classify(cell) for name, cell in cells.items()}


def classify(cell):
    pins = {name.split("[")[0]: pin["direction"] for name, pin in cell["pins"].items()}
    inputs = [name for name, direction in pins.items() if direction == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["register"]:
        kind = "register"
    elif outputs and any(pin["function"] is None for pin in outputs):
        kind = "macro"
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"] == inputs[0]:
        kind = "buffer"
    elif len(inputs) == 1 and len(outputs) == 1 and \
            outputs[0]["function"] in ("!%s" % inputs[0], "(!%s)" % inputs[0], "%s'" % inputs[0]):
        kind = "inverter"
    else:
        kind = "logic"
    return kind, pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[\w$]+|\S")
DECLARATIONS = ("input", "output", "inout", "wire")


def bit_nets(words, start):
    if words[start] == "{":
        nets, index = [], start + 1
        while words[index] != "}":
            part, index = bit_nets(words, index)
            nets += part
            index += words[index] == ","
        return nets, index + 1
    name = words[start].lstrip("\\")
    if words[start + 1] == "[" and words[start + 3] == "]":
        return ["%s[%s]" % (name, words[start + 2])], start + 4
    if words[start + 1] == "[":
        raise Unread("part select %s[...] is not read" % name)
    return [name], start + 1


def read_netlist(path, cells):
    with open(path) as text:
        words = VERILOG_TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S))
    ports = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    index = words.index(";", words.index("module")) + 1
    while words[index] != "endmodule":
        word = words[index]
        end = words.index(";", index)
        if word in DECLARATIONS:
            names = [w.lstrip("\\") for w in words[index + 1:end] if w not in ",[]:" and not w.isdigit()]
            if word != "wire":
                width = words[index + 2:index + 5] if words[index + 1] == "[" else None
                for name in names:
                    bits = range(int(width[0]), int(width[2]) - 1, -1) if width else [None]
                    for bit in bits:
                        ports[name if bit is None else "%s[%d]" % (name, bit)] = word
            index = end + 1
            continue
        if word == "assign":
            raise Unread("assign statements are not read (%s)" % " ".join(words[index:end]))
        instance, index = words[index + 1].lstrip("\\"), index + 3
        kind, pins = cells.get(word, ("unknown", {}))
        while words[index] != ")":
            pin = words[index + 1]
            if words[index + 3] == ")":
                nets, index = [], index + 4
            else:
                nets, index = bit_nets(words, index + 3)
                index += 1
            if kind != "unknown" and pin not in pins:
                raise Unread("cell %s of %s has no pin %s" % (word, instance, pin))
            direction = pins.get(pin, "unknown")
            for net in nets:
                if direction == "output":
                    outputs[instance].append(net)
                elif direction != "inout" and not re.match(r"\d+'", net):
                    loads[net].append((instance, word, kind, pin))
            index += words[index] == ","
        index += 2
    return ports, loads, outputs


# ----------------------------------------------------------------------------
# Pin and cell places from the DEF
# ----------------------------------------------------------------------------
def read_places(path, wanted):
    places = {}
    section, statement, scale = None, "", None
    with open(path) as text:
        for line in text:
            if line.startswith(("COMPONENTS ", "PINS ")):
                section = line.split()[0]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("END PINS"):
                break
            elif line.startswith("END "):
                section = None
            elif section:
                if scale is None:
                    raise Unread("%s gives no UNITS DISTANCE MICRONS" % path)
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                name = re.sub(r"\\(.)", r"\1", statement.split()[1])
                point = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if name in wanted and point:
                    places[name] = (int(point.group(1)) / scale, int(point.group(2)) / scale)
                statement = ""
    return places


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def trace(port, loads, outputs, ports):
    registers, macros, met, seen = set(), set(), set(), set()
    nets = [port]
    while nets:
        net = nets.pop()
        if net != port and ports.get(net) == "output":
            met.add(("output " + net, "port"))
        for instance, cell, kind, pin in loads.get(net, []):
            if kind == "unknown":
                raise Unread("%s reaches %s of unknown cell %s" % (port, instance, cell))
            if kind == "register":
                registers.add(instance)
            elif kind == "macro":
                macros.add((instance, pin))
            elif instance not in seen:
                seen.add(instance)
                if kind != "buffer":
                    met.add((cell, kind))
                nets += outputs[instance]
    return registers, macros, met


def grouped(names):
    runs = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if runs and bit is not None and runs[-1][0] == base and runs[-1][2] == bit - 1:
            runs[-1][2] = bit
        else:
            runs.append([base, bit, bit])
    return ", ".join(base if first is None else "%s[%d]" % (base, first) if first == last
                     else "%s[%d:%d]" % (base, last, first) for base, first, last in runs)


def trace_ports(interfaces, ports, loads, outputs, unread):
    rows = []
    for interface, names in interfaces:
        for name in names:
            bits = sorted((bit for bit in ports if bit == name or bit.startswith(name + "[")),
                          key=lambda bit: int(bit[len(name) + 1:-1] or 0))
            if not bits:
                raise Unread("the netlist lacks port %s of %s" % (name, interface))
            for bit in (bit for bit in bits if ports[bit] == "input"):
                if name in unread:
                    if loads.get(bit):
                        raise Unread("%s is listed as unread but has loads" % bit)
                    rows.append([bit, interface, set(), set(), "unread", set(), []])
                    continue
                if not loads.get(bit):
                    raise Unread("port net %s has no loads" % bit)
                registers, macros, met = trace(bit, loads, outputs, ports)
                if not registers and not macros:
                    raise Unread("%s reaches no register or macro" % bit)
                kinds = {kind for _, kind in met}
                path_kind = "buffers" if not kinds else "inverters" if kinds == {"inverter"} else "logic"
                rows.append([bit, interface, registers, macros, path_kind,
                             {cell for cell, _ in met}, loads[bit]])
    return rows


def write_table(path, rows, places):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as table:
        table.write("\t".join(("port", "interface", "first_registers", "macro_inputs", "path_kind",
                               "cells_met", "first_cell", "first_cell_type",
                               "first_cell_distance_um", "port_net_loads")) + "\n")
        for port, interface, registers, macros, path_kind, met, port_loads in rows:
            first, first_type, distance = "-", "-", "-"
            if port_loads:
                if port not in places or any(load[0] not in places for load in port_loads):
                    raise Unread("the DEF does not place %s or its loads" % port)
                pin_x, pin_y = places[port]
                spans = sorted((abs(places[load[0]][0] - pin_x) + abs(places[load[0]][1] - pin_y),
                                load[0], load[1]) for load in port_loads)
                distance, first, first_type = "%.2f" % spans[0][0], spans[0][1], spans[0][2]
            table.write("\t".join((port, interface, str(len(registers)), str(len(macros)), path_kind,
                                   ",".join(sorted(met)) or "-", first, first_type, distance,
                                   str(len(port_loads)))) + "\n")


def print_summary(interfaces, rows):
    print("North inputs to their first registers (flops, clock gates) and macro inputs\n"
          "buffers: every cell between pin and register is a non-inverting buffer\n"
          "inverters: buffers and at least one inverter, which is not counted as a buffer\n"
          "logic: any other cell on the way\n"
          "distance: Manhattan, from the pin to the placement point of the nearest load")
    print("%-20s %6s %8s %9s %6s %7s" % ("interface", "inputs", "buffers", "inverters",
                                          "logic", "unread"))
    for interface, _ in interfaces:
        kinds = collections.Counter(row[4] for row in rows if row[1] == interface)
        print("%-20s %6d %8d %9d %6d %7d" % (interface, sum(kinds.values()), kinds["buffers"],
                                             kinds["inverters"], kinds["logic"], kinds["unread"]))
    for path_kind in ("inverters", "logic"):
        for interface, _ in interfaces:
            names = [row[0] for row in rows if row[1] == interface and row[4] == path_kind]
            if names:
                print("%s through %s: %s" % (interface, path_kind, grouped(names)))


def main():
    parser = argparse.ArgumentParser(description="First registers of every north input")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--unread", nargs="*", default=[], help="inputs that no logic reads")
    parser.add_argument("--out", required=True, help="TSV written here")
    arguments = parser.parse_args()

    try:
        interfaces = read_interfaces(arguments.settings)
        ports, loads, outputs = read_netlist(arguments.netlist, read_cells(arguments.liberty))
        rows = trace_ports(interfaces, ports, loads, outputs, arguments.unread)
        wanted = {load[0] for row in rows for load in row[6]} | {row[0] for row in rows}
        write_table(arguments.out, rows, read_places(arguments.def_path, wanted))
    except (Unread, OSError, ValueError, IndexError) as error:
        print("FAIL: %s" % error)
        return 1
    print_summary(interfaces, rows)
    print("TSV written to %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
