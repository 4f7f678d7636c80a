#!/usr/bin/env python3
"""Cells of one level by class, stage and power, from the stage lists of cell_classes.tcl."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_CELL = re.compile(r"^(hold\d+|eco_hold_\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf_\S+|clk_trunk_\S+)$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d+$")
REPAIR_LOGIC = re.compile(r"^remap\d+$")
SCAN_ENABLE = re.compile(r"^scan_en_partitions\d*$")

# The names of the flow's stages in the tables; others keep the file's stem.
STAGE_WORDS = {
    "1_synth": "synthesis",
    "2_1_floorplan": "floorplan",
    "2_3_floorplan_tapcell": "tap cells",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "resizing",
    "3_6_place_repair_timing": "repair after placement",
    "4_1_cts": "clock tree",
    "5_1_grt": "global routing",
    "5_3_fillcell": "fill",
    "eco_6_final": "routed ECO",
}

CLASS_ORDER = [
    "synthesized logic",
    "clock gates",
    "tie cells",
    "port buffers",
    "scan enable buffer",
    "repair buffers and inverters",
    "repair remapped gates",
    "hold delay cells",
    "clock tree",
    "taps",
    "fill",
    "decaps",
    "SRAMs",
    "partitions",
]
PHYSICAL = ("taps", "fill", "decaps")
MACROS = ("SRAMs", "partitions")


def plain(name):
    """Instance name without the escapes of the database, as sign-off's reports write it."""
    return re.sub(r"\\(.)", r"\1", name)


def fields(table, row, **values):
    """TSV lines of one table row, one field a line."""
    return [(table, row, field, value) for field, value in values.items()]


def stage_word(stage):
    return STAGE_WORDS.get(stage, stage)


def read_stage(path):
    """{instance: (master, area)} from one stage list; raises ValueError on a bad line."""
    cells = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "master", "area_um2", "status"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 4:
                raise ValueError(f"{path} line {number}: {len(row)} fields")
            cells[plain(row[0])] = (row[1], float(row[2]))
    if not cells:
        raise ValueError(f"{path}: no instances")
    return cells


def classify(name, master, added, first_stage, partitions):
    """Class of one instance, from the stage that added it first and its name second."""
    if not KIT_CELL.search(master):
        if master.startswith("fakeram"):
            return "SRAMs"
        if master in partitions:
            return "partitions"
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decaps"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIEHI") or master.startswith("TIELO"):
        return "tie cells"
    if added == first_stage:
        return "synthesized logic"
    if HOLD_CELL.match(name):
        return f"hold delay cells, {stage_word(added)}"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if REPAIR_BUFFER.match(name):
        return "repair buffers and inverters"
    if REPAIR_LOGIC.match(name):
        return "repair remapped gates"
    if SCAN_ENABLE.match(name):
        return "scan enable buffer"
    return None


def class_rank(name, stage_rank):
    """Sort key: the order above, and hold delay cells in the order of the stages that added them."""
    for index, base in enumerate(CLASS_ORDER):
        if name == base:
            return (index, 0, name)
        if name.startswith(base + ", "):
            return (index, stage_rank.get(name[len(base) + 2:], 0), name)
    return (len(CLASS_ORDER), 0, name)


def simple_table(header, rows, title):
    """reStructuredText simple table; numbers are right-aligned."""
    text = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+0-9.,%]*", row[column]) for row in text[1:]) for column in range(len(header))]

    def line(row):
        cells = []
        for column, cell in enumerate(row):
            cells.append(cell.rjust(widths[column]) if numeric[column] else cell.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, line(text[0]), rule]
    out += [line(row) for row in text[1:]]
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level's name, for the tables")
    parser.add_argument("--stages", nargs="+", required=True,
                        help="stage lists in flow order, synthesis first and the final layout last")
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--instances", help="sign-off's power/instances.tsv of the final layout")
    parser.add_argument("--report", help="sign-off's report.json of the same run")
    parser.add_argument("--limits", help="the level's limits, for the macro power they add")
    parser.add_argument("--partition-report", help="report.json of the partition's own sign-off run")
    parser.add_argument("--rst", required=True, help="reStructuredText tables")
    parser.add_argument("--tsv", required=True, help="the same figures, one a line")
    args = parser.parse_args()

    if len(args.stages) < 2:
        print("cell_classes: FAIL, give synthesis and at least the final layout")
        return 1
    try:
        stages = [(os.path.splitext(os.path.basename(path))[0], read_stage(path)) for path in args.stages]
    except (OSError, ValueError) as error:
        print(f"cell_classes: FAIL, {error}")
        return 1
    first_stage = stages[0][0]
    partitions = set(args.partition)
    stage_rank = {stage_word(stage): index for index, (stage, _) in enumerate(stages)}

    # stage that added each name last, so that a name removed and created again counts from then
    added_at = {name: first_stage for name in stages[0][1]}
    changes = []
    for (_, before), (stage, cells) in zip(stages, stages[1:]):
        new = [name for name in cells if name not in before]
        gone = [name for name in before if name not in cells]
        resized = [name for name in cells if name in before and cells[name][0] != before[name][0]]
        gone_classes = Counter(classify(name, before[name][0], added_at[name], first_stage, partitions)
                               for name in gone)
        for name in new:
            added_at[name] = stage
        new_classes = Counter(classify(name, cells[name][0], stage, first_stage, partitions) for name in new)
        resized_classes = Counter(classify(name, cells[name][0], added_at[name], first_stage, partitions)
                                  for name in resized)
        changes.append((stage, new_classes, gone_classes, resized_classes))

    # final layout by class
    final_stage, final = stages[-1]
    classes = {}
    unclassified = []
    for name, (master, _) in final.items():
        kind = classify(name, master, added_at[name], first_stage, partitions)
        if kind is None:
            unclassified.append(f"{name} ({master}, added at {added_at[name]})")
        classes[name] = kind
    passing = []
    for stage, new_classes, gone_classes, _ in changes:
        passed = new_classes[None] + gone_classes[None]
        if passed:
            passing.append(f"{passed} instances in no class added or removed at {stage}")

    tsv_rows = []
    rst = []

    count = Counter()
    area = defaultdict(float)
    for name, kind in classes.items():
        count[kind] += 1
        area[kind] += final[name][1]
    rows = []
    cell_kinds = [kind for kind in count if kind not in MACROS and kind is not None]
    for kind in sorted(cell_kinds, key=lambda kind: class_rank(kind, stage_rank)):
        rows.append([kind, f"{count[kind]:,}", f"{area[kind]:,.1f}"])
        tsv_rows += fields("classes", kind, cells=count[kind], area_um2=f"{area[kind]:.3f}")
    logic = [kind for kind in count if kind is not None and kind not in MACROS and kind not in PHYSICAL]
    logic_cells = sum(count[kind] for kind in logic)
    logic_area = sum(area[kind] for kind in logic)
    all_cells = logic_cells + sum(count[kind] for kind in PHYSICAL)
    all_area = logic_area + sum(area[kind] for kind in PHYSICAL)
    rows.append(["standard cells without taps, fill and decaps", f"{logic_cells:,}", f"{logic_area:,.1f}"])
    rows.append(["standard cells with taps, fill and decaps", f"{all_cells:,}", f"{all_area:,.1f}"])
    tsv_rows += fields("classes", "standard cells without taps, fill and decaps", cells=logic_cells,
                       area_um2=f"{logic_area:.3f}")
    tsv_rows += fields("classes", "standard cells with taps, fill and decaps", cells=all_cells,
                       area_um2=f"{all_area:.3f}")
    for kind in MACROS:
        if count[kind]:
            rows.append([f"{kind} (apart)", f"{count[kind]:,}", f"{area[kind]:,.1f}"])
            tsv_rows += fields("classes", kind, cells=count[kind], area_um2=f"{area[kind]:.3f}")
    rows.append(["instances in no class", f"{len(unclassified)}", ""])
    rst.append(simple_table(["class", "cells", "area (um2)"], rows,
                            f"Cells of ``{args.level}`` by class in ``{final_stage}``."))

    holds = [kind for kind in count if kind is not None and kind.startswith("hold delay cells")]
    hold_total = sum(count[kind] for kind in holds)
    tsv_rows += fields("classes", "hold delay cells, all stages", cells=hold_total,
                       area_um2=f"{sum(area[kind] for kind in holds):.3f}")

    # stage by stage
    rows = []
    unchanged = []
    for stage, new_classes, gone_classes, resized_classes in changes:
        kinds = set(new_classes) | set(gone_classes) | set(resized_classes)
        if not kinds:
            unchanged.append(stage)
            continue
        for kind in sorted(kinds, key=lambda kind: class_rank(kind or "no class", stage_rank)):
            label = kind or "no class"
            rows.append([f"{stage} ({stage_word(stage)})" if stage_word(stage) != stage else stage, label,
                         f"{new_classes[kind]:,}", f"{gone_classes[kind]:,}", f"{resized_classes[kind]:,}"])
            tsv_rows += fields(f"stage {stage}", label, added=new_classes[kind], removed=gone_classes[kind],
                               other_master=resized_classes[kind])
    rst.append(simple_table(["stage", "class", "added", "removed", "other master"], rows,
                            f"Cells of ``{args.level}`` that each stage added, removed or gave another master."
                            + (f" Unchanged: {', '.join(unchanged)}." if unchanged else "")))

    failed = False
    if unclassified:
        print(f"cell_classes: FAIL, {len(unclassified)} instances of {final_stage} in no class, for example:")
        for entry in unclassified[:20]:
            print(f"  {entry}")
        failed = True
    for entry in passing:
        print(f"cell_classes: FAIL, {entry}")
        failed = True

    # power at TT from sign-off
    if args.instances:
        try:
            power_rows, power_tsv, notes = power_tables(args, final, classes)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"cell_classes: FAIL, {error}")
            return 1
        rst.append(power_rows)
        tsv_rows += power_tsv
        for note in notes:
            print(f"cell_classes: {note}")
            if note.startswith("FAIL"):
                failed = True

    with open(args.rst, "w") as handle:
        handle.write("\n".join(rst))
    with open(args.tsv, "w") as handle:
        handle.write("level\ttable\trow\tfield\tvalue\n")
        for row in tsv_rows:
            handle.write("\t".join([args.level] + [str(value) for value in row]) + "\n")

    print(f"cell_classes: {args.level}, {len(final):,} instances in {final_stage}, "
          f"{logic_cells:,} standard cells without taps, fill and decaps ({logic_area:,.1f} um2), "
          f"{hold_total:,} hold delay cells")
    if failed:
        return 1
    print(f"cell_classes: PASS, every instance of {args.level} in a class")
    return 0


def power_tables(args, final, classes):
    """Power by group, and the same sums set against the sign-off report's figures."""
    if not args.report:
        raise ValueError("--instances needs --report")
    with open(args.report) as handle:
        figure = json.load(handle)["figures"]

    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3,
                                      float(row["leakage_w"]) * 1e3, float(row["total_w"]) * 1e3, row["cell"])
    missing = [name for name in final if name not in power]
    extra = [name for name in power if name not in final]
    if missing or extra:
        raise ValueError(f"{args.instances} and the final layout differ: {len(missing)} instances without power "
                         f"(for example {missing[:3]}), {len(extra)} unknown (for example {extra[:3]})")
    masters = [name for name in final if final[name][0] != power[name][4]]
    if masters:
        raise ValueError(f"{len(masters)} instances have another master in {args.instances}, for example {masters[:3]}")

    def group(kind):
        if kind in MACROS:
            return kind
        if kind in ("clock tree", "clock gates"):
            return "clock network"
        if kind in PHYSICAL:
            return "taps, fill and decaps"
        return "logic"

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        keys = [group(kind), "all instances"]
        if kind and kind.startswith("hold delay cells"):
            keys.append("of which hold delay cells")
        for key in keys:
            sums[key][0] += 1
            for index in range(4):
                sums[key][index + 1] += power[name][index]

    rows = []
    tsv = []
    for key in ("SRAMs", "partitions", "clock network", "logic", "taps, fill and decaps", "all instances",
                "of which hold delay cells"):
        if key not in sums:
            continue
        cells, internal, switching, leakage, total = sums[key]
        rows.append([key, f"{cells:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}"])
        tsv += fields("power", key, cells=cells, internal_mw=f"{internal:.6f}", switching_mw=f"{switching:.6f}",
                      leakage_mw=f"{leakage:.6f}", total_mw=f"{total:.6f}")
    text = [simple_table(["group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], rows,
                         f"Power of ``{args.level}`` at TT on the workload, summed from sign-off's instance report. "
                         "The clock network is the clock tree and the clock gates, and logic is every other "
                         "standard cell, registers and hold delay cells included.")]

    # what the report adds to the instances: the stated power of each SRAM, and each partition's own run
    stated = 0.0
    if args.limits:
        with open(args.limits, "rb") as handle:
            stated_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        for name, kind in classes.items():
            if kind == "SRAMs":
                stated += stated_mw.get(final[name][0], 0.0)
    partition_count = sums["partitions"][0]
    partition_mw = 0.0
    if partition_count:
        if not args.partition_report:
            raise ValueError("the level has partitions, so --partition-report is needed")
        with open(args.partition_report) as handle:
            partition_mw = json.load(handle)["figures"]["power_mw"]
    partitions_total = partition_count * partition_mw

    compared = [
        ("internal_power_mw", "internal, all instances", sums["all instances"][1], True),
        ("switching_power_mw", "switching, all instances", sums["all instances"][2], True),
        ("leakage_power_mw", "leakage, all instances", sums["all instances"][3], True),
        ("clock_power_mw", "clock network", sums["clock network"][4], False),
        ("sequential_power_mw + combinational_power_mw", "logic", sums["logic"][4], False),
        ("macro_power_mw", "SRAMs, their stated power and the partitions' own runs",
         sums["SRAMs"][4] + stated + partitions_total, False),
        ("power_mw", "all instances, the stated SRAM power and the partitions' own runs",
         sums["all instances"][4] + stated + partitions_total, True),
    ]
    notes = []
    rows = []
    tolerance = 0.005
    for key, source, ours, binding in compared:
        theirs = sum(figure[part] for part in key.split(" + "))
        difference = ours - theirs
        shown = f"{difference:+.4f}" if abs(difference) >= 5e-5 else "0.0000"
        rows.append([key, f"{theirs:.3f}", source, f"{ours:.3f}", shown])
        tsv += fields("report", key, report_mw=f"{theirs:.6f}", summed_mw=f"{ours:.6f}")
        if binding and abs(difference) > tolerance:
            notes.append(f"FAIL, {key} is {theirs:.4f} mW in {args.report} and {ours:.4f} mW from the instances")
    tsv += fields("report", "stated SRAM power", total_mw=f"{stated:.6f}")
    tsv += fields("report", "partitions' own runs", cells=partition_count, each_mw=f"{partition_mw:.6f}")
    title = f"Sign-off's power figures of ``{args.level}`` against the sums above (mW)."
    if stated:
        title += f" The report adds {stated:g} mW of stated SRAM power from the limits to the SRAMs' Liberty power."
    if partition_count:
        title += f" Each of the {partition_count} partitions counts with the {partition_mw:.2f} mW of its own run."
    text.append(simple_table(["report.json", "value", "summed here from", "sum", "difference"], rows, title))
    notes.append(f"clock network {sums['clock network'][4]:.6f} mW, clock_power_mw {figure['clock_power_mw']:.6f} mW")
    return "\n".join(text), tsv, notes


if __name__ == "__main__":
    sys.exit(main())
