# ============================================================================
# drc_full.py  Markers of the kit's DRC deck on the whole die, by rule
# ============================================================================
# Sign-off's DRC check runs the kit's deck on a sample of the die's windows.
# This check reads the report of the same deck run once on the whole GDS,
# and fails on any marker of a rule that sign-off runs whose drc check
# passed do not list among their markers of the rules that stock blocks
# break. A new marker of a rule that those runs list is not told apart, as
# in sign-off's own check.
#
#   drc_full.py --report FULL.lyrdb... --judged SIGNOFF_FOLDER... --top NAME
#
# It prints one line per rule with markers and a closing PASS or FAIL line,
# and fails on a report that it cannot read in full.
# ============================================================================

import argparse
import collections
import glob
import json
import os
import sys
import xml.etree.ElementTree as ElementTree


class Unread(Exception):
    pass


# The rules that a passed run does not judge are those that its own marker
# list (drc/violations.txt) names. A window's marker database can also hold
# markers of other rules in the halo around the window, which sign-off does
# not count there and which are judged here.
def read_judged(folders, top):
    rules = collections.Counter()
    windows = 0
    for folder in folders:
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            raise Unread("no report.json in %s" % folder)
        with open(report_path) as text:
            report = json.load(text)
        drc = report.get("checks", {}).get("drc")
        if drc is None or drc.get("status") != "pass":
            raise Unread("the drc check of %s did not pass" % folder)
        listed = read_listed(os.path.join(folder, "drc", "violations.txt"))
        databases = sorted(glob.glob(os.path.join(folder, "drc", "window*.lyrdb")))
        if not databases:
            raise Unread("no window marker databases in %s" % folder)
        for database in databases:
            _, markers = read_report(database, top)
            ids = read_rule_ids(database)
            rules.update(name for name in set(markers) if ids.get(name) in listed)
            windows += 1
    return rules, windows


# Each line of the marker list is a rule and the four corners of a marker.
def read_listed(path):
    if not os.path.isfile(path):
        raise Unread("no marker list %s" % path)
    listed = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise Unread("%s line %d is not a rule and four coordinates" % (path, number))
            listed.add(words[0])
    return listed


# A category is named by its rule, sometimes followed by the rule's text, and
# its description starts with the rule. The kit's deck writes one rule's name
# as two blanks (M1.S.2), whose rule is then read from the description, and
# one twice with no blank between ("LIG.LISD.S.7LIG.LISD.S.7 : ..."), which
# counts as the rule once.
def rule_id(name, description=""):
    words = name.split() or description.split()
    token = words[0] if words else ""
    half = len(token) // 2
    if token and len(token) % 2 == 0 and token[:half] == token[half:]:
        token = token[:half]
    return token


def read_rule_ids(path):
    ids = {}
    try:
        for _, element in ElementTree.iterparse(path, events=("end",)):
            if element.tag == "category" and element.find("name") is not None:
                name = element.find("name").text or ""
                description = element.find("description")
                ids[name] = rule_id(name, description.text or "" if description is not None else "")
            elif element.tag == "item":
                element.clear()
    except ElementTree.ParseError as error:
        raise Unread("%s is not a whole report: %s" % (path, error))
    return ids


# A marker names its rule in quotes. The kit's deck names one rule with two
# blanks, so a rule's name is never stripped inside the quotes.
def marker_rule(text):
    name = (text or "").strip()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        name = name[1:-1]
    return name


def read_report(path, top):
    if not os.path.isfile(path):
        raise Unread("no report %s" % path)
    categories = []
    markers = collections.Counter()
    top_cell = None
    try:
        for _, element in ElementTree.iterparse(path, events=("end",)):
            if element.tag == "top-cell":
                top_cell = (element.text or "").strip()
            elif element.tag == "category" and element.find("name") is not None:
                categories.append(element.find("name").text or "")
            elif element.tag == "item":
                category = element.find("category")
                if category is None or not marker_rule(category.text):
                    raise Unread("a marker without a rule in %s" % path)
                markers[marker_rule(category.text)] += 1
                element.clear()
    except ElementTree.ParseError as error:
        raise Unread("%s is not a whole report: %s" % (path, error))
    if top_cell != top:
        raise Unread("the report's top cell is %r, not %r" % (top_cell, top))
    if not categories:
        raise Unread("the report holds no rule, so the deck did not run")
    unknown = set(markers) - set(categories)
    if unknown:
        raise Unread("markers of rules that the report does not define: %s" % ", ".join(sorted(unknown)))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description="Markers of the kit's DRC deck on the whole die")
    parser.add_argument("--report", required=True, nargs="+",
                        help="marker databases of the deck's runs on the whole GDS, whose rules are joined")
    parser.add_argument("--judged", required=True, nargs="+",
                        help="output folders of sign-off runs whose drc check passed")
    parser.add_argument("--top", required=True, help="top cell of the design")
    arguments = parser.parse_args()

    try:
        judged, windows = read_judged(arguments.judged, arguments.top)
        categories, markers = [], collections.Counter()
        for report in arguments.report:
            report_categories, report_markers = read_report(report, arguments.top)
            categories += [name for name in report_categories if name not in categories]
            markers.update(report_markers)
    except (Unread, OSError) as error:
        print("FAIL  drc_full: %s" % error)
        return 1

    new_rules = sorted(rule for rule in markers if rule not in judged)
    for rule in sorted(markers):
        kind = "in %d passed windows" % judged[rule] if rule in judged else "NEW"
        print("drc_full: %-20s %8d markers  %s" % ("'%s'" % rule, markers[rule], kind))
    print("drc_full: %d rules run, %d markers in %d rules; %d rules marked in %d windows that sign-off passed" % (
        len(categories), sum(markers.values()), len(markers), len(judged), windows))
    if new_rules:
        print("FAIL  drc_full: markers of %d rules that no window passed by sign-off shows: %s" % (
            len(new_rules), ", ".join(new_rules)))
        return 1
    print("PASS  drc_full: every rule marked on the whole die is marked in windows that sign-off passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
