#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, against the slice's 3% a rail."""

import argparse
import json
import re
import sys

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def rail_drops(path):
    """{rail: percent} from one sign-off report; raises ValueError where a figure is missing."""
    with open(path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path}: no ir check in the report")
    if ir.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended as {ir.get('status')!r}")
    drops = {}
    for item in ir.get("items", []):
        match = DROP_ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: cannot read the drop of {match.group(1)} from {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check gives no drop for any rail")

    # the worst rail must agree with the report's own figure
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        raise ValueError(f"{path}: no ir_drop_pct figure")
    if abs(max(drops.values()) - worst) > 1e-3:
        raise ValueError(f"{path}: worst rail {max(drops.values())}% differs from ir_drop_pct {worst}%")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="percent a rail, both levels together")
    args = parser.parse_args()

    try:
        partition = rail_drops(args.partition)
        top = rail_drops(args.top)
    except (OSError, ValueError) as error:
        print(f"ir_sum: FAIL, {error}")
        return 1

    failed = False
    rails = sorted(set(partition) | set(top))
    print(f"{'rail':8} {'partition %':>12} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for rail in rails:
        if rail not in partition or rail not in top:
            where = "partition" if rail not in partition else "top"
            print(f"ir_sum: FAIL, the {where} report gives no drop for {rail}")
            failed = True
            continue
        total = partition[rail] + top[rail]
        print(f"{rail:8} {partition[rail]:12.3f} {top[rail]:8.3f} {total:8.3f} {args.limit:8.1f}")
        print(f"FIGURE ir_drop_sum_{rail}_pct {total:.3f}")
        if total > args.limit:
            print(f"ir_sum: FAIL, {rail} drops {total:.3f}% over both levels, above {args.limit}%")
            failed = True

    if failed:
        return 1
    print(f"ir_sum: PASS, every rail within {args.limit}% over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
