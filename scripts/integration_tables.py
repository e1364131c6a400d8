#!/usr/bin/env python3
"""Tables of the integration notes, read from a finished build."""
import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

from sdc_record import SdcError, def_pins, read_sdc, source_variables

LEVELS = ("accel_top", "accel_lane", "accel_sum")
PARTITIONS = ("accel_lane", "accel_sum")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
TOP_INTERFACES = [
    ("time series in", ["ts_*"]),
    ("candidates out", ["cand_*"]),
    ("AHB-Lite", ["hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]", "hready", "hwdata[*]", "hrdata[*]",
                  "hreadyout", "hresp"]),
    ("core clock and reset", ["clk", "rst_n"]),
    ("fabric clock and reset", ["hclk", "hresetn"]),
    ("scan", ["scan_*"]),
]


def fail(message):
    print(f"FAIL integration tables: {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        fail(str(error))


def read_toml(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(str(error))


def matches(pattern, name):
    return re.fullmatch("".join(".*" if char == "*" else re.escape(char) for char in pattern), name) is not None


def compact(names):
    """Port names with each bus's contiguous bits as one range, in their first order."""
    buses = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
            continue
        bits = sorted(bits)
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(f"``{part}``" for part in parts)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}".rstrip())
    return lines + [""]


def section(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def fmt(value, digits=1):
    return f"{value:,.{digits}f}"


# Top DEF: die, notch, placed partitions and banks, pins and the supply stripes
def read_top_def(path):
    die = None
    notch = None
    units = None
    placed = {}
    stripes = collections.defaultdict(list)
    section_name = None
    net = None
    try:
        source = open(path)
    except OSError as error:
        fail(str(error))
    with source:
        for line in source:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if die is None:
                match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
                continue
            match = re.match(r"^(BLOCKAGES|COMPONENTS|SPECIALNETS|NETS|PINS) ", line)
            if match:
                section_name = match.group(1)
                continue
            if line.startswith("END "):
                section_name = None
                continue
            if section_name == "BLOCKAGES":
                match = re.match(r"\s*- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    box = tuple(int(value) / units for value in match.groups()[1:])
                    if notch is not None and box != notch:
                        fail(f"{path}: blockages of more than one rectangle")
                    notch = box
            elif section_name == "COMPONENTS":
                match = re.match(r"\s*- (u_lane\d+|u_sum|u_bank\d+/u_ram) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)",
                                 line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    placed[name] = (master, int(x) / units, int(y) / units, orientation)
            elif section_name == "SPECIALNETS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                                  line)
                if match and net:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes[(layer, net)].append(
                        (int(width) / units, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    if die is None or notch is None:
        fail(f"{path}: no die area or no notch blockage")
    if not placed or not stripes:
        fail(f"{path}: no placed partitions or no M8 and M9 stripes")
    return die, notch, placed, stripes


def die_size(path):
    try:
        with open(path) as source:
            for line in source:
                match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    return [int(value) / 1000 for value in match.groups()[2:]]
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        fail(str(error))
    fail(f"{path} has no DIEAREA")


def outline_tables(die, notch, placed, sizes):
    width, height = die[2], die[3]
    notch_x, notch_y = notch[0], notch[1]
    if notch[2:] != (width, height):
        fail("the notch does not reach the die's northeast corner")
    corners = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    names = ["southwest corner", "southeast corner", "east edge at the notch", "inner corner, at the notch",
             "north edge at the notch", "northwest corner"]
    rows = [[name, f"{x:.3f}", f"{y:.3f}"] for name, (x, y) in zip(names, corners)]
    area = width * height - (width - notch_x) * (height - notch_y)
    lines = list_table(["Corner of the L", "x (µm)", "y (µm)"], rows, [40, 30, 30])
    lines.append(f"The bounding box is {width:.3f} x {height:.3f} µm and the notch {width - notch_x:.3f} x "
                 f"{height - notch_y:.3f} µm, from ({notch_x:.3f}, {notch_y:.3f}) to ({width:.3f}, {height:.3f}), "
                 f"which leaves {fmt(area)} µm² of die. Every layer, M1 to M9 and the pad layer, is blocked over "
                 "the notch.")
    lines.append("")
    rows = []
    for name in sorted(placed, key=lambda name: (not name.startswith("u_lane"), name)):
        master, x, y, orientation = placed[name]
        if master not in PARTITIONS:
            continue
        size_x, size_y = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        rows.append([f"``{name}``", f"``{master}``", f"({x:.3f}, {y:.3f})", f"({x + size_x:.3f}, {y + size_y:.3f})",
                     ORIENTATIONS.get(orientation, orientation)])
    if len(rows) != 5:
        fail(f"expected five placed partitions, found {len(rows)}")
    banks = sorted(name for name in placed if name.startswith("u_bank"))
    bank_x = [placed[name][1] for name in banks]
    lines += list_table(["Instance", "Module", "Lower left (µm)", "Upper right (µm)", "Orientation"], rows,
                        [16, 18, 24, 24, 18])
    lines.append(f"The {len(banks)} sample banks (``u_bank0`` to ``u_bank{len(banks) - 1}``) stand in one row at "
                 f"y = {placed[banks[0]][2]:.3f} µm, from x = {min(bank_x):.3f} µm to "
                 f"{max(bank_x) + sizes['fakeregfile_64x64'][0]:.3f} µm, just south of the inner corner.")
    lines.append("")
    return lines


def edge_of(pin, die, notch):
    x, y = pin["x"], pin["y"]
    close = 0.5
    if abs(x - notch[0]) < close and y > notch[1] - close:
        return "notch, west side", "y", notch[0]
    if abs(y - notch[1]) < close and x > notch[0] - close:
        return "notch, south side", "x", notch[1]
    if x < close:
        return "west", "y", 0.0
    if y < close:
        return "south", "x", 0.0
    if abs(x - die[2]) < close:
        return "east", "y", die[2]
    if abs(y - die[3]) < close:
        return "north", "x", die[3]
    fail(f"pin {pin['name']} at ({x}, {y}) is on no edge")


def pin_tables(pins, die, notch):
    rows = []
    assigned = set()
    for interface, patterns in TOP_INTERFACES:
        chosen = [pin for pin in pins if any(matches(pattern, pin["name"]) for pattern in patterns)]
        if not chosen:
            fail(f"no pin of the {interface}")
        by_edge = collections.OrderedDict()
        for pin in chosen:
            if pin["name"] in assigned:
                fail(f"pin {pin['name']} matches two interfaces")
            assigned.add(pin["name"])
            edge, axis, _ = edge_of(pin, die, notch)
            by_edge.setdefault((edge, pin["layer"], axis), []).append(pin)
        for (edge, layer, axis), group in by_edge.items():
            positions = [pin[axis] for pin in group]
            group.sort(key=lambda pin: pin[axis])
            rows.append([interface, compact([pin["name"] for pin in group]), edge, layer,
                         f"{axis} = {min(positions):.3f} to {max(positions):.3f}", str(len(group))])
    missing = [pin["name"] for pin in pins if pin["name"] not in assigned]
    if missing:
        fail(f"no interface for pins {', '.join(missing[:5])}")
    return list_table(["Interface", "Ports", "Edge", "Layer", "Position (µm)", "Pins"], rows,
                      [14, 38, 14, 8, 18, 8])


def grid_tables(stripes, settings_file, signoff_top):
    rows = []
    pitches = {}
    for layer in ("M8", "M9"):
        centres = {}
        for net in ("VDD", "VSS"):
            shapes = [shape for shape in stripes.get((layer, net), []) if shape[0] > 0]
            if not shapes:
                fail(f"no {net} stripe on {layer}")
            vertical = {shape[1] == shape[3] for shape in shapes}
            if len(vertical) != 1:
                fail(f"{net} stripes on {layer} run both ways")
            vertical = vertical.pop()
            widths = {shape[0] for shape in shapes}
            if len(widths) != 1:
                fail(f"{net} stripes on {layer} have widths {sorted(widths)}")
            values = sorted({shape[1] if vertical else shape[2] for shape in shapes})
            steps = collections.Counter(round(b - a, 3) for a, b in zip(values, values[1:]))
            pitch = steps.most_common(1)[0][0] if steps else 0.0
            pitches[(layer, net)] = pitch
            centres[net] = values
            rows.append([layer, net, "vertical" if vertical else "horizontal", f"{widths.pop():.3f}",
                         f"{pitch:.3f}", f"{values[0]:.3f}", str(len(values))])
        gap = min(abs(a - b) for a in centres["VDD"] for b in centres["VSS"])
        rows[-1].append(f"{gap:.3f}")
        rows[-2].append(f"{gap:.3f}")
    lines = list_table(["Layer", "Net", "Direction", "Width (µm)", "Pitch (µm)", "First centre (µm)", "Stripes",
                        "VDD to VSS (µm)"], rows, [8, 8, 14, 12, 12, 16, 10, 14])

    # Bumps, as the sign-off's IR analysis takes them
    settings = source_variables(settings_file, ["bump_pitch", "bump_size", "supply_voltage"])
    text = read_text(signoff_top)
    configuration = read_toml(signoff_top)
    sources = configuration.get("power", {}).get("sources", {})
    rows = []
    for net in ("VDD", "VSS"):
        match = re.search(rf"^# {net}: (\d+) bumps, (\d+) points", text, re.M)
        points = sources.get(net, [])
        if not match or int(match.group(2)) != len(points) or not points:
            fail(f"{signoff_top}: the {net} sources and their count line disagree")
        rows_y = sorted({round(point[2], 3) for point in points})
        clusters = [[rows_y[0]]]
        for value in rows_y[1:]:
            if value - clusters[-1][-1] > settings["bump_size"]:
                clusters.append([value])
            else:
                clusters[-1].append(value)
        centres = [sum(cluster) / len(cluster) for cluster in clusters]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if steps != {settings["bump_pitch"]}:
            fail(f"{net} bump rows stand {sorted(steps)} µm apart, settings.tcl says {settings['bump_pitch']:g}")
        rows.append([net, match.group(1), match.group(2), f"{settings['bump_pitch']:g}", f"{settings['bump_size']:g}",
                     f"{centres[0]:.3f}"])
    lines += list_table(["Rail", "Bumps", "Feed points on M9", "Pitch (µm)", "Bump size (µm)",
                         "First bump row, y (µm)"], rows, [10, 12, 20, 14, 16, 28])
    return lines


def ir_table(build, signoff_dir):
    rows = []
    drops = {}
    for level in LEVELS:
        report = read_json(os.path.join(build, "signoff", level, "report.json"))
        limits = read_toml(os.path.join(signoff_dir, f"{level}.limits.toml"))
        limit = limits.get("limits", {}).get("ir_drop_pct")
        if limit is None:
            fail(f"{level}.limits.toml has no ir_drop_pct")
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        cells = []
        for net in ("VDD", "VSS"):
            text = items.get(f"drop/{net}", "")
            match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", text)
            if not match or float(match.group(2)) != limit:
                fail(f"{level}: no {net} drop against {limit}% in its sign-off report")
            cells += [f"{float(match.group(1)):.2f}% ({match.group(3)} mV)", f"``{match.group(4)}``"]
        rows.append([f"``{level}``", f"{limit:g}%"] + cells)
        for net, text in zip(("VDD", "VSS"), (cells[0], cells[2])):
            drops.setdefault(net, {})[level] = float(text.split("%")[0])
    lines = list_table(["Level", "Share of the 3%", "VDD drop", "Worst VDD point", "VSS drop", "Worst VSS point"],
                       rows, [12, 12, 16, 22, 16, 22])
    totals = {net: values["accel_top"] + max(values[level] for level in PARTITIONS) for net, values in drops.items()}
    lines.append(f"The top's worst drop and the larger partition's add up to {totals['VDD']:.2f}% on VDD and "
                 f"{totals['VSS']:.2f}% on VSS, against 3% per rail.")
    lines.append("")
    return lines


def arrival_tables(arrivals_csv, clock_report):
    try:
        with open(arrivals_csv) as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{arrivals_csv} has no rows")
    table = {(row["mode"], row["corner"], row["clock"], row["group"]): row for row in rows}
    groups = [(row["clock"], row["group"]) for row in rows if row["mode"] == "func" and row["corner"] == "ss"]

    # The functional SS rows must be those of the clock report of the same build
    text = read_text(clock_report)
    checked = 0
    for match in re.finditer(r"^(clk|hclk)\s+(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$", text, re.M):
        clock, group = match.group(1), match.group(2)
        row = table.get(("func", "ss", clock, group))
        if row is None or [row["sinks"], row["least_ps"], row["mean_ps"], row["greatest_ps"]] != list(match.groups()[2:]):
            fail(f"{arrivals_csv}: {clock} {group} differs from {clock_report}")
        checked += 1
    for match in re.finditer(r"^PASS (u_\w+) clock pin: ([0-9.]+) ps", text, re.M):
        if table[("func", "ss", "clk", match.group(1))]["pin_ps"] != match.group(2):
            fail(f"{arrivals_csv}: the {match.group(1)} pin arrival differs from {clock_report}")
        checked += 1
    if checked < 12:
        fail(f"{clock_report}: only {checked} figures to compare")

    lines = []
    for corner in ("ss", "ff"):
        body = []
        for clock, group in groups:
            row = table.get(("func", corner, clock, group))
            if row is None:
                fail(f"{arrivals_csv}: no func {corner} row for {clock} {group}")
            off = f"{row['off_ps']} (budget {row['budget_ps']})" if row["budget_ps"] else ""
            label = f"``{group}``" if group.startswith("u_") else group
            body.append([f"``{clock}``", label, row["sinks"], row["pin_ps"], row["least_ps"], row["mean_ps"],
                         row["greatest_ps"], row["greatest_late_ps"], row["skew_ps"], row["own_mean_ps"], off])
        lines.append(f"**{corner.upper()}, functional mode**")
        lines.append("")
        lines += list_table(["Clock", "Group", "Sinks", "Pin", "Least", "Mean", "Greatest (insertion)",
                             "Greatest, late", "Skew", "Own mean", "Pin against budget"], body,
                            [7, 12, 7, 7, 7, 7, 8, 8, 7, 8, 14])
    same = all(table[("shift", corner, clock, group)][key] == table[("func", corner, clock, group)][key]
               for corner in ("ss", "ff") for clock, group in groups
               for key in ("sinks", "pin_ps", "least_ps", "mean_ps", "greatest_ps", "skew_ps"))
    if same:
        lines.append("The shift mode gives the same arrivals, to 0.1 ps, at both corners.")
    else:
        lines.append("The shift mode's arrivals differ from these; the hand-off's table gives them.")
    lines.append("")
    return lines


def timing_table(paths_csv):
    try:
        with open(paths_csv) as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        fail(str(error))
    table = {(row["mode"], row["corner"], row["group"], row["check"]): row for row in rows}
    groups = list(collections.OrderedDict.fromkeys(row["group"] for row in rows))
    if not groups:
        fail(f"{paths_csv} has no rows")
    body = []
    for group in groups:
        cells = [re.sub(r"(u_\w+)", r"``\1``", group)]
        for corner in ("ss", "ff"):
            for check in ("setup", "hold"):
                row = table.get(("func", corner, group, check))
                if row is None:
                    fail(f"{paths_csv}: no func {corner} {check} row for {group}")
                failing = int(row["violating_endpoints"])
                cells.append(row["worst_slack_ps"] + (f" ({failing} failing)" if failing else ""))
        body.append(cells)
    lines = list_table(["Group", "Setup, SS", "Hold, SS", "Setup, FF", "Hold, FF"], body, [28, 18, 18, 18, 18])
    for corner in ("ss", "ff"):
        worst = {}
        for check in ("setup", "hold"):
            candidates = [row for key, row in table.items() if key[0] == "shift" and key[1] == corner
                          and key[3] == check]
            if not candidates:
                fail(f"{paths_csv}: no shift {corner} {check} rows")
            worst[check] = min(candidates, key=lambda row: float(row["worst_slack_ps"]))
        lines.append(f"In the shift mode at {corner.upper()} the worst setup slack is "
                     f"{worst['setup']['worst_slack_ps']} ps ({worst['setup']['group']}) and the worst hold slack "
                     f"{worst['hold']['worst_slack_ps']} ps ({worst['hold']['group']}).")
        lines.append("")
    return lines


def reference_table(build):
    rows = []
    for level in LEVELS:
        figures = read_json(os.path.join(build, "signoff", level, "report.json"))["figures"]
        for clock in ("clk", "hclk"):
            keys = [f"clock_arrival_{clock}_func_{corner}_ns" for corner in ("SS", "TT", "FF")]
            if not all(key in figures for key in keys):
                if clock == "clk":
                    fail(f"{level}: no clock arrival figures")
                continue
            rows.append([f"``{level}``", f"``{clock}``"] + [f"{figures[key] * 1000:.1f}" for key in keys])
    return list_table(["Level", "Clock", "SS (ps)", "TT (ps)", "FF (ps)"], rows, [24, 16, 20, 20, 20])


def delays(constraints, name, direction):
    table = constraints.input_delays if direction == "input" else constraints.output_delays
    entries = table.get(name, {})
    parts = []
    for clock in sorted({clock for clock, _ in entries}):
        low = entries.get((clock, "min"), (None, ""))[0]
        high = entries.get((clock, "max"), (None, ""))[0]
        reference = entries.get((clock, "max"), (None, ""))[1]
        if not reference.startswith("mean_arrival:"):
            fail(f"{name}: a delay counts from {reference or 'the clock edge'}")
        parts.append(f"``{clock}`` {low:g} to {high:g}")
    return "; ".join(parts)


def budget_groups(constraints, names, direction):
    """The budgets of a partition's ports of one direction: the budget of most ports
    first, then each other budget with the buses that have it."""
    if not names:
        fail(f"no {direction} ports to take budgets from")
    groups = collections.defaultdict(set)
    for name in names:
        groups[delays(constraints, name, direction)].add(re.sub(r"\[\d+\]$", "", name))
    ordered = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    if len(ordered) == 1:
        return ordered[0][0]
    parts = [f"{ordered[0][0]} (the other ports)"]
    parts += [f"{', '.join(f'``{bus}``' for bus in sorted(buses))}: {budget}" for budget, buses in ordered[1:]]
    return "; ".join(parts)


def top_budget_table(pins, sdc_files):
    ports = [(pin["name"], pin["direction"]) for pin in pins]
    try:
        modes = {mode: read_sdc(path, ports) for mode, path in sdc_files.items()}
    except SdcError as error:
        fail(str(error))
    rows = []
    for interface, patterns in TOP_INTERFACES:
        groups = collections.OrderedDict()
        for name, direction in ports:
            if not any(matches(pattern, name) for pattern in patterns):
                continue
            values = []
            for mode in ("func", "shift"):
                constraints = modes[mode]
                if name in constraints.clock_ports():
                    values.append("clock")
                elif name in constraints.case:
                    values.append(f"held at {constraints.case[name]}")
                else:
                    values.append(delays(constraints, name, direction) or "none")
            groups.setdefault((direction, tuple(values)), []).append(name)
        for (direction, values), names in groups.items():
            rows.append([interface, compact(names), "in" if direction == "input" else "out"] + list(values))
    lines = list_table(["Interface", "Ports", "Dir", "Functional (ps)", "Shift (ps)"], rows, [14, 34, 6, 23, 23])
    lines.append("The SDC's exceptions from ports:")
    lines.append("")
    for exception in modes["func"].exceptions:
        source = exception["options"].get("-from", "")
        if not source.startswith("port:"):
            continue
        names = [item.partition(":")[2] for item in source.split()]
        if exception["command"] == "set_max_delay":
            what = f"paths from the pin at most {exception['values'][0]} ps"
            if exception["options"].get("-ignore_clock_latency"):
                what += ", clock latency left out"
        elif exception["command"] == "set_false_path" and exception["options"].get("-hold"):
            what = "no hold check"
        else:
            what = exception["command"]
        lines.append(f"* {compact(names)}: {what}")
    lines.append("")

    # The clocks as the SDC defines them at their pins
    clock_rows = []
    for clock, data in modes["func"].clocks.items():
        shift = modes["shift"].clocks.get(clock)
        if shift is None or shift["ports"] != data["ports"]:
            fail(f"{clock} is not defined alike in both modes")
        drivers = {modes[mode].drivers.get(port) for mode in modes for port in data["ports"]}
        if len(drivers) != 1 or None in drivers:
            fail(f"{clock}: no single driving cell at its pin")
        cell, pin = drivers.pop()
        clock_rows.append([f"``{clock}``", compact(data["ports"]), f"{data['period']:g}", f"{shift['period']:g}",
                           f"{data['setup']:g}", f"{data['hold']:g}", f"``{cell}`` (``{pin}``)"])
    clocks = list_table(["Clock", "Pin", "Functional period (ps)", "Shift period (ps)", "Setup uncertainty (ps)",
                         "Hold uncertainty (ps)", "Pin driven like"], clock_rows, [8, 8, 14, 14, 14, 14, 28])
    return lines, clocks


def partition_budget_table(build, constraints_dir, clock_budget, tolerance, top_netlist):
    budget = source_variables(clock_budget, ["lane_clock_budget", "sum_clock_budget", "common_target",
                                             "lane_insertion", "sum_insertion"])
    instances = collections.defaultdict(list)
    for line in read_text(top_netlist).splitlines():
        match = re.match(r"^\s*(accel_lane|accel_sum)\s+(\S+)\s*\(", line)
        if match:
            instances[match.group(1)].append(match.group(2))
    rows = []
    for level in PARTITIONS:
        kind = "lane" if level == "accel_lane" else "sum"
        ports = [(pin["name"], pin["direction"])
                 for pin in def_pins(os.path.join(build, level, "6_final.def"))]
        try:
            constraints = read_sdc(os.path.join(constraints_dir, f"{level}.func.sdc"), ports)
        except SdcError as error:
            fail(str(error))
        inputs = budget_groups(constraints, [name for name, direction in ports
                                             if direction == "input" and name not in constraints.clock_ports()], "input")
        outputs = budget_groups(constraints, [name for name, direction in ports if direction == "output"], "output")
        if not instances[level]:
            fail(f"{top_netlist} places no {level}")
        rows.append([f"``{level}``", ", ".join(f"``{name}``" for name in sorted(instances[level])),
                     inputs, outputs,
                     f"{budget[kind + '_clock_budget']:g} ± {tolerance:g} "
                     f"({budget['common_target']:g} - {budget[kind + '_insertion']:g})"])
    return list_table(["Partition", "Placed as", "Input delay (ps)", "Output delay (ps)",
                       "Clock-pin latency at SS (ps)"], rows, [14, 26, 18, 18, 24])


def scan_table(build):
    chains = {level: read_json(os.path.join(build, "scansim", level, "chains.json"))
              for level in ("assembled", "accel_top", "accel_lane", "accel_sum")}
    length = {level: {chain["index"]: chain["flops"] for chain in data["chains"]} for level, data in chains.items()}
    domain = {segment["chain"]: segment["domain"] for segment in chains["assembled"]["segments"]}
    partitions = {chain["index"]: chain["partitions"] for chain in chains["assembled"]["chains"]}
    rows = []
    for index in sorted(length["assembled"]):
        lanes = sum(1 for name in partitions[index] if name.startswith("u_lane"))
        sums = sum(1 for name in partitions[index] if name == "u_sum")
        total = (length["accel_top"][index] + lanes * length["accel_lane"].get(index, 0)
                 + sums * length["accel_sum"].get(index, 0))
        if total != length["assembled"][index]:
            fail(f"chain {index}: the levels add up to {total}, the assembled chain holds {length['assembled'][index]}")
        rows.append([str(index), f"``{domain[index]}``", f"``scan_in[{index}]`` to ``scan_out[{index}]``",
                     str(length["accel_top"][index]),
                     str(length["accel_lane"][index]) if lanes else "", str(length["accel_sum"][index]) if sums else "",
                     f"{length['assembled'][index]:,}"])
    return list_table(["Chain", "Clock", "Ports", "Top flops", "Per lane", "Summing", "Total"], rows,
                      [8, 10, 30, 12, 12, 12, 16])


def power_table(build):
    rows = []
    notes = []
    for level in LEVELS:
        report = read_json(os.path.join(build, "signoff", level, "report.json"))
        power = report["checks"]["power"]
        figures = report["figures"]
        items = {item["name"]: item["text"] for item in power["items"]}
        match = re.match(r"([0-9.]+) mW on the run (\S+), mode (\w+), corner (\w+)", items.get("total", ""))
        if not match:
            fail(f"{level}: no total power in its sign-off report")
        rows.append([f"``{level}``", f"``{match.group(2)}``", f"{match.group(3)}, {match.group(4)}",
                     f"{figures['power_mw']:.1f}", f"{figures['macro_power_mw']:.1f}", f"{figures['clock_power_mw']:.1f}",
                     f"{figures['leakage_power_mw']:.2f}", f"{figures['workload_ns'] / 1000:.1f}"])
        notes += [f"``{level}``: {note}" for note in power["notes"]]
    lines = list_table(["Level", "Bench run", "Mode, corner", "Total (mW)", "Macros (mW)", "Clock (mW)",
                        "Leakage (mW)", "Run (µs)"], rows, [12, 16, 12, 10, 10, 10, 10, 10])
    figures = []
    for level in LEVELS:
        limits = read_toml(os.path.join("signoff", f"{level}.limits.toml"))
        for macro, value in limits.get("power", {}).get("macro_mw", {}).items():
            figure = f"{value:g} mW for each ``{macro}``"
            if figure not in figures:
                figures.append(figure)
    if not figures:
        fail("no macro power in the locked limits")
    lines.append(f"The configured macro power at full activity is {' and '.join(figures)}. "
                 "The sign-off's notes on these figures:")
    lines.append("")
    lines += [f"* {note}" for note in notes]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--arrivals", required=True, help="the hand-off's clock arrival table")
    parser.add_argument("--paths", required=True, help="the hand-off's flat path summary")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    build = arguments.build

    die, notch, placed, stripes = read_top_def(os.path.join(build, "accel_top", "6_final.def"))
    sizes = {level: die_size(os.path.join(build, level, "6_final.def")) for level in PARTITIONS}
    lef = read_text(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/fakeregfile_64x64.lef"))
    match = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef)
    if not match:
        fail("fakeregfile_64x64.lef has no SIZE")
    sizes["fakeregfile_64x64"] = [float(match.group(1)), float(match.group(2))]
    pins = def_pins(os.path.join(build, "accel_top", "6_final.def"))
    tolerance_text = read_text("scripts/clock_report.tcl")
    match = re.search(r"^set budget_tolerance\s+([0-9.]+)\s*$", tolerance_text, re.M)
    if not match:
        fail("scripts/clock_report.tcl sets no budget_tolerance")
    tolerance = float(match.group(1))

    grid = grid_tables(stripes, "flow/top/settings.tcl", "signoff/accel_top.toml")
    budgets, clocks = top_budget_table(
        pins, {"func": "constraints/accel_top.func.sdc", "shift": "constraints/accel_top.shift.sdc"})
    lines = [".. Generated by scripts/integration_tables.py (make integration-tables) from the build",
             "   folder's DEF files, sign-off reports, scan simulation and the hand-off's clock",
             "   arrival and flat path tables, and from the SDC, settings and sign-off configuration.",
             "   Edit the script, not this file.", ""]
    lines += section("outline", outline_tables(die, notch, placed, sizes))
    lines += section("pins", pin_tables(pins, die, notch))
    lines += section("grid", grid)
    lines += section("ir", ir_table(build, "signoff"))
    lines += section("clocks", clocks)
    lines += section("arrivals", arrival_tables(arguments.arrivals, os.path.join(build, "checks",
                                                                                  "clock_report_accel_top.txt")))
    lines += section("timing", timing_table(arguments.paths))
    lines += section("reference", reference_table(build))
    lines += section("top-budgets", budgets)
    lines += section("partition-budgets", partition_budget_table(build, "constraints", "flow/top/clock_budget.tcl",
                                                                 tolerance, os.path.join(build, "accel_top",
                                                                                         "6_final.v")))
    lines += section("scan", scan_table(build))
    lines += section("power", power_table(build))
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    print(f"PASS integration tables: {arguments.out}")


if __name__ == "__main__":
    main()
