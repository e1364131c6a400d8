"""Structural Verilog reader and scan and clock tracing for the scan and reset simulations."""
import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = [os.path.join(ROOT, "rtl", "macros", "fakeram_256x64.sv"),
                os.path.join(ROOT, "rtl", "macros", "fakeregfile_64x64.sv")]
LIB_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")

SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync_stage0")


class NetlistError(Exception):
    pass


# Liberty

def liberty_files(corner="TT"):
    files = []
    for name in sorted(os.listdir(LIB_DIR)):
        match = re.match(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_([A-Z]+)_nldm_\w+\.lib(\.gz)?$", name)
        if match and match.group(1) in LIB_GROUPS and match.group(2) in FLAVOURS and match.group(3) == corner:
            files.append(os.path.join(LIB_DIR, name))
    if not files:
        raise NetlistError(f"no Liberty files for corner {corner} in {LIB_DIR}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    """Cells by name: pins with direction and function, and the sequential groups."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_match.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1) if function else None,
                }
            sequential = {}
            for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                group = re.search(r"\n\s*" + kind + r"\s*\(([^)]*)\)\s*\{(.*?)\}", body, re.S)
                if group:
                    sequential[kind] = {"names": group.group(1).strip(), "body": " ".join(group.group(2).split())}
            gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if gating:
                sequential["clock_gating"] = gating.group(1)
            cells[match.group(1)] = {"pins": pins, "sequential": sequential, "source": os.path.basename(path)}
    return cells


def lef_macros(paths):
    """Macros of the kit's cell LEFs with their signal pins, for cells that have no Liberty."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if use and use.group(1).upper() in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = (direction.group(1).lower() if direction else "input")
            macros[match.group(1)] = pins
    return macros


def kit_cell_lefs():
    return [os.path.join(LEF_DIR, name) for name in sorted(os.listdir(LEF_DIR))
            if re.match(r"asap7sc7p5t_28_[A-Z]+_1x_\w+\.lef$", name)]


def macro_directions():
    """Pin directions of the SRAM macros, from the project's models."""
    macros = {}
    for path in MACRO_MODELS:
        text = read_text(path)
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        ports = {}
        for match in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", text):
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            msb = int(match.group(3)) if match.group(2) else None
            lsb = int(match.group(4)) if match.group(2) else None
            ports[match.group(5)] = (match.group(1), msb, lsb, width)
        macros[name] = ports
    return macros


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


class Instance:
    __slots__ = ("kind", "name", "pins", "start", "end")

    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.pins = {}          # pin name -> list of net bits, most significant first
        self.start = start
        self.end = start


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}         # name -> (direction, msb, lsb)
        self.vectors = {}       # name -> (msb, lsb) for ports and wires with a range
        self.instances = []
        self.assigns = []       # (lhs bit, rhs bit)
        self.header_end = 0

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text, width=None):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value = int(text)
        size = width or 32
        return [f"1'b{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    size = int(match.group(1)) if match.group(1) else (width or 32)
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * size
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]


def read_netlist(path):
    """Modules of a structural netlist as written by OpenROAD or Yosys."""
    with open(path) as handle:
        text = handle.read()
    tokens = []
    covered = 0
    for match in TOKEN.finditer(text):
        if match.start() != covered:
            raise NetlistError(f"{path}: not structural Verilog at offset {covered}")
        covered = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    if covered != len(text):
        raise NetlistError(f"{path}: not structural Verilog at offset {covered}")

    modules = {}
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise NetlistError(f"{path}: expected '{value}' near offset {tokens[position][2]}, got '{tokens[position][1]}'")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position][1])
        position += 1
        expect(":")
        lsb = int(tokens[position][1])
        position += 1
        expect("]")
        return msb, lsb

    def parse_expression(module):
        """Net bits of one connection, most significant first."""
        nonlocal position
        kind, value, _, _ = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                if tokens[position][1] == "{" or tokens[position][0] != "symbol":
                    bits.extend(parse_expression(module))
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "number":
            position += 1
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{path}: unexpected '{value}' in a connection")
        position += 1
        if tokens[position][1] == "[":
            position += 1
            high = int(tokens[position][1])
            position += 1
            if tokens[position][1] == ":":
                position += 1
                low = int(tokens[position][1])
                position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{value}[{high}]"]
        if value in module.vectors:
            msb, lsb = module.vectors[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]

    while position < count:
        kind, value, start, _ = tokens[position]
        if value != "module":
            raise NetlistError(f"{path}: expected a module near offset {start}")
        position += 1
        module = Module(tokens[position][1], path)
        position += 1
        if tokens[position][1] == "(":
            position += 1
            while tokens[position][1] != ")":
                if tokens[position][0] == "name":
                    module.port_order.append(tokens[position][1])
                position += 1
            position += 1
        expect(";")
        module.header_end = tokens[position - 1][3]
        while True:
            kind, value, start, _ = tokens[position]
            if value == "endmodule":
                position += 1
                break
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                if tokens[position][1] in ("wire", "reg", "logic", "signed"):
                    position += 1
                msb = lsb = None
                if tokens[position][1] == "[":
                    msb, lsb = parse_range()
                while True:
                    name = tokens[position][1]
                    position += 1
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, msb, lsb)
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if value == "assign":
                position += 1
                left = parse_expression(module)
                expect("=")
                right = parse_expression(module)
                expect(";")
                if len(right) < len(left):
                    right = ["1'b0"] * (len(left) - len(right)) + right
                for lhs, rhs in zip(left, right[len(right) - len(left):]):
                    module.assigns.append((lhs, rhs))
                continue
            if kind != "name":
                raise NetlistError(f"{path}: unexpected '{value}' near offset {start}")
            instance_kind = value
            position += 1
            if tokens[position][1] == "#":
                raise NetlistError(f"{path}: parameters on instance near offset {start} are not read")
            instance = Instance(instance_kind, tokens[position][1], start)
            position += 1
            expect("(")
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position][1] == ")":
                    instance.pins[pin] = []
                else:
                    instance.pins[pin] = parse_expression(module)
                expect(")")
            position += 1
            instance.end = tokens[position][3]
            expect(";")
            module.instances.append(instance)
        modules[module.name] = module
    return modules, text


# Connectivity

CONSTANTS = {"1'b0", "1'b1", "1'bx"}


class Library:
    """Pin directions of every cell, macro and loaded module."""

    def __init__(self, liberty, lef=None, macros=None):
        self.liberty = liberty
        self.lef = lef or {}
        self.macros = macros or {}
        self.modules = {}
        self.black_boxes = {}   # modules known by their ports only

    def add_black_boxes(self, modules):
        self.black_boxes.update(modules)

    def add_modules(self, modules):
        self.modules.update(modules)

    def direction(self, kind, pin):
        for modules in (self.modules, self.black_boxes):
            if kind in modules:
                port = modules[kind].ports.get(pin)
                return port[0] if port else None
        if kind in self.liberty:
            info = self.liberty[kind]["pins"].get(pin)
            return info["direction"] if info else None
        if kind in self.macros:
            port = self.macros[kind].get(pin)
            return port[0] if port else None
        if kind in self.lef:
            return self.lef[kind].get(pin)
        return None

    def pin_bits(self, kind, pin, connected):
        """Names of the bits of a pin, most significant first, matching a connection."""
        for modules in (self.modules, self.black_boxes):
            if kind in modules and pin in modules[kind].ports:
                return modules[kind].port_bits(pin)
        if kind in self.macros and pin in self.macros[kind]:
            _, msb, lsb, _ = self.macros[kind][pin]
            if msb is not None:
                step = -1 if msb >= lsb else 1
                return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
            return [pin]
        if len(connected) == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(len(connected) - 1, -1, -1)]


class Connectivity:
    """Drivers and loads of the nets of one module."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.driver = {}        # net -> (instance, pin bit) or ("ASSIGN", rhs) or ("PORT", name)
        self.loads = {}         # net -> [(instance, pin bit)]
        self.pin_net = {}       # (instance name, pin bit) -> net
        self.instances = {}
        self.multiple = set()
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(name):
                    self.driver[bit] = ("PORT", bit)
        for instance in module.instances:
            self.instances[instance.name] = instance
            for pin, nets in instance.pins.items():
                bits = library.pin_bits(instance.kind, pin, nets)
                direction = library.direction(instance.kind, pin)
                for pin_bit, net in zip(bits, nets):
                    self.pin_net[(instance.name, pin_bit)] = net
                    if net in CONSTANTS:
                        continue
                    if direction == "output":
                        if net in self.driver:
                            self.multiple.add(net)
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        for lhs, rhs in module.assigns:
            if lhs in self.driver:
                self.multiple.add(lhs)
            self.driver[lhs] = ("ASSIGN", rhs)
            self.loads.setdefault(rhs, []).append(("ASSIGN", lhs))


def cell_class(kind, liberty):
    """flop, latch, gate (clock gate), buffer, inverter, logic, tie, macro, module or physical."""
    if kind not in liberty:
        return None
    info = liberty[kind]
    sequential = info["sequential"]
    if "clock_gating" in sequential:
        return "gate"
    if "ff" in sequential or "ff_bank" in sequential:
        return "flop"
    if "latch" in sequential or "latch_bank" in sequential:
        return "latch"
    outputs = [pin for pin, data in info["pins"].items() if data["direction"] == "output"]
    inputs = [pin for pin, data in info["pins"].items() if data["direction"] == "input"]
    if len(outputs) == 1:
        function = (info["pins"][outputs[0]]["function"] or "").replace(" ", "")
        if not inputs and function in ("0", "1"):
            return "tie"
        if len(inputs) == 1:
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                return "inverter"
    return "logic" if outputs else "physical"


def is_scan_flop(kind, liberty):
    return cell_class(kind, liberty) == "flop" and "SI" in liberty[kind]["pins"]


# Hierarchical tracing

class Design:
    """A root module and the loaded modules below it; other module kinds are black boxes."""

    def __init__(self, root, library):
        self.library = library
        self.root = root
        self.connectivity = {}

    def connect(self, module):
        if module.name not in self.connectivity:
            self.connectivity[module.name] = Connectivity(module, self.library)
        return self.connectivity[module.name]

    def is_black_box(self, kind):
        return (kind not in self.library.modules and kind not in self.library.liberty
                and kind not in self.library.macros and kind not in self.library.lef)

    def trace_back(self, context, net, allow_black_boxes):
        """From a net, back to the next scan element: yields steps until a root input port.

        context is a list of (module, instance) pairs from the root down. Steps are
        ("flop", path, instance, context), ("inverter", path), ("black_box", instance name,
        pin bit, context) and finally ("port", bit) at the root; ("broken", reason)
        ends the trace early."""
        limit = 2_000_000
        while limit:
            limit -= 1
            module = context[-1][0]
            connectivity = self.connect(module)
            if net in CONSTANTS:
                yield ("broken", f"tied to the constant {net} in {module.name}")
                return
            driver = connectivity.driver.get(net)
            if driver is None:
                yield ("broken", f"net {net} in {module.name} has no driver")
                return
            if net in connectivity.multiple:
                yield ("broken", f"net {net} in {module.name} has more than one driver")
                return
            if driver[0] == "PORT":
                if len(context) == 1:
                    yield ("port", driver[1])
                    return
                parent_module, parent_instance = context[-2][0], context[-1][1]
                net = self.connect(parent_module).pin_net.get((parent_instance.name, driver[1]))
                context = context[:-1]
                if net is None:
                    yield ("broken", f"pin {driver[1]} of {parent_instance.name} is not connected")
                    return
                continue
            if driver[0] == "ASSIGN":
                net = driver[1]
                continue
            instance, pin = driver
            kind = instance.kind
            path = "/".join([entry[1].name for entry in context[1:]] + [instance.name])
            if kind in self.library.modules:
                child = self.library.modules[kind]
                context = context + [(child, instance)]
                net = pin
                continue
            if self.is_black_box(kind):
                if not allow_black_boxes:
                    yield ("broken", f"black box {instance.name} of {kind}")
                    return
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    yield ("broken", f"pin {pin} of black box {instance.name}")
                    return
                yield ("black_box", instance.name, pin, context)
                net = connectivity.pin_net.get((instance.name, f"scan_in[{match.group(1)}]"))
                if net is None:
                    yield ("broken", f"scan_in[{match.group(1)}] of {instance.name} is not connected")
                    return
                continue
            role = cell_class(kind, self.library.liberty)
            if role == "flop" and is_scan_flop(kind, self.library.liberty):
                yield ("flop", path, instance, context)
                net = connectivity.pin_net.get((instance.name, "SI"))
                if net is None:
                    yield ("broken", f"{path} has no SI connection")
                    return
                continue
            if role in ("buffer", "inverter"):
                if role == "inverter":
                    yield ("inverter", path)
                inputs = [name for name, data in self.library.liberty[kind]["pins"].items()
                          if data["direction"] == "input"]
                net = connectivity.pin_net.get((instance.name, inputs[0]))
                if net is None:
                    yield ("broken", f"{path} has no input connection")
                    return
                continue
            yield ("broken", f"net {net} in {module.name} is driven by {kind} {path}")
            return
        yield ("broken", "the trace does not end")

    def clock_source(self, context, instance):
        """Root clock port of a flop or clock gate, through buffers, inverters and clock gates."""
        connectivity = self.connect(context[-1][0])
        net = connectivity.pin_net.get((instance.name, "CLK"))
        if net is None:
            return None
        for step in self.trace_clock(context, net):
            if step[0] == "port":
                return step[1]
            if step[0] == "broken":
                return None
        return None

    def trace_clock(self, context, net):
        limit = 10000
        while limit:
            limit -= 1
            connectivity = self.connect(context[-1][0])
            driver = connectivity.driver.get(net)
            if driver is None or net in CONSTANTS:
                yield ("broken", net)
                return
            if driver[0] == "PORT":
                if len(context) == 1:
                    yield ("port", driver[1])
                    return
                parent_module, parent_instance = context[-2][0], context[-1][1]
                net = self.connect(parent_module).pin_net.get((parent_instance.name, driver[1]))
                context = context[:-1]
                continue
            if driver[0] == "ASSIGN":
                net = driver[1]
                continue
            instance, pin = driver
            if instance.kind in self.library.modules:
                context = context + [(self.library.modules[instance.kind], instance)]
                net = pin
                continue
            role = cell_class(instance.kind, self.library.liberty)
            if role == "gate":
                net = connectivity.pin_net.get((instance.name, "CLK"))
            elif role in ("buffer", "inverter"):
                inputs = [name for name, data in self.library.liberty[instance.kind]["pins"].items()
                          if data["direction"] == "input"]
                net = connectivity.pin_net.get((instance.name, inputs[0]))
            else:
                yield ("broken", f"{instance.kind} {instance.name}")
                return
            if net is None:
                yield ("broken", f"{instance.name} has an open clock input")
                return
        yield ("broken", "clock trace does not end")

    def scan_flops(self, context=None, prefix=""):
        """Every scan flop below the root, with its path and context."""
        context = context or [(self.root, None)]
        module = context[-1][0]
        found = []
        for instance in module.instances:
            if instance.kind in self.library.modules:
                found.extend(self.scan_flops(context + [(self.library.modules[instance.kind], instance)],
                                             prefix + instance.name + "/"))
            elif cell_class(instance.kind, self.library.liberty) == "flop":
                found.append((prefix + instance.name, instance, context))
        return found


def load_library(corner="TT"):
    return Library(read_liberty(liberty_files(corner)), lef_macros(kit_cell_lefs()), macro_directions())
