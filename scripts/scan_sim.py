#!/usr/bin/env python3
"""Scan chains of a netlist, traced and shifted in Verilator."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

import scan_netlist
from scan_netlist import SYNCHRONIZER_FIRST_STAGE

ROOT = scan_netlist.ROOT
PARTITION_ORDER = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_sum"]
PARTITION_MODULES = {"u_lane0": "accel_lane", "u_lane1": "accel_lane", "u_lane2": "accel_lane",
                     "u_lane3": "accel_lane", "u_sum": "accel_sum"}

# Chains and their clocks, as the specification's Scan section gives them
LEVELS = {
    "accel_lane": {"module": "accel_lane", "chains": {index: "clk" for index in range(8)}, "partitions": {}},
    "accel_sum": {"module": "accel_sum", "chains": {index: "clk" for index in range(8)}, "partitions": {}},
    "accel_top": {"module": "accel_top", "chains": {**{index: "clk" for index in range(8)}, 8: "hclk"},
                  "partitions": {index: PARTITION_ORDER for index in range(8)}},
}
LEVELS["assembled"] = dict(LEVELS["accel_top"])

SHIFT_PERIOD_NS = 10.0
CLOCK_OFFSET_NS = {"clk": 0.0, "hclk": 2.0}
RUN_PATTERN = ([0] * 8 + [1] * 8 + [0] * 7 + [1] + [0] * 8 + [1] * 7 + [0] + [1] * 8
               + [0, 1] * 8 + [0, 0, 1, 1] * 4 + [1] * 3 + [0] * 3 + [1] * 5 + [0] * 5)
MARGIN_SHIFTS = 96


class Result:
    def __init__(self):
        self.rows = []

    def check(self, name, passed, detail):
        self.rows.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def read_order(path):
    """Flop names per chain from scan_chains.txt, in order from scan_in."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            index, name = line.split(None, 1)
            chains.setdefault(int(index), []).append(re.sub(r"\\(.)", r"\1", name.strip()))
    return chains


def prbs(seed, length):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


# Structure

def trace_chains(design, level):
    """Each chain from scan_out back to scan_in, returned in shift order."""
    setup = LEVELS[level]
    root = design.root
    chains = []
    domain_cache = {}
    for index in sorted(setup["chains"]):
        out_bit = f"scan_out[{index}]"
        elements = []
        broken = None
        start = None
        context = [(root, None)]
        for step in design.trace_back(context, out_bit, allow_black_boxes=(level == "accel_top")):
            if step[0] == "flop":
                _, path, instance, flop_context = step
                key = path
                if key not in domain_cache:
                    domain_cache[key] = design.clock_source(flop_context, instance)
                owner = "/".join(entry[1].name for entry in flop_context[1:])
                elements.append({"kind": "flop", "path": path, "name": instance.name, "owner": owner,
                                 "domain": domain_cache[key]})
            elif step[0] == "inverter":
                elements.append({"kind": "inverter", "path": step[1]})
            elif step[0] == "black_box":
                elements.append({"kind": "black_box", "instance": step[1], "pin": step[2]})
            elif step[0] == "port":
                start = step[1]
            elif step[0] == "broken":
                broken = step[1]
        elements.reverse()
        chains.append({"index": index, "start": start, "end": out_bit, "broken": broken, "elements": elements})
    return chains


def segments_of(chain):
    """Flops and inverters between black boxes, in shift order."""
    segments = [{"after": None, "flops": [], "inverters": 0}]
    for element in chain["elements"]:
        if element["kind"] == "black_box":
            segments[-1]["before"] = element["instance"]
            segments.append({"after": element["instance"], "flops": [], "inverters": 0})
        elif element["kind"] == "flop":
            segments[-1]["flops"].append(element)
        else:
            segments[-1]["inverters"] += 1
    segments[-1]["before"] = None
    return segments


def owners_in_order(chain):
    owners = []
    for element in chain["elements"]:
        if element["kind"] == "flop":
            owner = element["owner"]
        elif element["kind"] == "black_box":
            owner = element["instance"]
        else:
            continue
        if not owners or owners[-1] != owner:
            owners.append(owner)
    return owners


def check_structure(design, level, chains, orders, result):
    setup = LEVELS[level]

    # Continuity and chain index
    for chain in chains:
        index = chain["index"]
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        inverters = sum(1 for element in chain["elements"] if element["kind"] == "inverter")
        problems = []
        if chain["broken"]:
            problems.append(f"broken ({chain['broken']})")
        elif chain["start"] != f"scan_in[{index}]":
            problems.append(f"starts at {chain['start']}")
        boxes = [element["instance"] for element in chain["elements"] if element["kind"] == "black_box"]
        through = f" through black boxes {' '.join(boxes)}" if boxes else ""
        result.check(f"chain {index} continuity", not problems,
                     "; ".join(problems) or f"scan_in[{index}] to scan_out[{index}]{through}, {len(flops)} flops, "
                     f"{inverters} inverters" + ("" if boxes else
                     f", output {'inverted' if (len(flops) + inverters) % 2 else 'true'}"))

    # Clock domains
    for chain in chains:
        index = chain["index"]
        domains = sorted({str(element["domain"]) for element in chain["elements"] if element["kind"] == "flop"})
        expected = setup["chains"][index]
        result.check(f"chain {index} clock", domains == [expected],
                     f"flops on {', '.join(domains) or 'no clock'}, expected {expected} only")

    # Partition order
    if setup["partitions"]:
        for chain in chains:
            index = chain["index"]
            expected = setup["partitions"].get(index, [])
            owners = owners_in_order(chain)
            partitions = [owner for owner in owners if owner in PARTITION_MODULES]
            own_first = not owners or owners[0] == ""
            passed = partitions == expected and own_first and owners.count("") <= 1
            result.check(f"chain {index} partitions", passed,
                         f"top flops then {' '.join(partitions) or 'no partition'}"
                         if passed else f"order {owners}, expected top flops then {expected}")

    # Chain ends: the flop that drives scan_out, and the last flop before each partition
    for chain in chains:
        ends = []
        flops = [element for element in chain["elements"] if element["kind"] in ("flop", "black_box")]
        for position, element in enumerate(flops):
            following = flops[position + 1] if position + 1 < len(flops) else None
            if element["kind"] != "flop":
                continue
            if following is None or following["kind"] == "black_box" or following["owner"] != element["owner"]:
                ends.append(element["path"])
        bad = [path for path in ends if SYNCHRONIZER_FIRST_STAGE.search(path)]
        result.check(f"chain {chain['index']} ends", not bad and bool(ends),
                     f"ends on a synchronizer first stage: {', '.join(bad)}" if bad
                     else f"ends on {', '.join(ends)}" if ends else "no flop")

    # Every flop on exactly one chain
    flops = design.scan_flops()
    on_chains = {}
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                on_chains[element["path"]] = on_chains.get(element["path"], 0) + 1
    non_scan = [path for path, instance, _ in flops
                if not scan_netlist.is_scan_flop(instance.kind, design.library.liberty)]
    missing = [path for path, _, _ in flops if path not in on_chains]
    repeated = [path for path, count in on_chains.items() if count > 1]
    problems = []
    if non_scan:
        problems.append(f"{len(non_scan)} flops without scan, e.g. {non_scan[0]}")
    if missing:
        problems.append(f"{len(missing)} flops on no chain, e.g. {missing[0]}")
    if repeated:
        problems.append(f"{len(repeated)} flops on two chains")
    result.check("flops on chains", not problems,
                 "; ".join(problems) or f"all {len(flops)} flops on one chain each")

    # Chain order against the flow's scan_chains.txt of each level
    for owner_level, order in orders.items():
        for chain in chains:
            index = chain["index"]
            if owner_level == LEVELS[level]["module"]:
                owners = [""]
            else:
                owners = [owner for owner, module in PARTITION_MODULES.items() if module == owner_level]
            for owner in owners:
                traced = [element["name"] for element in chain["elements"]
                          if element["kind"] == "flop" and element["owner"] == owner]
                if owner == "" or traced:
                    expected = order.get(index, [])
                    if traced == expected:
                        detail = f"{len(traced)} flops in the order of the flow"
                    else:
                        first = next((position for position, (left, right) in enumerate(zip(traced, expected))
                                      if left != right), min(len(traced), len(expected)))
                        detail = (f"{len(traced)} flops traced, {len(expected)} listed, first difference at "
                                  f"position {first}")
                    result.check(f"chain {index} order of {owner or owner_level}", traced == expected, detail)


# Expectations for the shift simulation

def sim_segments(chains):
    """Stretches that the simulation drives at a scan_in port and observes at a scan_out
    port or, with partitions as black boxes, at the first partition's scan_in pin."""
    segments = []
    for chain in chains:
        if chain["broken"] or chain["start"] != f"scan_in[{chain['index']}]":
            continue
        parts = segments_of(chain)
        first = parts[0]
        observe = {"port": chain["end"]} if first["before"] is None else \
            {"instance": first["before"], "pin": f"scan_in[{chain['index']}]"}
        domains = {element["domain"] for element in first["flops"]}
        if len(domains) != 1:
            continue
        length = len(first["flops"]) if first["before"] else \
            sum(1 for element in chain["elements"] if element["kind"] == "flop")
        inverters = first["inverters"] if first["before"] else \
            sum(1 for element in chain["elements"] if element["kind"] == "inverter")
        segments.append({"chain": chain["index"], "input": chain["start"], "observe": observe,
                         "domain": domains.pop(), "length": length, "inverters": inverters,
                         "parity": (length + inverters) % 2})
    return segments


# Testbench

def port_width(module, name):
    direction, msb, lsb = module.ports[name]
    return 1 if msb is None else abs(msb - lsb) + 1


def write_stub(module, path):
    """Ports of a partition alone, for the top with its partitions as black boxes."""
    lines = [f"// Generated by scripts/scan_sim.py: ports of {module.name} only.",
             f"module {module.name} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        lines.append(f"  {direction} wire {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(module, segments, work):
    """Testbench and pattern files: inputs driven at each falling edge, outputs compared
    1 ns later, so a chain of L flops shows input bit k at step k + L."""
    domains = sorted({segment["domain"] for segment in segments})
    lines = ["// Generated by scripts/scan_sim.py.", "`timescale 1ns/1ps", "module scan_tb;"]
    half = SHIFT_PERIOD_NS / 2
    connections = []
    clock_ports = [name for name in ("clk", "hclk") if name in module.ports]
    for clock in clock_ports:
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  initial begin #{CLOCK_OFFSET_NS[clock]:.1f}; forever #{half:.1f} {clock} = ~{clock}; end")
    inputs = [name for name in module.port_order if module.ports[name][0] == "input"]
    outputs = [name for name in module.port_order if module.ports[name][0] == "output"]
    for name in inputs:
        if name in clock_ports:
            connections.append(f".{name}({name})")
            continue
        width = port_width(module, name)
        value = "1'b1" if name == "scan_en" else f"{width}'d0"
        kind = "reg" if name in ("scan_in", "scan_en") else "wire"
        lines.append(f"  {kind} [{width - 1}:0] in_{name} = {value};")
        connections.append(f".{name}(in_{name})")
    for name in outputs:
        lines.append(f"  wire [{port_width(module, name) - 1}:0] out_{name};")
        connections.append(f".{name}(out_{name})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")

    total = {}
    for domain in domains:
        members = [segment for segment in segments if segment["domain"] == domain]
        width = len(members)
        steps = 2 * max(segment["length"] for segment in members) + MARGIN_SHIFTS
        total[domain] = steps
        for segment in members:
            segment["bits"] = (RUN_PATTERN + prbs(0x5A5A5 + 7919 * segment["chain"], steps))[:steps]
        with open(os.path.join(work, f"{domain}_in.mem"), "w") as handle_in, \
                open(os.path.join(work, f"{domain}_expect.mem"), "w") as handle_expect, \
                open(os.path.join(work, f"{domain}_mask.mem"), "w") as handle_mask:
            for step in range(steps):
                drive, expect, mask = [], [], []
                for segment in reversed(members):
                    drive.append(str(segment["bits"][step]))
                    shifted = step - segment["length"]
                    expect.append(str(segment["bits"][shifted] ^ segment["parity"]) if shifted >= 0 else "0")
                    mask.append("1" if shifted >= 0 else "0")
                handle_in.write("".join(drive) + "\n")
                handle_expect.write("".join(expect) + "\n")
                handle_mask.write("".join(mask) + "\n")
        observed = []
        for segment in reversed(members):
            observe = segment["observe"]
            if "port" in observe:
                name, bit = re.match(r"(\w+)\[(\d+)\]", observe["port"]).groups()
                observed.append(f"out_{name}[{bit}]")
            else:
                name, bit = re.match(r"(\w+)\[(\d+)\]", observe["pin"]).groups()
                observed.append(f"dut.{observe['instance']}.{name}[{bit}]")
        prefix = f"{domain}_"
        lines += [
            f"  reg [{width - 1}:0] {prefix}stimulus [0:{steps - 1}];",
            f"  reg [{width - 1}:0] {prefix}expect [0:{steps - 1}];",
            f"  reg [{width - 1}:0] {prefix}mask [0:{steps - 1}];",
            f"  wire [{width - 1}:0] {prefix}observed = {{{', '.join(observed)}}};",
            f"  integer {prefix}errors [0:{width - 1}];",
            f"  integer {prefix}first [0:{width - 1}];",
            f"  integer {prefix}step = 0;",
            f"  integer {prefix}index;",
            f"  reg {prefix}done = 1'b0;",
            "  initial begin",
            f"    $readmemb(\"{work}/{domain}_in.mem\", {prefix}stimulus);",
            f"    $readmemb(\"{work}/{domain}_expect.mem\", {prefix}expect);",
            f"    $readmemb(\"{work}/{domain}_mask.mem\", {prefix}mask);",
            f"    for ({prefix}index = 0; {prefix}index < {width}; {prefix}index = {prefix}index + 1) begin",
            f"      {prefix}errors[{prefix}index] = 0;",
            f"      {prefix}first[{prefix}index] = -1;",
            "    end",
            "  end",
            f"  always @(negedge {domain}) begin",
            f"    if ({prefix}step < {steps}) begin",
        ]
        for position, segment in enumerate(members):
            name, bit = re.match(r"(\w+)\[(\d+)\]", segment["input"]).groups()
            lines.append(f"      in_{name}[{bit}] = {prefix}stimulus[{prefix}step][{position}];")
        lines += [
            "      #1;",
            f"      for ({prefix}index = 0; {prefix}index < {width}; {prefix}index = {prefix}index + 1) begin",
            f"        if ({prefix}mask[{prefix}step][{prefix}index] && "
            f"{prefix}observed[{prefix}index] !== {prefix}expect[{prefix}step][{prefix}index]) begin",
            f"          if ({prefix}errors[{prefix}index] == 0) {prefix}first[{prefix}index] = {prefix}step;",
            f"          {prefix}errors[{prefix}index] = {prefix}errors[{prefix}index] + 1;",
            "        end",
            "      end",
            f"      {prefix}step = {prefix}step + 1;",
            f"    end else {prefix}done = 1'b1;",
            "  end",
        ]
    lines.append("  initial begin")
    lines.append(f"    wait ({' && '.join(f'{domain}_done' for domain in domains)});")
    for domain in domains:
        members = [segment for segment in segments if segment["domain"] == domain]
        for position, segment in enumerate(members):
            lines.append(f"    $display(\"SEGMENT {segment['chain']} {domain} SHIFTS %0d MISMATCHES %0d FIRST %0d\", "
                         f"{domain}_step, {domain}_errors[{position}], {domain}_first[{position}]);")
    lines += ["    $display(\"SCAN SIM END\");", "    $finish;", "  end",
              f"  initial begin #{(max(total.values()) + 20) * SHIFT_PERIOD_NS * 2:.0f}; "
              "$display(\"SCAN SIM TIMEOUT\"); $finish; end",
              "endmodule"]
    bench = os.path.join(work, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench, total


def run_simulation(files, work, log_path):
    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not installed")
    build = os.path.abspath(os.path.join(work, "obj"))
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-j", "2", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "--Mdir", build, "-o", "scan_tb",
               "-CFLAGS", "-O1"] + files
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        compile_seconds = time.time() - started
        if built.returncode != 0:
            raise RuntimeError(f"verilator failed, see {log_path}")
        started = time.time()
        ran = subprocess.run([os.path.join(build, "scan_tb")], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, cwd=work, timeout=1800)
        log.write(ran.stdout)
    return ran.stdout, compile_seconds, time.time() - started


def simulate(design, segments, cells, stubs, netlists, work, result):
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(cells):
        raise RuntimeError(f"{cells} is missing; generate it with scripts/cell_models.py")
    bench, steps = write_bench(design.root, segments, os.path.abspath(work))
    files = [bench, os.path.abspath(cells)] + scan_netlist.MACRO_MODELS + stubs + netlists
    output, compile_seconds, run_seconds = run_simulation(files, work, os.path.join(work, "scan_sim.log"))
    seen = {}
    for line in output.splitlines():
        match = re.match(r"SEGMENT (\d+) (\w+) SHIFTS (\d+) MISMATCHES (\d+) FIRST (-?\d+)", line)
        if match:
            seen[int(match.group(1))] = (int(match.group(3)), int(match.group(4)), int(match.group(5)))
    if "SCAN SIM END" not in output:
        result.check("shift simulation", False, "did not finish, see scan_sim.log")
    for segment in segments:
        chain = segment["chain"]
        observe = segment["observe"].get("port") or \
            f"{segment['observe']['instance']}.{segment['observe']['pin']}"
        if chain not in seen:
            result.check(f"chain {chain} shift", False, "no result from the simulation")
            continue
        shifts, mismatches, first = seen[chain]
        compared = shifts - segment["length"]
        result.check(f"chain {chain} shift", mismatches == 0 and compared > segment["length"],
                     f"{segment['input']} to {observe} on {segment['domain']}: {segment['length']} flops, "
                     f"{'inverted' if segment['parity'] else 'true'}, {shifts} shifts, {compared} bits compared, "
                     + (f"{mismatches} mismatches from shift {first}" if mismatches else "no mismatch"))
    print(f"simulation: verilator build {compile_seconds:.0f} s, run {run_seconds:.1f} s")
    return compile_seconds, run_seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--order", action="append", default=[], help="LEVEL=scan_chains.txt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", default=os.path.join(ROOT, "build", "scansim", "cells.v"))
    parser.add_argument("--expect", help="chains.json of a good netlist, for the simulation's expectations")
    parser.add_argument("--no-sim", action="store_true")
    arguments = parser.parse_args()

    started = time.time()
    for path in [arguments.netlist] + [entry.split("=", 1)[1] for entry in arguments.partition] + \
            [entry.split("=", 1)[1] for entry in arguments.order]:
        if not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            return 1
    os.makedirs(arguments.work, exist_ok=True)

    library = scan_netlist.load_library()
    modules, _ = scan_netlist.read_netlist(arguments.netlist)
    top_name = LEVELS[arguments.level]["module"]
    if top_name not in modules:
        print(f"FAIL  {arguments.netlist} has no module {top_name}")
        return 1
    partitions = {}
    for entry in arguments.partition:
        name, path = entry.split("=", 1)
        partitions[name] = scan_netlist.read_netlist(path)[0]
    stubs, netlists = [], [os.path.abspath(arguments.netlist)]
    if arguments.level == "assembled":
        for name, found in partitions.items():
            library.add_modules(found)
            netlists.append(os.path.abspath(dict(entry.split("=", 1) for entry in arguments.partition)[name]))
    else:
        library.add_modules({top_name: modules[top_name]})
        for name, found in partitions.items():
            library.add_black_boxes(found)
            stub = os.path.abspath(os.path.join(arguments.work, f"{name}_stub.v"))
            write_stub(found[name], stub)
            stubs.append(stub)
    design = scan_netlist.Design(modules[top_name], library)
    design.connect(modules[top_name])
    if arguments.level == "assembled":
        library.add_modules({top_name: modules[top_name]})

    result = Result()
    chains = trace_chains(design, arguments.level)
    orders = {name: read_order(path) for name, path in (entry.split("=", 1) for entry in arguments.order)}
    check_structure(design, arguments.level, chains, orders, result)
    segments = sim_segments(chains)
    summary = {"level": arguments.level, "netlist": arguments.netlist,
               "chains": [{"index": chain["index"], "broken": chain["broken"],
                           "flops": sum(1 for element in chain["elements"] if element["kind"] == "flop"),
                           "inverters": sum(1 for element in chain["elements"] if element["kind"] == "inverter"),
                           "partitions": [owner for owner in owners_in_order(chain) if owner]}
                          for chain in chains],
               "segments": segments}
    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    if arguments.expect:
        with open(arguments.expect) as handle:
            segments = json.load(handle)["segments"]
        print(f"expectations from {arguments.expect}")
    if not arguments.no_sim:
        missing = {chain["index"] for chain in chains} - {segment["chain"] for segment in segments}
        for index in sorted(missing):
            result.check(f"chain {index} shift", False, "not simulated, because the chain has no clean start")
        if segments:
            try:
                simulate(design, segments, arguments.cells, stubs, netlists, arguments.work, result)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                result.check("shift simulation", False, str(error))
        else:
            result.check("shift simulation", False, "nothing to simulate")

    failed = [row for row in result.rows if not row[1]]
    print(f"{arguments.level}: {len(result.rows) - len(failed)} of {len(result.rows)} checks passed "
          f"in {time.time() - started:.0f} s")
    print(f"SCAN {'PASS' if not failed else 'FAIL'} {arguments.level}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
