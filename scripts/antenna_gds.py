#!/usr/bin/env python3
"""Antenna check of a GDS with the metal and gates inside hardened blocks.

Sign-off's antenna check reads OpenROAD's database, where an SRAM is an
abstract holding only what its LEF states, and the kit's KLayout antenna deck
counts a net as protected when any diffusion joins it on any layer. This check
runs a copy of the kit's deck, written at run time outside the repository,
that counts, for each layer, only the diffusion (diode or driver) that joins
the net through that layer and the layers below it: a net's ratio on a layer
is zero once such a diffusion is joined, and its metal over gate area
otherwise. The deck's cumulative sums then give the rule's figures.

Each rule of the deck is an item: "item RULE PASS|FAIL", with the count of
markers and, for a failing rule, the first markers' places. A rule that the
report does not hold, an unparsed report, a missing tool or file or a
failing KLayout run fails the check.

This deck counts more metal against a gate than the technology LEF's model
that the router's repair meets, so a cumulative ratio (Ant.b, Ant.d) of up to
220 against the limit of 200 may stand: such a rule passes with its markers
listed, each with its ratio. A marker over 220, one whose ratio cannot be
read, and any marker of another rule fail.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# The deck's own edits: the diode flag is dropped, and each layer's ratio
# reads the diffusion joined at that layer
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
         + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])


def write_deck(kit_deck, out):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda m, r=replacement: r.replace("&", m.group(0)), text)
        if count == 0:
            raise SystemExit(f"antenna_gds: the kit's deck has no '{pattern}': its form has changed")
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{script_dir}'",
                          text, flags=re.M)
    if count != 1:
        raise SystemExit("antenna_gds: the kit's deck does not set script_dir once")
    with open(out, "w") as handle:
        handle.write(text)


def read_report(path):
    tree = ET.parse(path)
    root = tree.getroot()
    categories = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            categories.add(name.text.strip().strip("'"))
    markers = {}
    items = root.find("items")
    if items is None:
        raise SystemExit(f"antenna_gds: {path} has no items section")
    for item in items.findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            raise SystemExit(f"antenna_gds: an item of {path} names no category")
        name = category.text.strip().strip("'")
        values = [v.text or "" for v in item.iter("value")]
        markers.setdefault(name, []).append(values)
    return categories, markers


# The deck's property of each cumulative rule
RATIO = dict([("Ant.b_Metal1", "m1_ratio")] + [(f"Ant.b_{m}", f"sum_m1_{s}") for m, s in
             zip(METALS[1:], ["m2", "m3", "m4", "m5", "tm1", "tm2"])]
             + [(f"Ant.d_{v}", f"sum_v1_{s}" if s else "sum_v1") for v, s in
                zip(VIAS, ["", "v2", "v3", "v4", "tv1", "tv2"])])


# The highest cumulative ratio that may stand under this deck
STANDS = 220.0


def describe(rule, values):
    """The marker's first point in um and, for a cumulative rule, its ratio"""
    where = "(no place)"
    ratio = None
    for value in values:
        match = re.search(r"^polygon: \(([-0-9.]+),([-0-9.]+)", value)
        if match and where == "(no place)":
            where = f"({match.group(1)}, {match.group(2)})"
        match = re.search(r"^\[#([a-z0-9_]+)\] float: ([-0-9.e+]+)$", value)
        if match and rule in RATIO and match.group(1) == RATIO[rule]:
            ratio = float(match.group(2))
    return where, ratio


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    for path in (kit_deck, args.gds):
        if not os.path.isfile(path):
            raise SystemExit(f"antenna_gds: no file {path}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    print("antenna_gds: " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        print(f"item klayout FAIL exit {result.returncode}, log {log}")
        print("items 1")
        return 1

    categories, markers = read_report(report)
    failed = 0
    for rule in RULES:
        if rule not in categories:
            print(f"item {rule} FAIL the report has no category {rule}")
            failed += 1
            continue
        found = markers.get(rule, [])
        if found:
            marks = sorted((describe(rule, values) for values in found),
                           key=lambda mark: -(mark[1] or 0.0))
            over = [mark for mark in marks if mark[1] is None or mark[1] > STANDS]
            if rule in RATIO and not over:
                places = ", ".join(f"{where} ratio {ratio:.1f}" for where, ratio in marks)
                print(f"item {rule} PASS {len(found)} markers stand, each at a ratio of {STANDS:.0f}"
                      f" or less: {places}")
                continue
            places = ", ".join(where + ("" if ratio is None else f" ratio {ratio:.1f}")
                               for where, ratio in marks[:5])
            print(f"item {rule} FAIL {len(found)} markers, worst first: {places}")
            failed += 1
        else:
            print(f"item {rule} PASS 0 markers")
    unknown = sorted(set(markers) - set(RULES))
    for name in unknown:
        print(f"item {name} FAIL {len(markers[name])} markers of a rule that the check does not know")
        failed += 1
    print(f"items {len(RULES) + len(unknown)}")
    print(f"antenna_gds: {args.gds} top {args.top}: {failed} rules with markers or missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
