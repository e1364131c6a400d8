#!/usr/bin/env python3
"""Port budgets of a partition, read from its SDC and the top's clock budget file."""
import argparse
import re
import subprocess
import sys
import tomllib

from sdc_record import SdcError, def_pins, read_sdc, source_variables

INTERFACES = {
    "accel_lane": [
        ("clock", ["clk"]),
        ("reset", ["rst_n"]),
        ("scan", ["scan_en", "scan_in[*]", "scan_out[*]"]),
        ("pass control", ["pass_*", "lane_*", "clamp_pulse"]),
        ("gather requests", ["req_*", "rsp_*"]),
        ("twiddle words", ["twd_*"]),
        ("spectra", ["spec_*"]),
    ],
    "accel_sum": [
        ("clock", ["clk"]),
        ("reset", ["rst_n"]),
        ("scan", ["scan_en", "scan_in[*]", "scan_out[*]"]),
        ("spectra", ["spec_*"]),
        ("settings copies", ["set_*", "seg_done*"]),
        ("candidates", ["cand_*"]),
        ("status", ["sum_busy"]),
    ],
}
MODES = ("func", "shift")
BUDGET_KIND = {"accel_lane": "lane", "accel_sum": "sum"}


def fail(message):
    print(f"FAIL partition budgets: {message}")
    sys.exit(1)


def matches(pattern, name):
    expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git: {error}")
    return head.stdout.strip() + (" with local changes" if state.stdout.strip() else "")


def placed_instances(netlist, module):
    pattern = re.compile(rf"^\s*{module}\s+(\S+)\s*\(")
    found = []
    try:
        with open(netlist) as source:
            for line in source:
                match = pattern.match(line)
                if match:
                    found.append(match.group(1))
    except OSError as error:
        fail(str(error))
    if not found:
        fail(f"{netlist} places no {module}")
    return sorted(found)


def read_insertion(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^insertion_ps\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    sinks = re.search(r"^sinks\s+(\d+)", text, re.M)
    if not match or not sinks:
        fail(f"{path} has no insertion_ps or sinks line")
    return [float(value) for value in match.groups()], int(sinks.group(1))


def read_tolerance(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^set budget_tolerance\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        fail(f"{path} sets no budget_tolerance")
    return float(match.group(1))


def window(constraints, port, direction, period):
    """A port's window in one mode, from the reference edge, in ps."""
    if port in constraints.clock_ports():
        return "clock"
    table = constraints.input_delays if direction == "input" else constraints.output_delays
    delays = table.get(port)
    if not delays or {side for _, side in delays} != {"max", "min"} or len({clock for clock, _ in delays}) != 1:
        fail(f"{port} has no single-clock {direction} delay with max and min")
    clock = next(iter(delays))[0]
    largest, reference = delays[(clock, "max")]
    smallest, _ = delays[(clock, "min")]
    if not reference.startswith("mean_arrival:"):
        fail(f"{port}: its delay counts from {reference or 'the clock edge'}, not the mean clock arrival")
    if direction == "input":
        text = f"{smallest:g} to {largest:g}"
    else:
        text = f"{-smallest:g} to {period - largest:g}"
    if port in constraints.case:
        text = f"held at {constraints.case[port]}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(INTERFACES))
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's final DEF, for its ports")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--clock-budget", required=True, help="the top's tree stage budget file")
    parser.add_argument("--insertion", required=True, help="the partition's finish-stage insertion file")
    parser.add_argument("--tolerance-from", required=True, help="the clock report that judges the pin budget")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--signoff", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    # Inputs
    try:
        pins = def_pins(arguments.def_file)
        ports = [(pin["name"], pin["direction"]) for pin in pins]
        constraints = {mode: read_sdc(path, ports) for mode, path in zip(MODES, arguments.sdc)}
        budget = source_variables(arguments.clock_budget, [
            "common_target", f"{BUDGET_KIND[level]}_insertion", f"{BUDGET_KIND[level]}_clock_budget",
            "insertion_tolerance"])
    except SdcError as error:
        fail(str(error))
    for mode, path in zip(MODES, arguments.sdc):
        if f".{mode}." not in path:
            fail(f"{path} is not the {mode} mode's SDC")
    insertion, sinks = read_insertion(arguments.insertion)
    tolerance = read_tolerance(arguments.tolerance_from)
    instances = placed_instances(arguments.top_netlist, level)
    pin_budget = budget[f"{BUDGET_KIND[level]}_clock_budget"]
    used_insertion = budget[f"{BUDGET_KIND[level]}_insertion"]
    if pin_budget != budget["common_target"] - used_insertion:
        fail(f"{arguments.clock_budget}: pin budget {pin_budget:g} is not {budget['common_target']:g} - {used_insertion:g}")

    # Clock, derates and boundary conditions, alike in both modes apart from the period
    clocks = {mode: constraints[mode].clocks for mode in MODES}
    if any(list(clocks[mode]) != ["clk"] for mode in MODES):
        fail(f"expected the one clock clk, found {', '.join(sorted(set(clocks['func']) | set(clocks['shift'])))}")
    period = {mode: clocks[mode]["clk"]["period"] for mode in MODES}
    uncertainty = {side: clocks["func"]["clk"][side] for side in ("setup", "hold")}
    if any(clocks["shift"]["clk"][side] != uncertainty[side] for side in uncertainty) or None in uncertainty.values():
        fail("the clock uncertainty differs between the modes or is missing")
    derates = constraints["func"].derates
    if derates != constraints["shift"].derates or not derates:
        fail("the derates differ between the modes or are missing")
    drivers = {driver for mode in MODES for driver in constraints[mode].drivers.values()}
    loads = {load for mode in MODES for load in constraints[mode].loads.values()}
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    for mode in MODES:
        if set(constraints[mode].drivers) != set(inputs) or set(constraints[mode].loads) != set(outputs):
            fail(f"{mode}: not every input has a driving cell and every output a load")
    if len(drivers) != 1 or len(loads) != 1:
        fail(f"expected one driving cell and one load, found {sorted(drivers)} and {sorted(loads)}")
    driver, driver_pin = drivers.pop()
    load = loads.pop()

    # Ports by interface, a bus on one row where its bits share their windows
    rows = []
    assigned = set()
    for interface, patterns in INTERFACES[level]:
        names = [name for name, _ in ports if any(matches(pattern, name) for pattern in patterns)]
        groups = {}
        for name in names:
            if name in assigned:
                fail(f"{name} matches two interfaces")
            assigned.add(name)
            direction = dict(ports)[name]
            windows = tuple(window(constraints[mode], name, direction, period[mode]) for mode in MODES)
            base, bit = bus(name)
            groups.setdefault((base, direction, windows), []).append(bit)
        for (base, direction, windows), bits in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
            if bits == [None]:
                label, width = base, 1
            else:
                bits = sorted(bits)
                label = f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
                width = len(bits)
                if bits != list(range(bits[0], bits[-1] + 1)):
                    fail(f"{base}: bits {bits} do not run contiguously")
            rows.append((interface, label, "in" if direction == "input" else "out", width) + windows)
    unassigned = [name for name, _ in ports if name not in assigned]
    if unassigned:
        fail(f"no interface for {', '.join(unassigned[:5])}")

    # The sign-off configuration states the same budgets, driver and load again
    try:
        with open(arguments.signoff, "rb") as source:
            configuration = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
    port_entries = configuration.get("timing", {}).get("port", [])
    if len(port_entries) != 1:
        fail(f"{arguments.signoff}: expected one [[timing.port]] entry")
    entry = port_entries[0]
    some_input = next(name for name in inputs if name not in constraints["func"].clock_ports()
                      and name not in constraints["func"].case)
    some_output = outputs[0]
    sdc_input = [constraints["func"].input_delays[some_input][("clk", side)][0] / 1000 for side in ("min", "max")]
    sdc_output = [constraints["func"].output_delays[some_output][("clk", side)][0] / 1000 for side in ("min", "max")]
    if (entry.get("input_ns") != sdc_input or entry.get("output_ns") != sdc_output
            or entry.get("driver") != driver or entry.get("load_ff") != load):
        fail(f"{arguments.signoff} states other port budgets than the SDC ({entry} against input {sdc_input} ns, "
             f"output {sdc_output} ns, {driver}, {load:g} fF)")

    # Report
    lines = []
    title = f"{level} port budgets"
    lines += [title, "=" * len(title), ""]
    lines.append(f"Placed in accel_top as {', '.join(instances)}, every copy with these budgets.")
    lines.append(f"Generated by scripts/partition_budgets.py at commit {commit()} from")
    lines.append(f"{', '.join(constraints['func'].files + constraints['shift'].files[:1])},")
    lines.append(f"{arguments.clock_budget} and {arguments.insertion}.")
    lines.append("Times in ps, loads in fF.")
    lines.append("")
    lines.append("Reference")
    lines.append("  Every window counts from the mean clock arrival at the partition's own registers")
    lines.append("  (at_mean_arrival clk in the SDC): a register near that mean, picked on the built tree.")
    lines.append("")
    lines.append("Clock")
    lines.append(f"  clk, period {period['func']:g} in func mode and {period['shift']:g} in shift mode")
    lines.append(f"  uncertainty {uncertainty['setup']:g} setup, {uncertainty['hold']:g} hold")
    for derate in derates:
        cells = f" on {', '.join(derate['cells'])}" if derate["cells"] else ""
        lines.append(f"  derate {derate['side']} {derate['kind']} delay {derate['value']:g}{cells}")
    lines.append("")
    lines.append("Clock-pin latency budget (SS, from the top's clk pin to this partition's clk pin)")
    lines.append(f"  {pin_budget:g} within {tolerance:g}, so {pin_budget - tolerance:g} to {pin_budget + tolerance:g}")
    lines.append(f"  the common target {budget['common_target']:g} less this partition's mean insertion of"
                 f" {used_insertion:g} from its own clk pin")
    lines.append(f"  (finish stage at SS: mean {insertion[0]:g}, least {insertion[1]:g}, greatest {insertion[2]:g}"
                 f" over {sinks} sinks; the tree stage stops beyond {budget['insertion_tolerance']:g} of the mean)")
    lines.append("")
    lines.append("Boundary")
    lines.append(f"  every input driven by {driver}{' pin ' + driver_pin if driver_pin else ''},"
                 f" every output loaded with {load:g} fF")
    lines.append("")
    lines.append("Modes")
    for mode in MODES:
        held = ", ".join(f"{name} held at {value}" for name, value in sorted(constraints[mode].case.items()))
        lines.append(f"  {mode}: {held or 'no port held'}")
    lines.append("")
    lines.append("Ports")
    lines.append(f"  The SDC sets input delays of {sdc_input[1] * 1000:g} (max) and {sdc_input[0] * 1000:g} (min),"
                 f" and output delays of {sdc_output[1] * 1000:g} (max) and {sdc_output[0] * 1000:g} (min).")
    lines.append("  An input arrives within its window after the reference edge. An output changes no")
    lines.append("  earlier than the first figure and is stable by the second, which leaves the rest of")
    lines.append("  the period to the top. A held port is a constant of the mode (case analysis).")
    lines.append("")
    header = ("interface", "port", "dir", "width", "func", "shift")
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"PASS {level} budgets: {len(rows)} rows for {len(ports)} ports in {arguments.out}")


if __name__ == "__main__":
    main()
