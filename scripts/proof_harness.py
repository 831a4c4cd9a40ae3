#!/usr/bin/env python3
# ============================================================================
# proof_harness.py  Single-clock proof netlist with reset and power-up
# ============================================================================

import argparse
import json
import sys

ICG_TYPE = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"proof_harness: {message}", file=sys.stderr)
    sys.exit(1)


def binary(value, width=32):
    return format(value, f"0{width}b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.next_bit = 1 + max(
            [bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int)] +
            [bit for port in self.ports.values() for bit in port["bits"] if isinstance(bit, int)])
        self.cell_count = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def wire(self, name, bits, init=None):
        entry = {"hide_name": 0, "bits": bits, "attributes": {}}
        if init is not None:
            entry["attributes"]["init"] = binary(init, len(bits))
        self.netnames[name] = entry

    def cell(self, kind, parameters, connections, directions):
        self.cell_count += 1
        self.cells[f"$proof_harness${self.cell_count}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: binary(value) for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def binary_op(self, kind, a, b, width=None, y=None):
        y = y or self.bits(width or len(a))
        self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": len(y)},
                  {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def invert(self, a):
        y = self.bits(len(a))
        self.cell("$not", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(a)},
                  {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def mux(self, a, b, select, y=None):
        y = y or self.bits(len(a))
        self.cell("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select, "Y": y},
                  {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def flop(self, clock, d, q):
        self.cell("$dff", {"WIDTH": len(d), "CLK_POLARITY": 1}, {"CLK": clock, "D": d, "Q": q},
                  {"CLK": "input", "D": "input", "Q": "output"})

    def input_port(self, name, width):
        bits = self.bits(width)
        self.ports[name] = {"direction": "input", "bits": bits}
        self.wire(name, bits)
        return bits

    def port_bit(self, name):
        if name not in self.ports or len(self.ports[name]["bits"]) != 1:
            fail(f"no one-bit port {name}")
        return self.ports[name]["bits"][0]


def bit_names(netlist):
    # The shortest public name of a bit pairs it with the same bit of the other design
    names = {}
    for name, net in sorted(netlist.netnames.items(), key=lambda item: (len(item[0]), item[0])):
        if net.get("hide_name", 0) or name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return names


def netlist_const(value, width):
    return [str((value >> index) & 1) for index in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--half-clock", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--power-up", choices=["zero", "free"], default="zero")
    args = parser.parse_args()

    with open(args.netlist_in) as handle:
        design = json.load(handle)
    netlist = Netlist(design["modules"][args.top])
    clock = netlist.port_bit(args.clock)
    half_clock = netlist.port_bit(args.half_clock)

    # ------------------------------------------------------------------------
    # Register types
    # ------------------------------------------------------------------------
    flops = {name: cell for name, cell in netlist.cells.items() if cell["type"] == "$dff"}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind.startswith("$") and any(word in kind for word in ("ff", "latch", "$sr", "mem")) and kind != "$dff":
            fail(f"{name} is a {kind}, which the harness does not model")
        if not kind.startswith("$") and kind != ICG_TYPE:
            fail(f"{name} is an instance of {kind}, which was neither boxed nor flattened")

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------
    # A flop behind the kit's clock gate takes D at a clock edge exactly when
    # ENA or SE was high before it, so it becomes an enable flop on the clock.
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != ICG_TYPE:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock]:
            fail(f"clock gate {name} is not on {args.clock}")
        gates[pins["GCLK"][0]] = netlist.binary_op("$or", pins["ENA"], pins["SE"])
        del netlist.cells[name]

    gated_clock_users = [name for name, cell in netlist.cells.items()
                         for port, bits in cell["connections"].items()
                         if any(bit in gates for bit in bits) and not (name in flops and port == "CLK")]
    if gated_clock_users:
        fail(f"gated clocks reach more than flop clocks: {gated_clock_users[:5]}")

    # ------------------------------------------------------------------------
    # Half-rate clock
    # ------------------------------------------------------------------------
    # The half-rate domain steps at every second edge of the clock, and its
    # rising edges fall on those of the clock.
    phase = netlist.bits(1)
    netlist.wire("proof_half_clock_phase", phase)
    netlist.flop([clock], netlist.invert(phase), phase)
    phase_flop = f"$proof_harness${netlist.cell_count}"
    flops_on_half = 0

    for name, cell in flops.items():
        pins = cell["connections"]
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{name} is clocked on the falling edge")
        source = pins["CLK"][0]
        if source == clock:
            continue
        if source in gates:
            enable = gates[source]
        elif source == half_clock:
            enable = phase
            flops_on_half += 1
        else:
            fail(f"{name} is clocked by a net that is neither clock nor a gate of it")
        pins["D"] = netlist.mux(pins["Q"], pins["D"], enable)
        pins["CLK"] = [clock]

    # ------------------------------------------------------------------------
    # Cycle counter
    # ------------------------------------------------------------------------
    # A free power-up spends cycle 0 loading the state, so the count starts
    # one cycle later there.
    first_free = args.reset_cycles + (1 if args.power_up == "free" else 0)
    width = first_free.bit_length()
    cycle = netlist.bits(width)
    netlist.wire("proof_cycle", cycle, init=0)
    done = netlist.binary_op("$eq", cycle, netlist_const(first_free, width), 1)
    netlist.flop([clock], netlist.mux(netlist.binary_op("$add", cycle, netlist_const(1, width), width),
                                      cycle, done), cycle)
    netlist.wire("proof_checking", done)

    # ------------------------------------------------------------------------
    # Power-up
    # ------------------------------------------------------------------------
    # Every register loads a shared free value in cycle 0. The input carries
    # the register's name, so both designs of the miter read one input.
    if args.power_up == "free":
        load = netlist.binary_op("$eq", cycle, netlist_const(0, width), 1)
        names = bit_names(netlist)
        taken = set()
        for name in sorted(flops) + [phase_flop]:
            pins = netlist.cells[name]["connections"]
            values = []
            for bit in pins["Q"]:
                if bit not in names:
                    fail(f"{name} drives a bit without a public name")
                port = f"power_up.{names[bit]}"
                if port in taken:
                    fail(f"two register bits are named {names[bit]}")
                taken.add(port)
                values += netlist.input_port(port, 1)
            pins["D"] = netlist.mux(pins["D"], values, load)

    # ------------------------------------------------------------------------
    # Reset and compared outputs
    # ------------------------------------------------------------------------
    for name in args.reset:
        old = netlist.port_bit(name)
        new = netlist.bits(1)
        netlist.ports[name]["bits"] = new
        netlist.netnames[name] = {"hide_name": 0, "bits": new, "attributes": {}}
        netlist.binary_op("$and", new, done, y=[old])

    for name, port in sorted(netlist.ports.items()):
        if port["direction"] != "output":
            continue
        checked = netlist.binary_op("$and", port["bits"], done * len(port["bits"]))
        port["bits"] = checked
        netlist.netnames[name] = {"hide_name": 0, "bits": checked, "attributes": {}}

    with open(args.netlist_out, "w") as handle:
        json.dump(design, handle)

    print(f"proof_harness: {len(flops)} flop cells, {len(gates)} clock gates folded, "
          f"{flops_on_half} flop cells on {args.half_clock}, power-up {args.power_up}, "
          f"checked from cycle {first_free}")


if __name__ == "__main__":
    main()
