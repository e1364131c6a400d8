#!/usr/bin/env python3
"""Hold-buffer area per level and over the flat design.

Usage: openroad -python -no_init -exit scripts/hold_buffers.py [--out FILE] [--lef LEF ...] LEVEL=DATABASE ...
LEVEL is accel_lane, accel_sum or accel_top; a DATABASE ending in .def is read over the LEF files.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_levels import Failed, Report, arguments, copies, instance_area, is_cell, read_block  # noqa: E402

LIMIT = 10.0    # percent of the level's standard-cell area

# repair_timing -hold names each buffer that it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")


def measure(block):
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if not is_cell(master):
            continue
        area = instance_area(block, instance)
        cell_area += area
        if HOLD_NAME.match(instance.getName()):
            hold_area += area
            hold_count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    return cell_area, hold_area, hold_count, masters


def main():
    report = Report("build/checks/hold_buffers.txt", "Hold-buffer area, as a share of standard-cell area "
                    "(macros, partitions, fill and taps left out)")
    try:
        levels, lefs, out = arguments(sys.argv[1:])
        if out:
            report.path = out
        if not levels:
            raise Failed("no level given")
        blocks = {}
        figures = {}
        for level, path in levels.items():
            blocks[level] = read_block(path, lefs)
            cell_area, hold_area, hold_count, masters = measure(blocks[level])
            figures[level] = (cell_area, hold_area)
            share = 100.0 * hold_area / cell_area if cell_area else 100.0
            kinds = ", ".join(f"{count} {name}" for name, count in sorted(masters.items())) or "none"
            report.result(share < LIMIT, f"{level} hold buffers",
                          f"{share:.2f}% ({hold_count} cells, {hold_area:.1f} of {cell_area:.1f} um2; {kinds}) "
                          f"(limit {LIMIT:.0f}%)")

        counts = copies(levels, blocks)
        cell_area = sum(counts[level] * figures[level][0] for level in counts)
        hold_area = sum(counts[level] * figures[level][1] for level in counts)
        share = 100.0 * hold_area / cell_area
        placed = ", ".join(f"{counts[level]} x {level}" for level in counts)
        report.result(share < LIMIT, "flat hold buffers",
                      f"{share:.2f}% ({hold_area:.1f} of {cell_area:.1f} um2 over {placed}) (limit {LIMIT:.0f}%)")
    except Failed as error:
        report.result(False, "read", str(error))
    report.finish()


if __name__ == "__main__":
    main()
