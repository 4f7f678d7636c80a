#!/usr/bin/env python3
"""Repair buffers and inverters of a layout netlist, by the repair that named them and by the
path of the net that they buffer: what drives the tree of buffers and what it feeds."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
OUTPUT_PORTS = set()
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|split|wire)(\d+)$")
# cells that a buffered net passes through on its way from the driver to the loads
THROUGH = re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d+$|^(input|output)\d+$")


def macro_outputs(lef_paths):
    """Output pins of each macro in the LEF files: the partition's abstract and the SRAMs."""
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1].startswith("OUTPUT"):
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def nets_of(expression):
    expression = expression.strip().strip("{}")
    return [name.strip() for name in re.split(r",(?![^\[]*\])", expression) if name.strip()]


def read_netlist(path, outputs):
    text = open(path).read()
    header_end = text.index(");", text.index("module ")) + 2
    body = text[header_end:]
    for name in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", body, re.M):
        OUTPUT_PORTS.add(name.lstrip("\\"))
    cells, driver, loads = {}, {}, collections.defaultdict(list)
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: nets_of(expression) for pin, expression in CONNECTION.findall(connections)}
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            is_output = pin in outputs[master] if master in outputs else pin in CELL_OUTPUTS
            for net in nets:
                if is_output:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, driver, loads


def root_of(cells, driver, net):
    """The driver of a buffered net, behind repair and port buffers."""
    for _ in range(256):
        if net not in driver:
            if net.startswith(("1'b", "\\<const")):
                return "constant"
            return "input port"
        name, pin = driver[net]
        if THROUGH.match(name):
            pins = cells[name][1]
            if "A" not in pins:
                return "unknown"
            net = pins["A"][0]
            continue
        master = cells[name][0]
        if master.startswith("SDFH"):
            return "register"
        if master.startswith("fakeram"):
            return "SRAM"
        if master.startswith("ropc_"):
            return "partition pin"
        if master.startswith("ICG"):
            return "clock gate"
        return "logic"
    return "unknown"


def sinks_of(cells, loads, net, seen=None):
    """The kinds of load at the end of a buffer tree."""
    seen = seen if seen is not None else set()
    kinds = set()
    if re.sub(r"\[\d+\]$", "", net.lstrip("\\")) in OUTPUT_PORTS:
        kinds.add("output port")
    for name, pin in loads.get(net, []):
        if name in seen:
            continue
        seen.add(name)
        master = cells[name][0]
        if THROUGH.match(name):
            out = cells[name][1].get("Y")
            if out:
                kinds |= sinks_of(cells, loads, out[0], seen)
            else:
                kinds.add("unknown")
        elif master.startswith("SDFH"):
            kinds.add("register")
        elif master.startswith("fakeram"):
            kinds.add("SRAM")
        elif master.startswith("ropc_"):
            kinds.add("partition pin")
        elif master.startswith(("HB", "BUF")) and re.match(r"^(hold\d+|eco_hold_\d+)$", name):
            kinds.add("hold cell")
        else:
            kinds.add("logic")
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF of the macros (partition abstract, SRAMs), for their pin directions")
    parser.add_argument("--top", type=int, default=12, help="paths to list")
    args = parser.parse_args()
    outputs = macro_outputs(args.lef)
    if not outputs:
        print("repair_buffer_paths: no macro output pin in the LEF files", file=sys.stderr)
        return 1
    cells, driver, loads = read_netlist(args.netlist, outputs)
    unknown = sorted({cells[name][0] for name in cells
                      if cells[name][0].startswith(("fakeram", "ropc_")) and cells[name][0] not in outputs})
    if unknown:
        print(f"repair_buffer_paths: no LEF for {', '.join(unknown)}", file=sys.stderr)
        return 1
    repair = [name for name in cells if REPAIR.match(name)]
    if not repair:
        print(f"repair_buffer_paths: no repair buffer in {args.netlist}", file=sys.stderr)
        return 1
    kinds = collections.Counter()
    paths = collections.Counter()
    for name in repair:
        pins = cells[name][1]
        if "A" not in pins or "Y" not in pins:
            print(f"repair_buffer_paths: {name} has no A or Y connection", file=sys.stderr)
            return 1
        kinds[REPAIR.match(name).group(1)] += 1
        start = root_of(cells, driver, pins["A"][0])
        ends = sinks_of(cells, loads, pins["Y"][0])
        if not ends:
            print(f"repair_buffer_paths: {name} drives nothing", file=sys.stderr)
            return 1
        paths[f"{start} to {' and '.join(sorted(ends))}"] += 1
    print(f"{len(repair)} repair buffers and inverters in {args.netlist}")
    print("by the repair that named them:")
    for kind, count in kinds.most_common():
        print(f"{count:7d}  {kind}")
    print("by path (driver behind the buffers, to the loads at the end of the tree):")
    for path, count in paths.most_common(args.top):
        print(f"{count:7d}  {path}")
    rest = sum(paths.values()) - sum(count for _, count in paths.most_common(args.top))
    if rest:
        print(f"{rest:7d}  other paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
