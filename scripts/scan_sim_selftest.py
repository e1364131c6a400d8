#!/usr/bin/env python3
"""Planted faults in netlist copies, each of which the scan or reset simulation must catch."""
import argparse
import json
import os
import re
import subprocess
import sys

import scan_netlist

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Editor:
    """Small edits to a netlist's text: reconnect a pin, add a wire or an instance."""

    def __init__(self, path, module_name):
        self.modules, self.text = scan_netlist.read_netlist(path)
        self.module = self.modules[module_name]
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.edits = []
        self.wires = []
        self.additions = []

    def net_text(self, net):
        match = re.match(r"(\w+)\[(\d+)\]$", net)
        if net in scan_netlist.CONSTANTS or (match and match.group(1) in self.module.vectors):
            return net
        if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", net):
            return net
        return "\\" + net + " "

    def connect(self, instance_name, pin, net):
        instance = self.instances[instance_name]
        span = self.text[instance.start:instance.end]
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\((.*?)\)\s*(?=[,)])", span, re.S)
        if not match:
            raise RuntimeError(f"{instance_name} has no pin {pin}")
        start = instance.start + match.start(1)
        end = instance.start + match.end(1)
        for other_start, other_end, _ in self.edits:
            if start < other_end and other_start < end:
                raise RuntimeError(f"two edits of {instance_name}.{pin}")
        self.edits.append((start, end, self.net_text(net)))

    def connect_bit(self, instance_name, pin, bit, net):
        """Reconnect one bit of a bus pin, counted from the least significant."""
        bits = list(self.instances[instance_name].pins[pin])
        bits[len(bits) - 1 - bit] = net
        instance = self.instances[instance_name]
        span = self.text[instance.start:instance.end]
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\((.*?)\)\s*(?=[,)])", span, re.S)
        self.edits.append((instance.start + match.start(1), instance.start + match.end(1),
                           "{" + ", ".join(self.net_text(net) for net in bits) + "}"))

    def add_wire(self, net):
        self.wires.append(f" wire {self.net_text(net)};")

    def add_instance(self, kind, name, pins):
        connections = ", ".join(f".{pin}({self.net_text(net)})" for pin, net in pins.items())
        self.additions.append(f" {kind} {name} ({connections});")

    def write(self, path):
        text = self.text
        end_of_module = text.index("endmodule", self.module.instances[-1].end)
        pieces = sorted(self.edits + [(end_of_module, end_of_module, "\n".join(self.additions) + "\n"),
                                      (self.module.header_end, self.module.header_end,
                                       "\n" + "\n".join(self.wires) + "\n")], reverse=True)
        for start, end, replacement in pieces:
            text = text[:start] + replacement + text[end:]
        with open(path, "w") as handle:
            handle.write(text)


def pin_net(editor, instance_name, pin):
    for net in editor.instances[instance_name].pins.get(pin, []):
        return net
    return None


def read_order(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                index, name = line.split(None, 1)
                chains.setdefault(int(index), []).append(re.sub(r"\\(.)", r"\1", name.strip()))
    return chains


def output_path_load(editor, library, port_bit):
    """The instance pin that takes the last flop's output towards a scan_out port."""
    connectivity = scan_netlist.Connectivity(editor.module, library)
    net = port_bit
    load = None
    for _ in range(100):
        driver = connectivity.driver.get(net)
        if driver is None:
            break
        if driver[0] == "ASSIGN":
            load = ("ASSIGN", net)
            net = driver[1]
            continue
        instance, _ = driver
        role = scan_netlist.cell_class(instance.kind, library.liberty)
        if role in ("buffer", "inverter"):
            load = (instance.name, "A")
            net = connectivity.pin_net[(instance.name, "A")]
            continue
        return load
    raise RuntimeError(f"no path from a flop to {port_bit}")


def flop_driving(editor, library, port_bit):
    connectivity = scan_netlist.Connectivity(editor.module, library)
    net = port_bit
    for _ in range(100):
        driver = connectivity.driver.get(net)
        if driver is None:
            break
        if driver[0] == "ASSIGN":
            net = driver[1]
            continue
        instance, _ = driver
        role = scan_netlist.cell_class(instance.kind, library.liberty)
        if role in ("buffer", "inverter"):
            net = connectivity.pin_net[(instance.name, "A")]
            continue
        if role == "flop":
            return instance.name
        break
    raise RuntimeError(f"{port_bit} does not come from a flop")


def run(command, log_path):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(done.stdout)
    rows = {}
    for line in done.stdout.splitlines():
        match = re.match(r"(PASS|FAIL)  ([^:]+):", line)
        if match:
            rows[match.group(2)] = match.group(1) == "PASS"
    return done.returncode, rows


def judge(case, returncode, rows, must_fail, must_pass):
    problems = []
    if returncode == 0:
        problems.append("the run passed")
    for name in must_fail:
        if name not in rows:
            problems.append(f"'{name}' was not reported")
        elif rows[name]:
            problems.append(f"'{name}' passed")
    for name in must_pass:
        if not rows.get(name, False):
            problems.append(f"'{name}' did not pass")
    failed = sorted(name for name, passed in rows.items() if not passed)
    print(f"{'PASS' if not problems else 'FAIL'}  {case}: "
          + ("; ".join(problems) if problems else f"fails as planted ({', '.join(must_fail)})")
          + f"; failing checks: {len(failed)}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-order", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-order", required=True)
    parser.add_argument("--sum", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True)
    arguments = parser.parse_args()
    for path in (arguments.lane, arguments.lane_order, arguments.top, arguments.top_order, arguments.sum,
                 arguments.cells):
        if not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    library = scan_netlist.load_library()
    python = sys.executable
    scan = os.path.join(SCRIPTS, "scan_sim.py")
    results = []

    # Expectations from the good lane netlist
    good = os.path.join(arguments.work, "lane_good")
    code, rows = run([python, scan, "accel_lane", "--netlist", arguments.lane, "--order",
                      f"accel_lane={arguments.lane_order}", "--work", good, "--no-sim"],
                     os.path.join(arguments.work, "lane_good.log"))
    if code != 0:
        print("FAIL  the good lane netlist does not pass its structure checks, so the planted faults "
              "cannot be told apart")
        return 1
    with open(os.path.join(good, "chains.json")) as handle:
        segments = {segment["chain"]: segment for segment in json.load(handle)["segments"]}

    # Lane: one fault on each of chains 1 to 5, chains 0, 6 and 7 untouched
    order = read_order(arguments.lane_order)
    editor = Editor(arguments.lane, "accel_lane")
    first, second = order[1][100], order[2][200]
    editor.connect(first, "SI", pin_net(editor, second, "SI"))
    editor.connect(second, "SI", pin_net(editor, first, "SI"))
    editor.connect(order[3][150], "SI", "1'b0")
    inverted = order[4][10]
    editor.add_wire("selftest_inverted_si")
    editor.add_instance("INVx1_ASAP7_75t_L", "selftest_inverter",
                        {"A": pin_net(editor, inverted, "SI"), "Y": "selftest_inverted_si"})
    editor.connect(inverted, "SI", "selftest_inverted_si")
    skipped, following = order[5][20], order[5][21]
    editor.connect(following, "SI", pin_net(editor, skipped, "SI"))
    bad_lane = os.path.join(arguments.work, "lane_faults.v")
    editor.write(bad_lane)
    print(f"lane faults: chains 1 and 2 swap SI of {first} and {second}; chain 3 ties SI of {order[3][150]} "
          f"low; chain 4 inverts SI of {inverted}; chain 5 skips {skipped}")

    code, rows = run([python, scan, "accel_lane", "--netlist", bad_lane, "--order",
                      f"accel_lane={arguments.lane_order}", "--work", os.path.join(arguments.work, "lane_faults"),
                      "--no-sim"], os.path.join(arguments.work, "lane_faults_structure.log"))
    results.append(judge("lane structure with planted faults", code, rows,
                         ["chain 1 order of accel_lane", "chain 2 order of accel_lane", "chain 3 continuity",
                          "chain 5 order of accel_lane", "flops on chains"],
                         ["chain 0 order of accel_lane", "chain 4 order of accel_lane", "chain 6 continuity"]))

    expect = os.path.join(arguments.work, "lane_good_segments.json")
    with open(expect, "w") as handle:
        json.dump({"segments": list(segments.values())}, handle)
    code, rows = run([python, scan, "accel_lane", "--netlist", bad_lane, "--work",
                      os.path.join(arguments.work, "lane_faults_sim"), "--expect", expect,
                      "--cells", arguments.cells], os.path.join(arguments.work, "lane_faults_sim.log"))
    results.append(judge("lane shift simulation with planted faults", code, rows,
                         [f"chain {index} shift" for index in (1, 2, 3, 4, 5)],
                         [f"chain {index} shift" for index in (0, 6, 7)]))

    # Top: a core flop on the fabric clock, and chain 8 restitched to end on a synchronizer's first stage
    top_order = read_order(arguments.top_order)
    editor = Editor(arguments.top, "accel_top")
    moved = top_order[3][50]
    editor.connect(moved, "CLK", "hclk")
    chain = top_order[8]
    stage = next(name for name in chain[:-1] if scan_netlist.SYNCHRONIZER_FIRST_STAGE.search(name))
    position = chain.index(stage)
    following, last = chain[position + 1], chain[-1]
    stage_input = pin_net(editor, stage, "SI")
    stage_output = pin_net(editor, stage, "QN")
    last_output = pin_net(editor, last, "QN")
    load = output_path_load(editor, library, "scan_out[8]")
    editor.connect(following, "SI", stage_input)
    editor.connect(stage, "SI", last_output)
    if load[0] == "ASSIGN":
        raise RuntimeError("scan_out[8] is assigned straight from the last flop")
    editor.connect(load[0], load[1], stage_output)
    lane_inputs = {name: editor.instances[name].pins["scan_in"][-1 - 6] for name in ("u_lane1", "u_lane2", "u_lane3")}
    editor.connect_bit("u_lane2", "scan_in", 6, lane_inputs["u_lane1"])
    editor.connect_bit("u_lane1", "scan_in", 6, lane_inputs["u_lane3"])
    editor.connect_bit("u_lane3", "scan_in", 6, lane_inputs["u_lane2"])
    bad_top = os.path.join(arguments.work, "top_faults.v")
    editor.write(bad_top)
    print(f"top faults: {moved} of chain 3 clocked by hclk; chain 8 restitched to end on {stage}; "
          "chain 6 passes u_lane2 before u_lane1")
    code, rows = run([python, scan, "accel_top", "--netlist", bad_top, "--partition",
                      f"accel_lane={arguments.lane}", "--partition", f"accel_sum={arguments.sum}",
                      "--work", os.path.join(arguments.work, "top_faults"), "--no-sim"],
                     os.path.join(arguments.work, "top_faults_structure.log"))
    results.append(judge("top structure with planted faults", code, rows,
                         ["chain 3 clock", "chain 8 ends", "chain 6 partitions"],
                         ["chain 2 clock", "chain 7 ends", "chain 8 clock", "chain 5 partitions"]))

    # Lane reset: the flop behind lane_busy holds its value instead of being reset
    editor = Editor(arguments.lane, "accel_lane")
    holder = flop_driving(editor, library, "lane_busy")
    editor.add_wire("selftest_hold")
    editor.add_instance("INVx1_ASAP7_75t_L", "selftest_hold_inverter",
                        {"A": pin_net(editor, holder, "QN"), "Y": "selftest_hold"})
    editor.connect(holder, "D", "selftest_hold")
    bad_reset = os.path.join(arguments.work, "lane_no_reset.v")
    editor.write(bad_reset)
    print(f"reset fault: {holder}, which drives lane_busy, holds its value")
    code, rows = run([python, os.path.join(SCRIPTS, "reset_sim.py"), "accel_lane", "--netlist", bad_reset,
                      "--work", os.path.join(arguments.work, "lane_no_reset"), "--cells", arguments.cells],
                     os.path.join(arguments.work, "lane_no_reset.log"))
    results.append(judge("lane reset simulation with a flop that lacks reset", code, rows,
                         ["lane_busy (clk)"], ["lane_ready (clk)", "req_valid (clk)"]))

    print(f"SELFTEST {'PASS' if all(results) else 'FAIL'}: {sum(results)} of {len(results)} planted-fault runs "
          "failed as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
