#!/usr/bin/env python3
# ============================================================================
# compare_paths.py  Stage by stage difference of two path tables
# ============================================================================

import argparse
import sys

HEADER_KEYS = ("layout", "parasitics", "startpoint", "endpoint", "launch_edge", "capture_edge",
               "launch_latency", "capture_latency", "arrival", "required", "slack")
FIGURES = (("slack", "slack"), ("arrival", "data arrival"), ("required", "data required"),
           ("launch_latency", "launch clock latency"), ("capture_latency", "capture clock latency"),
           ("library_setup_time", "library setup time"), ("inter_clock_uncertainty", "uncertainty"))

# Differences below the report's last digit are rounding.
SMALL_PS = 0.005
SMALL_FF = 0.0005


class TableError(Exception):
    pass


def number(text, kind, where):
    if text == "-":
        return None
    try:
        return kind(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_table(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")

    header, stages, nets, end = {}, {}, {}, None
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if end is not None:
            raise TableError(f"{where}: line after the end line")
        kind = fields[0]

        if kind == "stage":
            if len(fields) != 12:
                raise TableError(f"{where}: stage line has {len(fields)} fields, not 12")
            section, pin, cell, edge, net = fields[1:6]
            if section not in ("launch", "data", "capture") or edge not in ("rise", "fall"):
                raise TableError(f"{where}: cannot read stage '{line.strip()}'")
            stage = {"section": section, "pin": pin, "cell": cell, "edge": edge, "net": net,
                     "fanout": number(fields[6], int, where), "load": number(fields[7], float, where),
                     "wire": number(fields[8], float, where), "slew": number(fields[9], float, where),
                     "delay": number(fields[10], float, where), "arrival": number(fields[11], float, where)}
            if None in (stage["slew"], stage["delay"], stage["arrival"]):
                raise TableError(f"{where}: stage {pin} lacks slew, delay or arrival")
            stages[(section, pin)] = stage
        elif kind == "net":
            if len(fields) not in (6, 7):
                raise TableError(f"{where}: net line has {len(fields)} fields, not 6 or 7")
            name = fields[1]
            loads = {}
            for load in fields[6].split(",") if len(fields) == 7 else []:
                parts = load.split(":")
                if len(parts) != 3:
                    raise TableError(f"{where}: cannot read load '{load}' of net {name}")
                loads[parts[0]] = (parts[1], number(parts[2], float, where))
            nets[name] = {"wire": number(fields[2], float, where), "length": number(fields[3], float, where),
                          "vias": number(fields[4], int, where), "route": fields[5], "loads": loads}
        elif kind == "end":
            if len(fields) != 5 or fields[2] != "stages" or fields[4] != "nets":
                raise TableError(f"{where}: cannot read end line '{line.strip()}'")
            end = (number(fields[1], int, where), number(fields[3], int, where))
        elif kind in ("layout", "parasitics", "startpoint", "endpoint"):
            header[kind] = " ".join(fields[1:])
        elif kind in ("launch_edge", "capture_edge"):
            if len(fields) != 3:
                raise TableError(f"{where}: cannot read {kind}")
            header[kind] = (fields[1], number(fields[2], float, where))
        elif len(fields) == 2:
            header[kind] = number(fields[1], float, where)
        else:
            raise TableError(f"{where}: cannot read '{line.strip()}'")

    # A table cut short has no end line, or fewer lines than it names.
    if end is None:
        raise TableError(f"{path}: no end line, the table is cut short")
    if end != (len(stages), len(nets)):
        raise TableError(f"{path}: end line names {end[0]} stages and {end[1]} nets, "
                         f"the table holds {len(stages)} and {len(nets)}")
    for key in HEADER_KEYS:
        if key not in header:
            raise TableError(f"{path}: no {key} line")
    data = [stage for stage in stages.values() if stage["section"] == "data"]
    if not data or data[0]["pin"] != header["startpoint"] or data[-1]["pin"] != header["endpoint"]:
        raise TableError(f"{path}: the data stages do not run from the startpoint to the endpoint")
    for stage in stages.values():
        if stage["net"] != "-" and stage["net"] not in nets:
            raise TableError(f"{path}: net {stage['net']} of {stage['pin']} has no net line")
    return {"header": header, "stages": stages, "nets": nets}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def change(before, after, digits=3):
    if before is None or after is None:
        return "-"
    return f"{after - before:+.{digits}f}"


def compare(before, after, labels):
    first, second = labels
    head_before, head_after = before["header"], after["header"]

    print(f"{first}: {head_before['startpoint']} -> {head_before['endpoint']}")
    print(f"{second}: {head_after['startpoint']} -> {head_after['endpoint']}")
    if (head_before["startpoint"], head_before["endpoint"]) != (head_after["startpoint"], head_after["endpoint"]):
        print("note: the two layouts' worst paths have different ends")
    print()

    print(f"{'figure':24} {first:>10} {second:>10} {'change':>9}")
    for key, name in FIGURES:
        print(f"{name:24} {text(head_before.get(key)):>10} {text(head_after.get(key)):>10} "
              f"{change(head_before.get(key), head_after.get(key)):>9}")
    print()

    # Stages
    keys = list(before["stages"])
    keys += [key for key in after["stages"] if key not in before["stages"]]
    print(f"{'':2}{'section':8}{'pin':52}{'cell':22}{'fanout':>8}{'load fF':>16}{'slew ps':>18}"
          f"{'delay ps':>18}{'change':>9}{'arrival':>9}")
    changed = []
    for key in keys:
        old, new = before["stages"].get(key), after["stages"].get(key)
        if old is None or new is None:
            stage = old or new
            where = first if old else second
            print(f"! {stage['section']:8}{stage['pin']:52}{stage['cell']:22} only in {where}")
            changed.append((stage["delay"] if new else -stage["delay"], stage))
            continue
        delay = new["delay"] - old["delay"]
        differs = (abs(delay) > SMALL_PS or old["cell"] != new["cell"] or old["fanout"] != new["fanout"]
                   or abs((new["load"] or 0) - (old["load"] or 0)) > SMALL_FF)
        if differs:
            changed.append((delay, new))
        cell = old["cell"] if old["cell"] == new["cell"] else f"{old['cell']}>{new['cell']}"
        fanout = "-" if old["fanout"] is None else f"{old['fanout']}>{new['fanout']}"
        load = "-" if old["load"] is None else f"{old['load']:.3f}>{new['load']:.3f}"
        slew = f"{old['slew']:.3f}>{new['slew']:.3f}"
        delays = f"{old['delay']:.3f}>{new['delay']:.3f}"
        print(f"{'*' if differs else ' '} {key[0]:8}{key[1]:52}{cell:22}{fanout:>8}{load:>16}{slew:>18}"
              f"{delays:>18}{delay:>+9.3f}{new['arrival'] - old['arrival']:>+9.3f}")
    print()

    # Nets
    names = list(before["nets"]) + [name for name in after["nets"] if name not in before["nets"]]
    flags = 0
    for name in names:
        old, new = before["nets"].get(name), after["nets"].get(name)
        if old is None or new is None:
            print(f"net {name}: only on the path of {first if old else second}")
            flags += 1
            continue
        added = sorted(set(new["loads"]) - set(old["loads"]))
        removed = sorted(set(old["loads"]) - set(new["loads"]))
        for pin in added:
            print(f"net {name}: new load {pin} ({new['loads'][pin][0]}, {new['loads'][pin][1]:.3f} fF)")
        for pin in removed:
            print(f"net {name}: load {pin} ({old['loads'][pin][0]}) gone")
        flags += len(added) + len(removed)
        if old["route"] != new["route"]:
            print(f"net {name}: rerouted, {old['length']:.3f} > {new['length']:.3f} um, "
                  f"{old['vias']} > {new['vias']} vias, wire {old['wire']:.3f} > {new['wire']:.3f} fF")
            flags += 1
        elif abs(new["wire"] - old["wire"]) > SMALL_FF:
            print(f"net {name}: same route, wire {old['wire']:.3f} > {new['wire']:.3f} fF "
                  f"(coupling to changed neighbours)")
            flags += 1
    if not flags:
        print("nets: same loads and routes in both layouts")
    print()

    # Sums
    for section, name in (("launch", "launch clock"), ("data", "data path"), ("capture", "capture clock")):
        total = sum(after["stages"][key]["delay"] - before["stages"][key]["delay"] for key in keys
                    if key[0] == section and key in before["stages"] and key in after["stages"])
        count = sum(1 for _, stage in changed if stage["section"] == section)
        print(f"{name:14} delay change {total:+.3f} ps, {count} stages differ")
    largest = sorted(changed, key=lambda item: -abs(item[0]))[:5]
    print("largest stage changes: " + ", ".join(f"{stage['pin']} {delay:+.3f} ps" for delay, stage in largest))


def main():
    parser = argparse.ArgumentParser(description="Compare two path tables of scripts/trace_path.tcl")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    options = parser.parse_args()
    try:
        before = read_table(options.before)
        after = read_table(options.after)
    except TableError as error:
        print(f"compare_paths: {error}", file=sys.stderr)
        return 1
    compare(before, after, options.labels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
