#!/usr/bin/env python3
"""Verilog models of the ASAP7 standard cells for the project's own netlist simulations."""
import argparse
import itertools
import re
import sys

import scan_netlist

# Sequential cells by family. Each model keeps its state in a reg without an initial
# value, so a four-state simulator starts every flop, latch and clock gate at X.
SEQUENTIAL = {
    "SDFH": ("CLK D SE SI", "QN", "posedge", lambda D, SE, SI: not (SI if SE else D)),
    "SDFL": ("CLK D SE SI", "QN", "negedge", lambda D, SE, SI: not (SI if SE else D)),
    "DFFHQN": ("CLK D", "QN", "posedge", lambda D: not D),
    "DFFLQN": ("CLK D", "QN", "negedge", lambda D: not D),
    "DFFHQ": ("CLK D", "Q", "posedge", lambda D: D),
    "DFFLQ": ("CLK D", "Q", "negedge", lambda D: D),
}
NEXT_STATE = {
    "SDFH": "~(SE ? SI : D)",
    "SDFL": "~(SE ? SI : D)",
    "DFFHQN": "~D",
    "DFFLQN": "~D",
    "DFFHQ": "D",
    "DFFLQ": "D",
}


def liberty_to_verilog(expression):
    if re.search(r"[^\w\s!*+()]", expression):
        raise ValueError(f"unsupported Liberty operator in '{expression}'")
    text = expression.strip()
    if text == "0":
        return "1'b0"
    if text == "1":
        return "1'b1"
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def liberty_eval(expression, values):
    text = liberty_to_verilog(expression)
    text = text.replace("1'b0", " False ").replace("1'b1", " True ")
    text = text.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


def family(name):
    match = re.match(r"([A-Z]+?)(x\d|xp\d)", name)
    return match.group(1) if match else None


def combinational(name, cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in outputs:
        lines.append(f"  assign {pin} = {liberty_to_verilog(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return lines


def check_flop(name, cell, inputs, edge, function):
    group = cell["sequential"].get("ff")
    if not group:
        raise ValueError(f"{name}: no ff group")
    body = group["body"]
    clocked_on = re.search(r'clocked_on\s*:\s*"([^"]*)"', body).group(1).replace(" ", "")
    next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body).group(1)
    if clocked_on != ("CLK" if edge == "posedge" else "!CLK"):
        raise ValueError(f"{name}: clocked on {clocked_on}")
    if re.search(r"\b(clear|preset)\s*:", body):
        raise ValueError(f"{name}: has an asynchronous clear or preset")
    data = inputs[1:]
    for values in itertools.product([False, True], repeat=len(data)):
        assignment = dict(zip(data, values))
        if liberty_eval(next_state, assignment) != function(**assignment):
            raise ValueError(f"{name}: next state differs from Liberty at {assignment}")


def flop(name, cell):
    kind = family(name)
    pins, output, edge, function = SEQUENTIAL[kind]
    inputs = pins.split()
    check_flop(name, cell, inputs, edge, function)
    state_function = cell["pins"][output]["function"].strip()
    names = cell["sequential"]["ff"]["names"].replace(" ", "").split(",")
    if state_function != names[0]:
        raise ValueError(f"{name}: output {output} is {state_function}, not the state")
    return [f"module {name} ({', '.join(inputs + [output])});",
            f"  input {', '.join(inputs)};",
            f"  output {output};",
            "  reg state;",
            f"  always @({edge} CLK) state <= {NEXT_STATE[kind]};",
            f"  assign {output} = state;",
            "endmodule"]


def flop_set_reset(name, cell):
    body = cell["sequential"]["ff"]["body"]
    expected = {"clocked_on": "CLK", "next_state": "!D", "clear": "!SETN", "preset": "!RESETN"}
    for key, value in expected.items():
        found = re.search(key + r'\s*:\s*"([^"]*)"', body)
        if not found or found.group(1).replace(" ", "") != value:
            raise ValueError(f"{name}: {key} is not {value}")
    if not re.search(r"clear_preset_var1\s*:\s*L", body):
        raise ValueError(f"{name}: unexpected state with clear and preset both active")
    # Both asynchronous inputs active leave the state low, as Liberty says.
    return [f"module {name} (CLK, D, RESETN, SETN, QN);",
            "  input CLK, D, RESETN, SETN;",
            "  output QN;",
            "  reg state;",
            "  always @(posedge CLK or negedge RESETN or negedge SETN)",
            "    if (!SETN) state <= 1'b0;",
            "    else if (!RESETN) state <= 1'b1;",
            "    else state <= ~D;",
            "  assign QN = state;",
            "endmodule"]


def latch(name, cell):
    body = cell["sequential"]["latch"]["body"]
    enable = re.search(r'enable\s*:\s*"([^"]*)"', body).group(1).replace(" ", "")
    data_in = re.search(r'data_in\s*:\s*"([^"]*)"', body).group(1).replace(" ", "")
    if data_in != "D" or enable not in ("CLK", "!CLK"):
        raise ValueError(f"{name}: latch with enable {enable} and data {data_in}")
    condition = "CLK" if enable == "CLK" else "!CLK"
    return [f"module {name} (CLK, D, Q);",
            "  input CLK, D;",
            "  output Q;",
            "  reg state;",
            f"  always @(CLK or D) if ({condition}) state = D;",
            "  assign Q = state;",
            "endmodule"]


def clock_gate(name, cell):
    if cell["sequential"].get("clock_gating") != "latch_posedge_precontrol":
        raise ValueError(f"{name}: clock gate of kind {cell['sequential'].get('clock_gating')}")
    table = re.search(r'table\s*:\s*"([^"]*)"', cell["sequential"]["statetable"]["body"]).group(1)
    rows = [" ".join(row.replace("\\", " ").split()) for row in table.split(",")]
    expected = ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"]
    if rows != expected:
        raise ValueError(f"{name}: clock gate table {rows}")
    return [f"module {name} (CLK, ENA, SE, GCLK);",
            "  input CLK, ENA, SE;",
            "  output GCLK;",
            "  reg enable_latched;",
            "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;",
            "  assign GCLK = CLK & enable_latched;",
            "endmodule"]


def physical(name, pins):
    ports = list(pins)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, direction in pins.items():
        lines.append(f"  {'output' if direction == 'output' else 'input'} {pin};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--corner", default="TT")
    arguments = parser.parse_args()

    liberty = scan_netlist.read_liberty(scan_netlist.liberty_files(arguments.corner))
    lef = scan_netlist.lef_macros(scan_netlist.kit_cell_lefs())
    lines = ["// Generated by scripts/cell_models.py from the ASAP7 Liberty and LEF files. Do not edit.", ""]
    skipped = []
    for name in sorted(liberty):
        cell = liberty[name]
        role = scan_netlist.cell_class(name, liberty)
        kind = family(name)
        if role == "flop" and kind in SEQUENTIAL:
            lines += flop(name, cell)
        elif role == "flop" and kind == "DFFASRHQN":
            lines += flop_set_reset(name, cell)
        elif role == "latch":
            lines += latch(name, cell)
        elif role == "gate":
            lines += clock_gate(name, cell)
        elif role in ("logic", "buffer", "inverter", "tie"):
            lines += combinational(name, cell)
        elif role == "physical":
            lines += physical(name, {})
        else:
            skipped.append(name)
            continue
        lines.append("")
    for name in sorted(set(lef) - set(liberty)):
        if any(name.endswith(suffix) for suffix in ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            lines += physical(name, lef[name])
            lines.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{arguments.output}: {len(liberty) - len(skipped)} cells from Liberty"
          + (f", no model for {len(skipped)}: {' '.join(skipped)}" if skipped else ""))


if __name__ == "__main__":
    sys.exit(main())
