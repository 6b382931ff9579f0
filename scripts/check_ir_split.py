#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAIL_TEXT = re.compile(r"^\s*(\S+)\s*%.*?(\S+)\s*mV\b")


def figure(value):
    number = float(value)
    if not math.isfinite(number):
        raise ValueError(f"figure {value!r} is not a number")
    return number


def level_drops(path):
    """Static drop of each rail in percent of the supply and in mV, and where the figures came from.
    The sign-off run gives one item per supply net under its ir check, and the worst one as figures."""
    with open(path) as source:
        run = json.load(source)
    check = run.get("checks", {}).get("ir")
    if check is None:
        raise LookupError("no ir check in the report")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = RAIL_TEXT.match(item.get("text", ""))
        if match is None:
            raise LookupError(f"item {name} gives no drop: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = (figure(match.group(1)), figure(match.group(2)))
    if drops:
        missing = [rail for rail in RAILS if rail not in drops]
        if missing:
            raise LookupError(f"no drop for {', '.join(missing)} among the rails {', '.join(sorted(drops))}")
        return drops, "drop of each rail from the ir check"

    figures = run.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise LookupError("neither a drop per rail nor the figure ir_drop_pct")
    worst_mv = figure(figures["ir_drop_mv"]) if "ir_drop_mv" in figures else math.nan
    worst = (figure(figures["ir_drop_pct"]), worst_mv)
    return {rail: worst for rail in RAILS}, "no drop per rail, so the worst rail's ir_drop_pct stands for both rails"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=os.path.join(PROJECT, "build/signoff/trg_top/report.json"))
    parser.add_argument("--sector", default=os.path.join(PROJECT, "build/signoff/trg_sector/report.json"))
    arguments = parser.parse_args()

    levels = {}
    passed = True
    for level, path in (("top", arguments.top), ("partition", arguments.sector)):
        try:
            levels[level], source = level_drops(path)
            print(f"{level:<9} {path}: {source}")
        except (OSError, ValueError, LookupError, AttributeError, TypeError) as error:
            print(f"FAIL {level:<9} {path}: {error}")
            passed = False
    if not passed:
        sys.exit(1)

    # Drops of the two levels add
    for rail in RAILS:
        top_pct, top_mv = levels["top"][rail]
        sector_pct, sector_mv = levels["partition"][rail]
        total = top_pct + sector_pct
        ok = total <= LIMIT_PCT
        passed = passed and ok
        millivolts = "" if math.isnan(top_mv + sector_mv) else f", {top_mv + sector_mv:.3f} mV"
        print(f"{'PASS' if ok else 'FAIL'} ir_{rail:<5} top {top_pct:.4f} % + partition {sector_pct:.4f} % = "
              f"{total:.4f} % of the supply (at most {LIMIT_PCT:g}){millivolts}")

    sys.exit(0 if passed else 1)


main()
