#!/usr/bin/env python3
"""Hold delay cells of a layout netlist, by the path that each chain of them lies on."""

import argparse
import collections
import re
import sys

HOLD = re.compile(r"^(hold\d+|eco_hold_\d+)$")
PASS_THROUGH = re.compile(r"^(hold\d+|eco_hold_\d+|input\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def nets_of(expression):
    expression = expression.strip().strip("{}")
    return [name.strip() for name in re.split(r",(?![^\[]*\])", expression) if name.strip()]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            pins[pin] = nets_of(expression)
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            macro_output = master.startswith(("fakeram", "ropc_")) and re.match(r"(rd_out|.*_out|.*_ready|.*_valid|scan_out)", pin)
            for net in nets:
                if pin in OUTPUTS or macro_output:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, driver, loads


def source_of(cells, driver, net):
    """What starts the path into a chain of hold cells: a port group, a register or a cell type."""
    for _ in range(64):
        if net not in driver:
            port = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
            return "input " + re.sub(r"\d+", "N", port)
        name, pin = driver[net]
        master = cells[name][0]
        if PASS_THROUGH.match(name):
            net = cells[name][1]["A"][0]
            continue
        if master.startswith("SDFH"):
            return "register"
        if master.startswith(("fakeram", "ropc_")):
            return "macro"
        ports = ports_behind(cells, driver, name, 2)
        if ports:
            return "input " + " or ".join(sorted(ports)) + " through logic"
        return "logic"
    return "unknown"


def ports_behind(cells, driver, name, depth):
    """Input port groups within a few gates behind a logic cell, through port buffers."""
    found = set()
    for pin, nets in cells[name][1].items():
        if pin in OUTPUTS:
            continue
        for net in nets:
            while net in driver and PASS_THROUGH.match(driver[net][0]):
                net = cells[driver[net][0]][1]["A"][0]
            if net not in driver:
                if not net.startswith(("1'b", "\\<const")):
                    found.add(re.sub(r"\d+", "N", re.sub(r"\[\d+\]$", "", net.lstrip("\\"))))
            elif depth > 1:
                upstream = driver[net][0]
                if not cells[upstream][0].startswith(("SDFH", "fakeram", "ropc_", "ICG")):
                    found |= ports_behind(cells, driver, upstream, depth - 1)
    return found


def sink_of(cells, loads, net):
    """What the chain feeds: register D or SI, a macro pin, or logic."""
    kinds = set()
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if HOLD.match(name):
            kinds.add(sink_of(cells, loads, cells[name][1]["Y"][0]))
        elif master.startswith("SDFH"):
            kinds.add("register " + pin)
        elif master.startswith("fakeram"):
            kinds.add("SRAM pin")
        elif master.startswith("ropc_"):
            kinds.add("partition pin")
        else:
            kinds.add("logic")
    return ", ".join(sorted(kinds)) or "nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, driver, loads = read_netlist(args.netlist)
    holds = [name for name in cells if HOLD.match(name)]
    if not holds:
        print(f"hold_cell_paths: no hold cell in {args.netlist}", file=sys.stderr)
        return 1
    groups = collections.Counter()
    for name in holds:
        pins = cells[name][1]
        if "A" not in pins or "Y" not in pins:
            print(f"hold_cell_paths: {name} has no A or Y connection", file=sys.stderr)
            return 1
        start = source_of(cells, driver, pins["A"][0])
        end = sink_of(cells, loads, pins["Y"][0])
        if start == "register" and end == "register SI":
            path = "shift path, register to register SI"
        elif start.startswith("input"):
            path = f"{start} to {end}"
        else:
            path = f"{start} to {end}"
        groups[path] += 1
    print(f"{len(holds)} hold delay cells in {args.netlist}")
    for path, count in groups.most_common():
        print(f"{count:7d}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
