#!/usr/bin/env python3
"""Hold buffers of one level by the kind of path they delay.

Usage: openroad -python -no_init -exit scripts/hold_classes.py [--lef LEF ...] [--out FILE] LEVEL=DATABASE ...
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_levels import Failed, Report, arguments, instance_area, is_cell, read_block  # noqa: E402

HOLD_NAME = re.compile(r"^hold\d+$")
CLASSES = ("scan hop", "SRAM input", "input port", "output port", "functional")


def is_hold(inst):
    return bool(HOLD_NAME.match(inst.getName()))


def buffer_pins(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        raise Failed(f"{inst.getName()} is not a buffer ({inst.getMaster().getName()})")
    return inputs[0], outputs[0]


def chain_source(inst):
    """The first driver ahead of a run of hold buffers: an input port or a cell pin."""
    seen = set()
    while True:
        if inst.getName() in seen:
            raise Failed(f"hold buffers in a loop at {inst.getName()}")
        seen.add(inst.getName())
        net = buffer_pins(inst)[0].getNet()
        if net is None:
            raise Failed(f"{inst.getName()} has an unconnected input")
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            raise Failed(f"net {net.getName()} has no driver")
        driver = drivers[0].getInst()
        if not is_hold(driver):
            return "cell"
        inst = driver


def chain_sinks(inst, sinks):
    """Every pin or port beyond a run of hold buffers."""
    net = buffer_pins(inst)[1].getNet()
    if net is None:
        raise Failed(f"{inst.getName()} has an unconnected output")
    for bterm in net.getBTerms():
        sinks.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        load = iterm.getInst()
        if is_hold(load):
            chain_sinks(load, sinks)
        elif load.getMaster().isBlock():
            sinks.append(("macro", iterm.getMTerm().getName()))
        else:
            sinks.append(("pin", iterm.getMTerm().getName()))
    return sinks


def classify(inst):
    if chain_source(inst) == "port":
        return "input port"
    sinks = chain_sinks(inst, [])
    if not sinks:
        raise Failed(f"{inst.getName()} drives nothing")
    kinds = {kind for kind, _ in sinks}
    if "port" in kinds:
        return "output port"
    if "macro" in kinds:
        return "SRAM input"
    if all(name == "SI" for _, name in sinks):
        return "scan hop"
    return "functional"


def main():
    report = Report("build/checks/hold_classes.txt", "Hold buffers by the kind of path they delay")
    try:
        levels, lefs, out = arguments(sys.argv[1:])
        if out:
            report.path = out
        if not levels:
            raise Failed("no level given")
        for level, path in levels.items():
            block = read_block(path, lefs)
            counts = {name: [0, 0.0] for name in CLASSES}
            cell_area = 0.0
            for inst in block.getInsts():
                if not is_cell(inst.getMaster()):
                    continue
                area = instance_area(block, inst)
                cell_area += area
                if is_hold(inst):
                    kind = classify(inst)
                    counts[kind][0] += 1
                    counts[kind][1] += area
            total = sum(count for count, _ in counts.values())
            report.note(f"{level} hold buffers", f"{total} cells of {cell_area:.1f} um2 standard-cell area")
            for name in CLASSES:
                count, area = counts[name]
                report.note(f"{level} {name}", f"{count} cells, {area:.1f} um2, "
                            f"{100.0 * area / cell_area:.2f}% of cell area")
    except Failed as error:
        report.result(False, "hold classes", str(error))
    report.finish()


main()
