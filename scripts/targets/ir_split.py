#!/usr/bin/env python3
"""Static IR drop of the slice and the top together, from each level's whole sign-off run."""

import argparse
import json
import sys

TOTAL_PCT = 3.0


def level_drop(level, path):
    """The worst drop of any rail at one level, as a share of the supply, and in mV."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_split: FAIL, cannot read {level}'s report: {error}")
    if not isinstance(report, dict) or report.get("name") != level:
        sys.exit(f"ir_split: FAIL, {path} is not a run of {level}")
    checks = report.get("checks")
    ir = checks.get("ir") if isinstance(checks, dict) else None
    figures = report.get("figures") if isinstance(report.get("figures"), dict) else {}
    if not isinstance(ir, dict) or not all(isinstance(figures.get(name), (int, float))
                                           for name in ("ir_drop_pct", "ir_drop_mv")):
        sys.exit(f"ir_split: FAIL, {path} has no ir_drop_pct and ir_drop_mv from the check ir")
    for item in [item for item in ir.get("items", []) if isinstance(item, dict)]:
        print(f"ir_split: {level} {item.get('name')}: {item.get('text')}")
    print(f"ir_split: {level} worst rail {figures['ir_drop_pct']:.3f}% ({figures['ir_drop_mv']:.3g} mV),"
          f" check ir {ir.get('status')}, from {path}")
    return figures["ir_drop_pct"], figures["ir_drop_mv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="report.json of the slice's whole run")
    parser.add_argument("--top", required=True, help="report.json of the top's whole run")
    parser.add_argument("--slice-name", default="ltm_slice", help="the slice run's configuration name")
    parser.add_argument("--top-name", default="ltm_top", help="the top run's configuration name")
    args = parser.parse_args()

    drops = [level_drop(level, path)
             for level, path in ((args.slice_name, args.slice), (args.top_name, args.top))]

    # Shares add only when both runs took the same supply voltage.
    supplies = [millivolts / percent / 10 for percent, millivolts in drops if percent > 0]
    if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > 0.01 * max(supplies):
        sys.exit(f"ir_split: FAIL, the runs took supplies of {supplies[0]:.3f} V and {supplies[1]:.3f} V")

    # Each level's worst rail, so the sum bounds every rail.
    total = sum(percent for percent, _ in drops)
    print(f"ir_split: slice and top together {total:.3f}% of the supply (at most {TOTAL_PCT:g}%)")
    if total > TOTAL_PCT:
        sys.exit(f"ir_split: FAIL, the drops add up to {total:.3f}%, over {TOTAL_PCT:g}%")


if __name__ == "__main__":
    main()
