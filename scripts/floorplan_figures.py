#!/usr/bin/env python3
"""Partition utilization and the channels between stacked partitions, from DEF files."""

import argparse
import glob
import os
import re
import sys

MACRO_START = re.compile(r"^MACRO\s+(\S+)")
MACRO_SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
MACRO_CLASS = re.compile(r"^\s*CLASS\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b(.*?)(?:;|$)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
EXCLUDED = re.compile(r"^(FILLER|DECAP)")


def read_lefs(paths):
    """{master: (width, height, class)} in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                start = MACRO_START.match(line)
                if start:
                    name = start.group(1)
                    masters[name] = [0.0, 0.0, ""]
                    continue
                if name is None:
                    continue
                size = MACRO_SIZE.match(line)
                if size:
                    masters[name][0] = float(size.group(1))
                    masters[name][1] = float(size.group(2))
                kind = MACRO_CLASS.match(line)
                if kind and not masters[name][2]:
                    masters[name][2] = kind.group(1)
                if line.startswith(f"END {name}"):
                    name = None
    return {name: tuple(value) for name, value in masters.items()}


def read_def(path):
    """Database units, row boxes and placed components (name, master, x, y, orientation)."""
    dbu = None
    rows = []
    components = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if dbu is None:
                units = UNITS.match(line)
                if units:
                    dbu = int(units.group(1))
            row = ROW.match(line)
            if row:
                x, y, _, count_x, count_y, step_x, step_y = row.groups()
                rows.append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue

            # a component can run over several lines up to its semicolon
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry = COMPONENT.match(pending)
            placed = PLACEMENT.search(pending)
            pending = ""
            if not entry:
                continue
            if not placed:
                raise ValueError(f"{path}: {entry.group(1)} is not placed")
            components.append((entry.group(1), entry.group(2), int(placed.group(2)), int(placed.group(3)),
                               placed.group(4)))
    if dbu is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise ValueError(f"{path}: no components")
    return dbu, rows, components


def core_box(rows, dbu):
    """Bounding box of the rows in microns. A row is one site high, the pitch between rows."""
    if not rows:
        raise ValueError("no rows, so no core area")
    heights = sorted(set(row[1] for row in rows))
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not pitches:
        raise ValueError("a single row gives no row height")
    height = min(pitches)
    x0 = min(row[0] for row in rows)
    y0 = heights[0]
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = heights[-1] + height
    return x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu


def utilization(def_path, masters):
    dbu, rows, components = read_def(def_path)
    x0, y0, x1, y1 = core_box(rows, dbu)
    cell_area = 0.0
    macro_area = 0.0
    counted = 0
    for name, master, _, _, _ in components:
        if master not in masters:
            raise ValueError(f"{def_path}: no LEF for {master} ({name})")
        width, height, kind = masters[master]
        if kind == "BLOCK":
            macro_area += width * height
        elif not EXCLUDED.match(master):
            cell_area += width * height
            counted += 1
    free = (x1 - x0) * (y1 - y0) - macro_area
    return 100.0 * cell_area / free, cell_area, free, counted


def channels(def_path, masters, partition):
    """Partition boxes from south to north and the gap above each."""
    dbu, _, components = read_def(def_path)
    boxes = []
    for name, master, x, y, orientation in components:
        if master != partition:
            continue
        width, height, _ = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((y / dbu, x / dbu, x / dbu + width, y / dbu + height, name))
    boxes.sort()
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True, help="the partition after placement and repair")
    parser.add_argument("--routed-def", help="the routed partition, whose utilization is printed but not judged")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", default="ropc_bank", help="the partition's master name")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEF files")
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--max-channel", type=float, default=12.0, help="microns")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    failed = False
    try:
        lefs = []
        for pattern in args.lef:
            found = sorted(glob.glob(pattern))
            if not found:
                raise ValueError(f"no LEF matches {pattern}")
            lefs += found
        masters = read_lefs(lefs)

        # partition utilization
        share, cell_area, free, counted = utilization(args.partition_def, masters)
        print(f"floorplan_figures: {os.path.basename(args.partition_def)} of {args.partition}: "
              f"{cell_area:.1f} um2 in {counted} cells over {free:.1f} um2 of core less macros")
        print(f"FIGURE partition_utilization_pct {share:.2f}")
        if abs(share - args.target) > args.tolerance:
            print(f"floorplan_figures: FAIL, utilization {share:.2f}% is outside "
                  f"{args.target:.0f} +/- {args.tolerance:g} points")
            failed = True

        # The target is set after placement and repair. The tree and hold repair add cells later,
        # inside the same outline, so the routed figure is shown for the record only.
        if args.routed_def:
            routed, _, _, _ = utilization(args.routed_def, masters)
            print(f"FIGURE partition_routed_utilization_pct {routed:.2f}")

        # channels between stacked partitions
        boxes = channels(args.top_def, masters, args.partition)
        if len(boxes) != args.copies:
            print(f"floorplan_figures: FAIL, the top holds {len(boxes)} copies of {args.partition}, "
                  f"not {args.copies}")
            failed = True
        widest = None
        for lower, upper in zip(boxes, boxes[1:]):
            gap = upper[0] - lower[3]
            overlap_x = min(lower[2], upper[2]) - max(lower[1], upper[1])
            print(f"  {lower[4]} to {upper[4]}: {gap:.3f} um")
            if overlap_x <= 0:
                print(f"floorplan_figures: FAIL, {upper[4]} does not stand above {lower[4]}")
                failed = True
            if gap < 0:
                print(f"floorplan_figures: FAIL, {upper[4]} overlaps {lower[4]}")
                failed = True
            widest = gap if widest is None else max(widest, gap)
        if widest is not None:
            print(f"FIGURE partition_channel_max_um {widest:.3f}")
            if widest > args.max_channel:
                print(f"floorplan_figures: FAIL, a channel of {widest:.3f} um is wider than "
                      f"{args.max_channel:g} um")
                failed = True
    except (OSError, ValueError) as error:
        print(f"floorplan_figures: FAIL, {error}")
        return 1

    if failed:
        return 1
    print("floorplan_figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
