#!/usr/bin/env python3
# ============================================================================
# compare_flat.py  The trial's parent timed flat against the model
# ============================================================================
"""Compare the trial's parent timed with the block's model (timing_CORNER.tsv)
and timed flat with the block's netlist (timing_flat_CORNER.tsv), and give
the worst paths inside the flat block from the flat sessions' logs.

This is a report, with no limit of its own: it gives setup at SS and hold at
FF per interface and direction, the largest difference of any one path, and
the worst setup and hold inside the block. It exits 1 only if a file is
missing, a path is in one table only, a path has a check on one side
only, a slack is unparsed, or a log line is not found. Paths with no check
on either side, the block's unread inputs, are listed.
"""

import argparse
import csv
import os
import re
import sys

CORNERS = (("ss", "setup_slack", "setup"), ("ff", "hold_slack", "hold"))


def read_table(path):
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        rows[row["net"]] = row
    if not rows:
        raise ValueError("%s holds no paths" % path)
    return rows


def slack(row, column):
    """The slack of a row, or None where the table gives none."""
    if row[column] == "-":
        return None
    try:
        return float(row[column])
    except (TypeError, ValueError):
        raise ValueError("unparsed %s %r for %s" % (column, row[column], row["net"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--trial", required=True, help="the trial's build folder")
    arguments = parser.parse_args()

    try:
        for corner, column, label in CORNERS:
            model_path = os.path.join(arguments.trial, "timing_%s.tsv" % corner)
            flat_path = os.path.join(arguments.trial, "timing_flat_%s.tsv" % corner)
            model = read_table(model_path)
            flat = read_table(flat_path)
            if set(model) != set(flat):
                raise ValueError("%s and %s hold different paths" % (model_path, flat_path))

            groups = {}
            largest = (0.0, None)
            unchecked = []
            for net, row in sorted(model.items()):
                model_slack = slack(row, column)
                flat_slack = slack(flat[net], column)
                if model_slack is None and flat_slack is None:
                    unchecked.append(net)
                    continue
                if model_slack is None or flat_slack is None:
                    raise ValueError("%s has a %s check on one side only" % (net, label))
                key = (row["interface"], row["direction"])
                worst = groups.setdefault(key, [None, None, 0])
                worst[0] = model_slack if worst[0] is None else min(worst[0], model_slack)
                worst[1] = flat_slack if worst[1] is None else min(worst[1], flat_slack)
                worst[2] += 1
                difference = flat_slack - model_slack
                if abs(difference) > abs(largest[0]):
                    largest = (difference, net)

            print("%s at %s: %d interface paths, worst slack in ps" % (label.capitalize(), corner.upper(), len(model)))
            print("  %-10s %-4s %6s %10s %10s %10s" % ("interface", "dir", "paths", "model", "flat", "flat-model"))
            for (interface, direction), (model_worst, flat_worst, count) in sorted(groups.items()):
                print("  %-10s %-4s %6d %+10.2f %+10.2f %+10.2f"
                      % (interface, direction, count, model_worst, flat_worst, flat_worst - model_worst))
            print("  largest difference of one path: %+.2f ps (%s)" % largest)
            print("  without a check on either side: %d (%s)" % (len(unchecked), " ".join(unchecked)))

            log_path = os.path.join(arguments.trial, "timing_flat_%s.log" % corner)
            with open(log_path) as handle:
                log = handle.read()
            for check in ("setup", "hold"):
                match = re.search(r"^trial: worst %s inside the flat block at %s ([-+][0-9.]+) ps, (\d+) register clock pins$"
                                  % (check, corner), log, re.M)
                if not match:
                    raise ValueError("%s: no line of the worst %s inside the block" % (log_path, check))
                print("  worst %s inside the flat block at %s: %s ps, %s register clock pins"
                      % (check, corner.upper(), match.group(1), match.group(2)))
            print()
    except (OSError, ValueError) as error:
        print("flat parent: cannot report: %s" % error)
        return 1
    print("flat parent: report complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
