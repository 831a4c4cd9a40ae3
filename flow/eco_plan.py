# ============================================================================
# eco_plan.py  Functional patch between the layout and a new netlist
# ============================================================================

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict, deque

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
pattern_bits = 4096
seed         = 20261221
name_prefix  = "eco_"

# A net that random words rarely move (an address decode, a tag compare) is
# never matched by its signature alone, because two different functions can
# both read as nearly constant. Its cone is copied instead.
least_toggles = 64

# Hold buffers and clock cells stay out of the candidates for a cone input,
# because their nets carry deliberate delay or a clock.
slow_drivers = re.compile(r"^(HB[0-9]|ICG|CKINV|TIE)")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            cell.sequential = re.search(r"\n\s*(ff|latch|statetable|memory)\s*\(", body) is not None
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace:index + 1]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").strip()
    if "'" in expression or re.search(r"\w\s+[\w(~]", expression):
        raise SystemExit("Liberty function %s is not in the form this script reads" % function)
    expression = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "NONE", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ALL", "NONE"})
    code = compile(expression, function, "eval")
    return names, code


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                bits = expand(name.strip(), width)
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        body = text[text.index(";") + 1:]
        statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
        for master, name, connections in statement.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                nets = split_nets(value)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, offset)] = net
            self.instances[clean(name)] = (master, pins)


def expand(name, width):
    if not width:
        return [name]
    high, low = map(int, width.strip("[]").split(":"))
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def split_nets(value):
    value = value.strip()
    if value.startswith("{"):
        parts = [part.strip() for part in value.strip("{}").split(",")]
    else:
        parts = [value]
    return [clean(part) if part else None for part in parts]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
def simulate(netlist, cells, sources, constants, source_bit):
    """Random words on every source, propagated through combinational cells,
    with the set of sources that each net depends on as a bit mask."""
    mask = (1 << pattern_bits) - 1
    value = {}
    support = {}
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise SystemExit("no Liberty view of %s (%s)" % (master, name))
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if base in cell.outputs or pin in cell.outputs:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for net in netlist.inputs:
        value[net] = sources(("port", net))
        support[net] = source_bit(("port", net))
    for net, bit in constants.items():
        value[net] = mask if bit else 0
    value["1'b0"] = 0
    value["1'b1"] = mask

    combinational = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.sequential or any(function is None for function in cell.outputs.values()):
            for pin, net in pins.items():
                if net is not None and drivers.get(net) == (name, pin):
                    value[net] = sources((name, pin))
                    support[net] = source_bit((name, pin))
        else:
            combinational.append(name)

    pending = {}
    ready = deque()
    for name in combinational:
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = [pins.get(pin) for pin in cell.inputs]
        pending[name] = sum(1 for net in inputs if net is not None and net not in value)
        if pending[name] == 0:
            ready.append(name)
    waiting = defaultdict(list)
    for name in pending:
        master, pins = netlist.instances[name]
        for pin in cells[master].inputs:
            net = pins.get(pin)
            if net is not None and net not in value:
                waiting[net].append(name)

    evaluated = 0
    while ready:
        name = ready.popleft()
        master, pins = netlist.instances[name]
        cell = cells[master]
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            names, code = compile_cached(function)
            scope = {"ALL": mask, "NONE": 0}
            for input_pin in names:
                scope[input_pin] = value.get(pins.get(input_pin), 0)
            value[net] = eval(code, {}, scope) & mask
            reach = 0
            for input_pin in cell.inputs:
                reach |= support.get(pins.get(input_pin), 0)
            support[net] = reach
            evaluated += 1
            for follower in waiting.pop(net, []):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit("%d cells never evaluated (a loop or an undriven input), such as %s"
                         % (len(stuck), stuck[0]))
    return value, drivers, loads, support


compiled = {}


def compile_cached(function):
    if function not in compiled:
        compiled[function] = compile_function(function)
    return compiled[function]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def sparse(generator, one_in):
    word = (1 << pattern_bits) - 1
    for _ in range(one_in.bit_length() - 1):
        word &= generator.getrandbits(pattern_bits)
    return word


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\](.*)$", name)
    if match is None:
        return name, 0
    return match.group(1) + match.group(3), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input=value held in both designs")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the layout adds or rewires")
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    layout = Netlist(arguments.layout)
    netlist = Netlist(arguments.netlist)
    held = {}
    for item in arguments.hold:
        port, bit = item.split("=")
        held[port] = int(bit)

    # Words are random, but in some patterns a whole bus (the bits of one
    # register or port) is held at 0 or at 1, and in others every bus takes
    # the same value at the same bit. Decodes, zero tests and compares of
    # two buses then see their rare values too, so two nets that differ
    # only there are not matched.
    generator = random.Random(seed)
    words = {}
    masks = {}
    shared = {}
    shared_mask = sparse(generator, 4)

    def sources(key):
        if key[0] == "port" and key[1] in held:
            return ((1 << pattern_bits) - 1) if held[key[1]] else 0
        if key not in words:
            name = key[1] if key[0] == "port" else key[0]
            group, bit = bus_of(name)
            if group not in masks:
                zeros = sparse(generator, 8)
                masks[group] = (zeros, sparse(generator, 8) & ~zeros)
            if bit not in shared:
                shared[bit] = generator.getrandbits(pattern_bits)
            zeros, ones = masks[group]
            word = generator.getrandbits(pattern_bits)
            word = (word & ~shared_mask) | (shared[bit] & shared_mask)
            words[key] = (word & ~zeros) | ones
        return words[key]

    # Registers and ports share their names in both designs, so a source has
    # one bit in both support masks.
    source_bits = {}

    def source_bit(key):
        name = key[1] if key[0] == "port" else key[0]
        name = name.replace("\\", "")
        if name not in source_bits:
            source_bits[name] = 1 << len(source_bits)
        return source_bits[name]

    old_value, old_drivers, old_loads, old_support = simulate(layout, cells, sources, {}, source_bit)
    new_value, new_drivers, new_loads, new_support = simulate(netlist, cells, sources, {}, source_bit)

    # Layout nets by signature, the cheapest driver first
    full = (1 << pattern_bits) - 1

    def telling(signature):
        ones = bin(signature).count("1")
        return least_toggles <= ones <= pattern_bits - least_toggles

    by_signature = {}
    for net, signature in old_value.items():
        if not telling(signature):
            continue
        driver = old_drivers.get(net)
        if driver is None and net not in layout.inputs:
            continue
        if driver is not None and slow_drivers.match(layout.instances[driver[0]][0]):
            continue
        # An input port is the last choice, because its pin must meet only its
        # input buffer. A buffer's output comes next to the logic it stands for.
        fanout = len(old_loads.get(net, []))
        rank = (driver is None, driver is not None and layout.instances[driver[0]][0].startswith("BUF"),
                fanout)
        by_signature.setdefault(signature, []).append((rank, net))
    for candidates in by_signature.values():
        candidates.sort()

    # A layout net stands for a new net only if it has the same values and
    # depends on no source that the new net does not reach. Two functions
    # that differ only when some other bus takes a rare value (an AXI4-Lite
    # write address, say) then stay apart.
    def match(net):
        signature = new_value.get(net)
        if signature is None or not telling(signature):
            return None
        reach = new_support.get(net, 0)
        for _, candidate in by_signature.get(signature, []):
            if old_support.get(candidate, 0) & ~reach == 0:
                return candidate
        return None

    # Endpoints whose function changed
    changed = []
    added_registers = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        cell = cells[master]
        if not cell.sequential:
            continue
        if name not in layout.instances:
            added_registers.append(name)
            continue
        old_pins = layout.instances[name][1]
        for pin in cell.inputs:
            net = pins.get(pin)
            if pin in ("CLK", "clk", "rclk", "wclk") or net is None:
                continue
            if new_value.get(net) != old_value.get(old_pins.get(pin)):
                changed.append((name, pin, net))
    for port in netlist.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if new_value.get(port) != old_value.get(port):
            changed.append(("port", port, port))
    # Endpoints that the added registers reach, which rare-valued signatures
    # could hide
    reached = set()
    frontier = deque(net for name in added_registers
                     for pin, net in netlist.instances[name][1].items()
                     if net is not None and pin in cells[netlist.instances[name][0]].outputs)
    visited = set()
    while frontier:
        net = frontier.popleft()
        if net in visited:
            continue
        visited.add(net)
        if net in netlist.outputs:
            reached.add(("port", net, net))
        for name, pin in new_loads.get(net, []):
            master, pins = netlist.instances[name]
            if cells[master].sequential or any(f is None for f in cells[master].outputs.values()):
                if name not in added_registers and name in layout.instances and pin != "CLK":
                    reached.add((name, pin, net))
                continue
            for output in cells[master].outputs:
                if pins.get(output) is not None:
                    frontier.append(pins[output])
    for item in sorted(reached):
        if item not in changed:
            changed.append(item)

    for name in added_registers:
        master, pins = netlist.instances[name]
        for pin in cells[master].inputs:
            if pin not in ("CLK",) and pins.get(pin) is not None:
                changed.append((name, pin, pins[pin]))

    # Cones back to nets that the layout already holds
    mapped = {}
    added = []
    seen = set()
    queue = deque(net for _, _, net in changed)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        signature = new_value.get(net)
        if net.startswith("1'b"):
            mapped[net] = net
            continue
        if net in netlist.inputs:
            mapped[net] = match(net) or net
            continue
        driver = new_drivers.get(net)
        if driver is not None and driver[0] in added_registers:
            continue
        if net not in visited and match(net) is not None:
            mapped[net] = match(net)
            continue
        if driver is None:
            raise SystemExit("net %s has no driver and no match in the layout" % net)
        if cells[netlist.instances[driver[0]][0]].sequential:
            raise SystemExit("register %s of the new netlist has no match in the layout" % driver[0])
        if driver[0] not in added:
            added.append(driver[0])
            master, pins = netlist.instances[driver[0]]
            for pin in cells[master].inputs:
                if pins.get(pin) is not None:
                    queue.append(pins[pin])

    # Layout cells left without loads once the endpoints are moved
    moved = [(name, pin) for name, pin, _ in changed if name != "port" and name in layout.instances]
    removed_loads = defaultdict(int)
    for name, pin in moved:
        removed_loads[layout.instances[name][1][pin]] += 1
    dead = []
    frontier = deque(removed_loads)
    remaining = {net: len(old_loads.get(net, [])) for net in removed_loads}
    while frontier:
        net = frontier.popleft()
        if net in layout.inputs or net in layout.outputs:
            continue
        remaining.setdefault(net, len(old_loads.get(net, [])))
        if remaining[net] - removed_loads.get(net, 0) > 0 or net in mapped.values():
            continue
        driver = old_drivers.get(net)
        if driver is None or driver[0] in dead:
            continue
        master, pins = layout.instances[driver[0]]
        if cells[master].sequential or len(cells[master].outputs) > 1:
            continue
        dead.append(driver[0])
        for pin in cells[master].inputs:
            input_net = pins.get(pin)
            if input_net is not None:
                removed_loads[input_net] += 1
                frontier.append(input_net)

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------
    net_names = {}

    def layout_net(net):
        if net in mapped:
            return mapped[net]
        if net not in net_names:
            net_names[net] = "%snet_%d" % (name_prefix, len(net_names))
        return net_names[net]

    lines = []
    for name in added:
        master, pins = netlist.instances[name]
        new_name = "%scell_%d" % (name_prefix, added.index(name))
        lines.append("cell\t%s\t%s" % (new_name, master))
        for pin, net in sorted(pins.items()):
            if net is not None:
                lines.append("pin\t%s\t%s\t%s" % (new_name, pin, layout_net(net)))
    for name in added_registers:
        master, pins = netlist.instances[name]
        lines.append("register\t%s\t%s" % (name, master))
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin == "CLK":
                for peer in clock_peers(name, net, netlist, layout):
                    lines.append("clock\t%s\t%s" % (name, peer))
            else:
                lines.append("pin\t%s\t%s\t%s" % (name, pin, layout_net(net)))
    for name, pin, net in changed:
        if name == "port" or name in added_registers:
            continue
        lines.append("move\t%s\t%s\t%s" % (name, pin, layout_net(net)))
    for name, pin, net in changed:
        if name == "port":
            lines.append("port\t%s\t%s" % (pin, layout_net(net)))
    for name in dead:
        lines.append("remove\t%s\t%s" % (name, layout.instances[name][0]))

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("plan: %d endpoints changed, %d registers added, %d cells added, %d cells left dead"
          % (len(changed), len(added_registers), len(added), len(dead)))
    for name, pin, net in changed:
        print("plan: endpoint %s %s" % (name, pin))


def clock_peers(name, net, netlist, layout):
    """Layout flops on the new register's clock net, so behind the same clock
    gate or mux, from which the layout takes the nearest leaf. Clock gates
    on that net are left out, because their leaves feed no flop directly."""
    peers = [other for other, (master, pins) in netlist.instances.items()
             if other != name and pins.get("CLK") == net and other in layout.instances
             and re.match(r"^S?DFF|^SDF", layout.instances[other][0])]
    if not peers:
        raise SystemExit("no layout register shares the clock of %s" % name)
    return sorted(peers)


def common_prefix(first, second):
    index = 0
    while index < min(len(first), len(second)) and first[index] == second[index]:
        index += 1
    return first[:index]


if __name__ == "__main__":
    main()
