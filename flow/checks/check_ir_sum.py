#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, from the sign-off command's reports."""

import argparse
import json
import re

from layout_files import MISS, PASS, Unreadable, existing, run

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
# The ir check words each rail's item as "0.41 % (at most 1), 2.87 mV at INSTANCE (X, Y)".
DROP = re.compile(r"^\s*([-+0-9.eE]+) % \(at most [^)]*\), ([-+0-9.eE]+) mV\b")
# Two levels' shares add only if both were taken at one supply. The mV figure has three digits.
SUPPLY_TOLERANCE = 0.02


def read_drops(path, rails):
    """Design name, and (percent, mV) of each rail's static drop."""
    try:
        report = json.loads(existing(path).read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON ({error})") from None
    if not isinstance(report, dict):
        raise Unreadable(f"{path} is not a report")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path} has no ir check (verdict {report.get('verdict')})")
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unreadable(f"{path} has no IR figure for {rail}")
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Unreadable(f"{path} has no IR figure for {rail}: {item.get('text', '')[:120]}")
        drops[rail] = (float(match.group(1)), float(match.group(2)))
    return report.get("top") or report.get("name") or path, drops


def supply_volts(percent, millivolts):
    return millivolts / (10 * percent) if percent > 0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_report", help="report.json of the slice's run")
    parser.add_argument("top_report", help="report.json of the top's run")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="sum per rail, percent of the supply")
    parser.add_argument("--rails", nargs="+", default=list(RAILS))
    args = parser.parse_args()

    slice_name, slice_drops = read_drops(args.slice_report, args.rails)
    top_name, top_drops = read_drops(args.top_report, args.rails)
    if slice_name == top_name:
        raise Unreadable(f"both reports are of {slice_name}")

    misses, parts = [], []
    for rail in args.rails:
        (slice_pct, slice_mv), (top_pct, top_mv) = slice_drops[rail], top_drops[rail]
        supplies = [volts for volts in (supply_volts(slice_pct, slice_mv), supply_volts(top_pct, top_mv)) if volts]
        if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > SUPPLY_TOLERANCE * max(supplies):
            raise Unreadable(f"{rail} was analysed at {supplies[0]:.3f} V in {slice_name} and {supplies[1]:.3f} V "
                             f"in {top_name}, so the shares do not add")
        total = slice_pct + top_pct
        parts.append(f"{rail} {slice_pct:.3f} + {top_pct:.3f} = {total:.3f}% ({slice_mv + top_mv:.3g} mV)")
        if total > args.limit:
            misses.append(rail)
    verdict = "FAIL" if misses else "PASS"
    print(f"check_ir_sum: {verdict}, {slice_name} + {top_name}: {'; '.join(parts)}, at most {args.limit:g}% each"
          + (f"; over on {', '.join(misses)}" if misses else ""))
    return MISS if misses else PASS


if __name__ == "__main__":
    run(main)
