# ============================================================================
# pin_loads.py  Largest pin capacitance of every north input
# ============================================================================

import argparse
import gzip
import os
import re
import sys


class Unread(Exception):
    pass


LOAD_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance")
RANGE_ATTRIBUTES = ("rise_capacitance_range", "fall_capacitance_range")
UNIT_FACTORS = {"ff": 1.0, "pf": 1.0e3, "nf": 1.0e6}


# ----------------------------------------------------------------------------
# Interface list
# ----------------------------------------------------------------------------
def read_interfaces(settings_path):
    with open(settings_path) as text:
        settings = text.read()
    match = re.search(r"^set\s+north_interfaces\s+\{(.*?)^\}", settings, re.S | re.M)
    if not match:
        raise Unread("%s sets no north_interfaces" % settings_path)
    body = re.sub(r"#[^\n]*", "", match.group(1))
    pairs = re.findall(r"(\w+)\s*\{([^{}]*)\}", body)
    if not pairs or re.sub(r"(\w+)\s*\{[^{}]*\}", "", body).strip():
        raise Unread("north_interfaces in %s is not a list of name {ports}" % settings_path)
    interfaces = []
    for name, ports in pairs:
        if not ports.split():
            raise Unread("interface %s lists no ports" % name)
        interfaces.append((name, ports.split()))
    return interfaces


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/|//[^\n]*|\\\n", " ", source, flags=re.S)
    return [token.strip('"') if token[0] == '"' else token
            for token in TOKEN.findall(source)]


# A group is [kind, names, attributes, groups]. An attribute given twice
# keeps the values of both statements, so that the largest is taken.
def parse(path):
    words = tokens(path)
    root = ["file", [], {}, []]
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            if len(stack) == 1:
                raise Unread("%s: unmatched } at token %d" % (path, index))
            stack.pop()
            index += 1
            continue
        follow = words[index + 1] if index + 1 < len(words) else ""
        if follow == ":":
            end = words.index(";", index) if ";" in words[index:index + 8] else -1
            if end < 0:
                raise Unread("%s: attribute %s has no ;" % (path, word))
            stack[-1][2].setdefault(word, []).extend(words[index + 2:end])
            index = end + 1
        elif follow == "(":
            close = words.index(")", index)
            names = [w for w in words[index + 2:close] if w != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = [word, names, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(word, []).extend(names)
                index = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            raise Unread("%s: cannot read %r at token %d" % (path, word, index))
    if len(stack) != 1:
        raise Unread("%s: %d groups left open" % (path, len(stack) - 1))
    return root


def groups(group, kind):
    return [child for child in group[3] if child[0] == kind]


def load_unit(library, path):
    unit = library[2].get("capacitive_load_unit")
    if not unit or len(unit) != 2 or unit[1].lower() not in UNIT_FACTORS:
        raise Unread("%s: capacitive_load_unit missing or unknown: %s" % (path, unit))
    return float(unit[0]) * UNIT_FACTORS[unit[1].lower()]


def largest_load(group, factor, where):
    values = []
    for name in LOAD_ATTRIBUTES + RANGE_ATTRIBUTES:
        for value in group[2].get(name, []):
            try:
                values.append(float(value) * factor)
            except ValueError:
                raise Unread("%s: %s of %s is %r" % (where, name, group[1], value))
    return max(values) if values else None


def bit_names(pin_name, bus_name=None):
    if bus_name is not None and pin_name.isdigit():
        return ["%s[%s]" % (bus_name, pin_name)]
    match = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", pin_name)
    if not match:
        return [pin_name]
    first, last = int(match.group(2)), int(match.group(3) or match.group(2))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (match.group(1), bit) for bit in range(first, last + step, step)]


def attribute(group, name, default=None):
    return (group[2].get(name) or [default])[0]


# Bus bits come from the bus type, and a bit takes the largest of its own
# and its bus's values.
def read_bus(bus, types, factor, path):
    name = bus[1][0]
    if attribute(bus, "bus_type") not in types:
        raise Unread("%s: bus %s has no known bus_type" % (path, name))
    first, last = types[attribute(bus, "bus_type")]
    step = 1 if last >= first else -1
    direction = attribute(bus, "direction")
    bits = {"%s[%d]" % (name, index): largest_load(bus, factor, path)
            for index in range(first, last + step, step)}
    for pin in bus[3]:
        if pin[0] in ("timing", "internal_power"):
            continue
        if pin[0] != "pin" or attribute(pin, "direction", direction) != direction:
            raise Unread("%s: %s group %s in bus %s is not read" % (path, pin[0], pin[1], name))
        for bit in (bit for pin_name in pin[1] for bit in bit_names(pin_name, name)):
            if bit not in bits:
                raise Unread("%s: %s lies outside the type of bus %s" % (path, bit, name))
            loads = [load for load in (largest_load(pin, factor, path), bits[bit]) if load is not None]
            bits[bit] = max(loads) if loads else None
    return {bit: (direction, load) for bit, load in bits.items()}


def read_model(path):
    libraries = groups(parse(path), "library")
    if len(libraries) != 1:
        raise Unread("%s: expected one library group, found %d" % (path, len(libraries)))
    library = libraries[0]
    factor = load_unit(library, path)
    cells = groups(library, "cell")
    if len(cells) != 1:
        raise Unread("%s: expected one cell, found %d" % (path, len(cells)))
    types = {}
    for bus_type in groups(library, "type"):
        try:
            types[bus_type[1][0]] = (int(attribute(bus_type, "bit_from")),
                                     int(attribute(bus_type, "bit_to")))
        except (IndexError, TypeError, ValueError):
            raise Unread("%s: type %s has no bit_from and bit_to" % (path, bus_type[1]))

    ports = {}
    for group in cells[0][3]:
        if group[0] in ("pg_pin", "leakage_power"):
            continue
        if group[0] not in ("pin", "bus") or not group[1]:
            raise Unread("%s: %s group %s in the cell is not read" % (path, group[0], group[1]))
        if group[0] == "pin":
            load = largest_load(group, factor, path)
            bits = {bit: (attribute(group, "direction"), load)
                    for name in group[1] for bit in bit_names(name)}
        else:
            bits = read_bus(group, types, factor, path)
        for bit, (direction, load) in bits.items():
            if direction is None or load is None:
                raise Unread("%s: pin group %s has no direction or capacitance" % (path, bit))
            if bit in ports:
                raise Unread("%s: pin %s is given twice" % (path, bit))
            ports[bit] = (direction, load)
    return ports


def port_bits(ports, name):
    if name in ports:
        return [name]
    return sorted((bit for bit in ports if bit.startswith(name + "[")),
                  key=lambda bit: int(bit[len(name) + 1:-1]))


# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Largest pin capacitance of north inputs")
    parser.add_argument("models", nargs="+", help="Liberty models of the block")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limit", type=float, default=5.0, help="limit in fF")
    arguments = parser.parse_args()

    try:
        interfaces = read_interfaces(arguments.settings)
        models = [(re.sub(r"\.lib(\.gz)?$", "", os.path.basename(path)), read_model(path))
                  for path in arguments.models]
        rows = []
        over = []
        for interface, names in interfaces:
            per_model = {}
            bit_loads = {}
            for name in names:
                directions = set()
                for label, ports in models:
                    bits = port_bits(ports, name)
                    if not bits:
                        raise Unread("%s lacks port %s of %s" % (label, name, interface))
                    directions |= {ports[bit][0] for bit in bits}
                    for bit in bits:
                        direction, load = ports[bit]
                        if direction == "input":
                            per_model[label] = max(per_model.get(label, 0.0), load)
                            bit_loads[bit] = max(bit_loads.get(bit, 0.0), load)
                if len(directions) != 1:
                    raise Unread("the models disagree on the direction of %s" % name)
            if not bit_loads:
                raise Unread("interface %s has no input in the models" % interface)
            worst = max(bit_loads, key=lambda bit: bit_loads[bit])
            rows.append((interface, len(bit_loads), [per_model[label] for label, _ in models],
                         bit_loads[worst], worst))
            over += [(interface, bit, load) for bit, load in bit_loads.items()
                     if load > arguments.limit]
    except (Unread, OSError) as error:
        print("FAIL: %s" % error)
        return 1

    labels = [label for label, _ in models]
    width = max(len(label) for label in labels + ["max fF"]) + 2
    print("Largest pin capacitance of north inputs in fF, limit %.2f fF" % arguments.limit)
    print("%-20s %6s" % ("interface", "inputs") + "".join("%*s" % (width, label) for label in labels)
          + "%*s  %s" % (width, "max fF", "port"))
    for interface, inputs, loads, worst_load, worst in rows:
        print("%-20s %6d" % (interface, inputs) + "".join("%*.3f" % (width, load) for load in loads)
              + "%*.3f  %s" % (width, worst_load, worst))
    if over:
        print()
        for interface, bit, load in sorted(over, key=lambda item: -item[2]):
            print("over limit  %-18s %-20s %8.3f fF" % (interface, bit, load))
        print("FAIL: %d north inputs above %.2f fF" % (len(over), arguments.limit))
        return 1
    print("PASS: every north input at most %.2f fF" % arguments.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
