#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECK = os.path.join(PROJECT, "scripts", "antenna_flat.drc")
METALS = ("li1", "met1", "met2", "met3", "met4", "met5")
CATEGORIES = [f"{metal} {kind}" for metal in METALS for kind in ("no diffusion", "with diffusion")]


def read_report(path):
    """Items of each category of a KLayout report database, as (cell, marker) pairs."""
    root = ElementTree.parse(path).getroot()
    found = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            found[name.strip("'")] = []
    missing = [name for name in CATEGORIES if name not in found]
    if missing:
        raise LookupError(f"{path}: no category {', '.join(missing)}")

    items = root.find("items")
    if items is None:
        raise LookupError(f"{path}: no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in found:
            raise LookupError(f"{path}: item of unknown category {name!r}")
        found[name].append((item.findtext("cell") or "", describe(value.text or "" for value in item.iter("value"))))
    return found


def describe(values):
    """Box of a marker, with its gate area and ratio against the limit."""
    text = {}
    box = ""
    for value in values:
        if value.startswith("polygon:"):
            points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value)]
            xs, ys = [x for x, _ in points], [y for _, y in points]
            box = f"({min(xs):.2f} {min(ys):.2f}) ({max(xs):.2f} {max(ys):.2f})"
        match = re.match(r"\[#(\w+)\] \w+: (.*)", value)
        if match:
            text[match.group(1)] = match.group(2)
    figures = [f"{key} {text[key]}" for key in ("agate", "adiodes", "ratio", "max_ratio") if key in text]
    return f"{box}, {', '.join(figures)}"


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios of a merged GDS through every level.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL antenna: no layout {args.gds}")
        return 1
    if os.path.exists(args.report):
        os.remove(args.report)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"tlef={args.tlef}", "-rd", f"report={args.report}", "-rd", f"threads={args.threads}"]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(args.report):
        print(run.stdout[-3000:], run.stderr[-3000:])
        print(f"FAIL antenna: klayout exited with {run.returncode}")
        return 1

    found = read_report(args.report)
    failed = 0
    for name in CATEGORIES:
        for cell, marker in found[name]:
            print(f"FAIL antenna {name}: cell {cell} at {marker}")
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'} antenna: {failed} violations in {args.top}, "
          f"{len(CATEGORIES)} rules on {len(METALS)} layers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
