#!/usr/bin/env python3
"""Cells and flops of each unit from a hierarchical Yosys stat report."""

import argparse
import re
import sys

UNITS = [
    ("hash and slot history", r"u_datapath\.u_hash"),
    ("select and stretch", r"u_datapath\.u_select_stretch"),
    ("mixer", r"u_datapath\.u_mixer"),
    ("squash", r"u_datapath\.u_squash"),
    ("decoder", r"u_datapath\.u_decoder"),
    ("node update and hold register", r"u_datapath\.u_node_update"),
    ("clear engine", r"u_datapath\.u_clear_engine"),
    ("counter bank wrappers and collars", r"u_datapath\.g_counter_bank\[\d+\]\.u_cnt"),
    ("weight bank wrappers and collars", r"u_datapath\.g_weight_bank\[\d+\]\.u_wgt"),
    ("slot queues, packers and byte FIFOs", r"u_ctrl\.g_slot\[\d+\]\.u_(slot|queue)"),
    ("issue and output FIFO", r"u_ctrl\.u_(issue|out_fifo)"),
]
FLOP = re.compile(r"^(DFF|SDF|ICG)")
BUFFER = re.compile(r"^BUF")


def parse(path):
    """{module: (cells, flops, buffers, {child: count})} with counts local to each module."""
    modules = {}
    name = None
    for line in open(path):
        if line.startswith("=== design hierarchy"):
            break
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = [0, 0, 0, {}]
            continue
        if name is None:
            continue
        row = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if not row:
            continue
        count, area, cell = int(row.group(1)), row.group(2), row.group(3)
        if cell == "cells":
            continue
        if "$" in cell or cell in modules:
            modules[name][3][cell] = count
        elif area != "-" or cell.endswith(("_R", "_L", "_SL")):
            modules[name][0] += count
            if FLOP.match(cell):
                modules[name][1] += count
            if BUFFER.match(cell):
                modules[name][2] += count
    return modules


def total(modules, name, seen=None):
    cells, flops, buffers, children = modules[name]
    for child, count in children.items():
        if child in modules:
            sub = total(modules, child)
            cells += count * sub[0]
            flops += count * sub[1]
            buffers += count * sub[2]
    return cells, flops, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--top", default="cmd_lane")
    arguments = parser.parse_args()
    modules = parse(arguments.stat)
    if arguments.top not in modules:
        sys.exit(f"unit_sizes: no module {arguments.top} in {arguments.stat}")
    rows = []
    counted = [0, 0, 0]
    for label, pattern in UNITS:
        names = [name for name in modules if re.fullmatch(pattern, name.split("$", 1)[-1].removeprefix(arguments.top + "."))]
        if not names:
            sys.exit(f"unit_sizes: no module for {label} ({pattern})")
        sums = [sum(total(modules, name)[index] for name in names) for index in range(3)]
        rows.append((label, *sums))
        counted = [a + b for a, b in zip(counted, sums)]
    whole = total(modules, arguments.top)
    rows.append(("lane top, port slices and the rest", *[a - b for a, b in zip(whole, counted)]))
    rows.append(("lane", *whole))
    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width} ====== ====== ======="
    print(rule)
    print(f"{'Unit':<{width}} Cells  Flops  Buffers")
    print(rule)
    for label, cells, flops, buffers in rows:
        print(f"{label:<{width}} {cells:<6} {flops:<6} {buffers}")
    print(rule)


if __name__ == "__main__":
    main()
