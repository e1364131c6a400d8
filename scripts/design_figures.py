#!/usr/bin/env python3
"""SLVT share, utilization, top channel widths and partition-to-partition nets of the final databases.

Usage: openroad -python -no_init -exit scripts/design_figures.py [--out FILE] [--lef LEF ...] LEVEL=DATABASE ...
LEVEL is accel_lane, accel_sum or accel_top; a DATABASE ending in .def is read over the LEF files.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHANNEL_LIMIT, LOGIC_GAP  # noqa: E402
from odb_levels import (SEQUENTIAL, Failed, Report, arguments, copies, instance_area, is_cell,  # noqa: E402
                        microns2, placed_partitions, read_block)

SLVT_LIMIT = 32.0                                  # percent of cells
UTILIZATION = {"accel_lane": 54.0, "accel_sum": 52.0}
UTILIZATION_TOLERANCE = 2.0                        # percentage points, either way
SCAN_LINK = re.compile(r"^scan_out\[(\d+)\]$")


# SLVT share

def flavours(block):
    cells = 0
    slvt = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if is_cell(master):
            cells += 1
            slvt += master.getName().endswith("_ASAP7_75t_SL")
    return cells, slvt


def check_slvt(report, blocks, levels):
    counts = {level: flavours(block) for level, block in blocks.items()}
    for level, (cells, slvt) in counts.items():
        share = 100.0 * slvt / cells if cells else 100.0
        report.result(share <= SLVT_LIMIT, f"{level} SLVT share",
                      f"{share:.1f}% ({slvt} of {cells} cells) (limit {SLVT_LIMIT:.0f}%)")
    placed = copies(levels, blocks)
    cells = sum(placed[level] * counts[level][0] for level in placed)
    slvt = sum(placed[level] * counts[level][1] for level in placed)
    share = 100.0 * slvt / cells
    report.result(share <= SLVT_LIMIT, "flat SLVT share",
                  f"{share:.1f}% ({slvt} of {cells} cells over "
                  f"{', '.join(f'{placed[level]} x {level}' for level in placed)}) (limit {SLVT_LIMIT:.0f}%)")


# Utilization

def check_utilization(report, level, block):
    core = block.getCoreArea()
    core_area = microns2(block, core.dx() * core.dy())
    if core_area <= 0:
        raise Failed(f"{level} has no core area")
    used = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() != "CORE_SPACER":
            used += instance_area(block, instance)
    measured = 100.0 * used / core_area
    target = UTILIZATION[level]
    inside = abs(measured - target) <= UTILIZATION_TOLERANCE
    report.result(inside, f"{level} utilization",
                  f"{measured:.1f}% ({used:.0f} of {core_area:.0f} um2 of core in cells, taps and macros, "
                  f"fill and decap left out), {'within' if inside else 'outside'} "
                  f"{UTILIZATION_TOLERANCE:.0f} points of the {target:.0f}% target")


# Channels at the top

def box(block, instance):
    bounds = instance.getBBox()
    scale = block.getDbUnitsPerMicron()
    return (bounds.xMin() / scale, bounds.yMin() / scale, bounds.xMax() / scale, bounds.yMax() / scale)


def facing(a, b):
    """The gap between two boxes that face each other across a channel, and the channel's box."""
    if a[1] < b[3] and b[1] < a[3]:
        gap_box = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
        return gap_box[2] - gap_box[0], gap_box
    if a[0] < b[2] and b[0] < a[2]:
        gap_box = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
        return gap_box[3] - gap_box[1], gap_box
    return None, None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_channels(report, block):
    placed = placed_partitions(block)
    partitions = {}
    blocks = {}
    for instance in block.getInsts():
        if instance.getName() in placed:
            partitions[instance.getName()] = box(block, instance)
        elif instance.getMaster().isBlock():
            blocks[instance.getName()] = box(block, instance)
    if len(partitions) < 2:
        raise Failed(f"the top places {len(partitions)} partitions")

    # Partitions that face each other across at most LOGIC_GAP with no block in the gap
    # form a plain channel. Wider gaps hold the top's own logic.
    channels = []
    logic = []
    names = sorted(partitions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            gap, gap_box = facing(partitions[first], partitions[second])
            if gap is None or any(overlaps(partitions[other], gap_box) for other in names
                                  if other not in (first, second)):
                continue
            if gap < 0:
                channels.append((first, second, gap))
            elif gap > LOGIC_GAP or any(overlaps(other, gap_box) for other in blocks.values()):
                logic.append(f"{first}|{second} {gap:.1f} um")
            else:
                channels.append((first, second, gap))
    overlapping = [c for c in channels if c[2] < 0]
    wide = [c for c in channels if c[2] > CHANNEL_LIMIT]
    report.result(bool(channels) and not wide and not overlapping, "plain channels",
                  (", ".join(f"{a}|{b} {gap:.2f} um" for a, b, gap in channels) or "none found")
                  + f" (limit {CHANNEL_LIMIT:.0f} um)")
    report.note("partition gaps holding top logic", ", ".join(logic) or "none")

    # Gaps from each partition to the nearest bank or other macro that faces it. The
    # banks belong to the top's logic, so these have no limit.
    nearest = []
    for name in names:
        gaps = []
        for other, other_box in blocks.items():
            gap, _ = facing(partitions[name], other_box)
            if gap is not None:
                gaps.append((gap, other))
        if gaps:
            gap, other = min(gaps)
            nearest.append(f"{name}|{other} {gap:.1f} um")
    report.note("partition to bank gaps", ", ".join(nearest) or "none facing")


# Nets between partitions

def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def reached_inputs(net, partitions):
    """Partition input pins that a net reaches through combinational top cells."""
    found = []
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in signal_iterms(net):
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            master = instance.getMaster()
            if instance.getName() in partitions:
                found.append((instance.getName(), iterm.getMTerm().getName()))
            elif not master.isBlock() and not SEQUENTIAL.match(master.getName()):
                for output in instance.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def chain_list(chains):
    chains = sorted(chains)
    if len(chains) == 1:
        return f"chain {chains[0]}"
    if chains == list(range(chains[0], chains[-1] + 1)):
        return f"chains {chains[0]} to {chains[-1]}"
    return "chains " + " ".join(str(chain) for chain in chains)


def check_partition_nets(report, block):
    partitions = placed_partitions(block)
    functional = []
    scan_links = []
    for instance in block.getInsts():
        if instance.getName() not in partitions:
            continue
        for iterm in instance.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            source = f"{instance.getName()}/{iterm.getMTerm().getName()}"
            for target, pin in reached_inputs(iterm.getNet(), partitions):
                if target == instance.getName():
                    continue
                link = f"{source} -> {target}/{pin}"
                scan = SCAN_LINK.match(iterm.getMTerm().getName())
                if scan and pin == f"scan_in[{scan.group(1)}]":
                    scan_links.append((instance.getName(), target, int(scan.group(1))))
                else:
                    functional.append(link)

    # Nets from the top that reach several partitions (clock, scan enable, broadcasts)
    shared = 0
    shared_pins = set()
    for net in block.getNets():
        pins = [iterm for iterm in signal_iterms(net) if iterm.getInst().getName() in partitions]
        touched = {iterm.getInst().getName() for iterm in pins}
        if len(touched) > 1 and not any(iterm.isOutputSignal() for iterm in pins):
            shared += 1
            shared_pins |= {re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName()) for iterm in pins}

    report.result(not functional, "partition-to-partition nets",
                  f"{len(functional)} functional connections from a partition output to another partition's input"
                  + (f", e.g. {'; '.join(functional[:3])}" if functional else "") + " (limit 0)")
    hops = {}
    for source, target, chain in scan_links:
        hops.setdefault((source, target), []).append(chain)
    report.note("scan links between partitions",
                f"{len(scan_links)}" + (": " + ", ".join(f"{source} to {target} on {chain_list(chains)}"
                                                         for (source, target), chains in sorted(hops.items()))
                                        if scan_links else ""))
    report.note("top nets shared by partitions", f"{shared}" + (f", to pins {', '.join(sorted(shared_pins))}" if shared else ""))


def main():
    report = Report("build/checks/design_figures.txt", "SLVT share, utilization, channels and partition nets")
    try:
        levels, lefs, out = arguments(sys.argv[1:])
        if out:
            report.path = out
        unknown = set(levels) - {"accel_lane", "accel_sum", "accel_top"}
        if unknown or not levels:
            raise Failed(f"levels {sorted(unknown) or 'none'} given; expected accel_lane, accel_sum and accel_top")
        blocks = {level: read_block(path, lefs) for level, path in levels.items()}
        for level in ("accel_lane", "accel_sum"):
            if level in blocks:
                check_utilization(report, level, blocks[level])
        if "accel_top" in blocks:
            check_channels(report, blocks["accel_top"])
            check_partition_nets(report, blocks["accel_top"])
        check_slvt(report, blocks, levels)
    except Failed as error:
        report.result(False, "read", str(error))
    report.finish()


if __name__ == "__main__":
    main()
