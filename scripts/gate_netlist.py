# Gate netlist reader for the netlist simulations
import os
import re
import subprocess
import threading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
SUFFIXES = ("_ASAP7_75t_SL", "_ASAP7_75t_L", "_ASAP7_75t_R")
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
KIT_CELL_FILES = ["stdcell/asap7sc7p5t_AO_RVT_TT_201020.v", "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
                  "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", "stdcell/empty.v"]
KIT_SEQUENTIAL_FILE = "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = digits
    elif base.lower() == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    elif base.lower() == "o":
        bits = "".join(digit * 3 if digit in "xz" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "x" if bits[0] in "xz" else "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    __slots__ = ("cell", "name", "token", "pins", "span", "changed")

    def __init__(self, cell, name, token, pins, span):
        self.cell = cell
        self.name = name
        self.token = token
        self.pins = pins
        self.span = span
        self.changed = False


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.extra_lines = []
        self.parse()
        self.connect()

    # Read every statement
    def parse(self):
        tokens = []
        start = None
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*"):
                continue
            if start is None:
                start = match.start()
            if token == "endmodule":
                tokens = []
                start = None
                continue
            tokens.append(token.rstrip())
            if token == ";":
                self.statement(tokens, (start, match.end()))
                tokens = []
                start = None

    def statement(self, tokens, span):
        head = tokens[0]
        if head == "module":
            self.module = identifier(tokens[1])
        elif head in ("input", "output", "inout", "wire"):
            self.declaration(tokens)
        elif head == "assign":
            equal = tokens.index("=")
            left = self.bits(tokens[1:equal])
            right = self.bits(tokens[equal + 1:-1])
            for target, source in zip(left, right):
                self.aliases[target] = source
        elif head.startswith("(*"):
            raise SystemExit(f"netlist: attributes are not read: {' '.join(tokens[:6])}")
        else:
            self.instance(tokens, span)

    def declaration(self, tokens):
        position = 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = [identifier(token) for token in tokens[position:-1] if token != ","]
        for name in names:
            if width:
                self.vectors[name] = width
            if tokens[0] in ("input", "output", "inout"):
                self.ports[name] = tokens[0]

    # Expand an expression into single-bit net names
    def bits(self, tokens):
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if CONSTANT.fullmatch(token):
                result.extend(constant_bits(token))
                position += 1
                continue
            name = identifier(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                    position += 6
                else:
                    result.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                result.append(name)
            position += 1
        return result

    def instance(self, tokens, span):
        cell = identifier(tokens[0])
        name = identifier(tokens[1])
        if tokens[2] != "(":
            raise SystemExit(f"netlist: cannot read the statement at {cell} {name}")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = tokens[position + 3:end]
                position = end + 1
            else:
                position += 1
        self.instances[name] = Instance(cell, name, tokens[1], pins, span)

    # Build drivers and loads for each bit
    def connect(self):
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        for name, direction in self.ports.items():
            for net in self.bits([name]):
                if direction == "input":
                    self.drivers[self.resolve(net)] = ("port", net)
                else:
                    self.loads.setdefault(self.resolve(net), []).append(("port", net))
        for instance in self.instances.values():
            nets = {}
            for pin, expression in instance.pins.items():
                bits = self.bits(expression)
                if len(bits) == 1:
                    nets[pin] = self.resolve(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        nets[f"{pin}[{len(bits) - 1 - index}]"] = self.resolve(bit)
            self.pin_nets[instance.name] = nets
            for pin, net in nets.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def net(self, instance, pin):
        return self.pin_nets[instance].get(pin)

    def cells(self):
        return {instance.cell for instance in self.instances.values()}

    # Change one pin and write the netlist back
    def set_pin(self, instance, pin, expression):
        record = self.instances[instance]
        record.pins[pin] = [expression]
        record.changed = True

    def add_line(self, line):
        self.extra_lines.append(line)

    def write(self, path):
        pieces = []
        position = 0
        changed = sorted((record for record in self.instances.values() if record.changed),
                         key=lambda record: record.span[0])
        for record in changed:
            start, end = record.span
            pieces.append(self.text[position:start])
            connections = ",\n    ".join(f".{pin}({' '.join(tokens)} )" for pin, tokens in record.pins.items())
            token = record.token + (" " if record.token.startswith("\\") else "")
            pieces.append(f"{record.cell} {token} ({connections});")
            position = end
        tail = self.text[position:]
        if self.extra_lines:
            where = tail.rfind("endmodule")
            tail = tail[:where] + "".join(f" {line}\n" for line in self.extra_lines) + tail[where:]
        pieces.append(tail)
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def base_cell(cell):
    for suffix in SUFFIXES:
        if cell.endswith(suffix):
            return cell[:-len(suffix)] + "_ASAP7_75t_R", suffix
    return cell, None


def module_blocks(path):
    with open(path) as handle:
        text = handle.read()
    blocks = {}
    rest = []
    position = 0
    for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.DOTALL | re.MULTILINE):
        rest.append(text[position:match.start()])
        blocks[match.group(1)] = match.group(0)
        position = match.end()
    rest.append(text[position:])
    return blocks, "".join(rest)


# Collect cell models for the cells of a netlist
# The kit models are written for the RVT names only, so each one is renamed for the other threshold voltages.
def write_cell_library(netlist, path, own_models=None, own_sequential=False):
    kit = {}
    shared = []
    sequential = set()
    for name in KIT_CELL_FILES:
        blocks, rest = module_blocks(os.path.join(KIT_VERILOG, name))
        kit.update(blocks)
        shared.append(rest)
        if name == KIT_SEQUENTIAL_FILE:
            sequential = set(blocks)
    own = {}
    helpers = []
    if own_models:
        blocks, rest = module_blocks(own_models)
        for name, block in blocks.items():
            if name.endswith("_ASAP7_75t_R"):
                own[name] = block
            else:
                helpers.append(block)
    models = []
    missing = []
    own_used = []
    for cell in sorted(netlist.cells()):
        base, suffix = base_cell(cell)
        if suffix is None:
            continue
        if base in own:
            block = own[base]
            own_used.append(cell)
        elif base in kit:
            if own_sequential and base in sequential:
                missing.append(f"{cell} (no own model; the kit model races in a zero-delay simulation)")
                continue
            block = kit[base]
        elif all(not netlist.instances[name].pins for name in netlist.instances
                 if netlist.instances[name].cell == cell):
            block = f"module {base};\nendmodule"
        else:
            missing.append(cell)
            continue
        models.append(re.sub(r"\b" + re.escape(base) + r"\b", cell, block, count=1))
    with open(path, "w") as handle:
        handle.write("// Cell models collected for the netlist simulations\n")
        handle.write("".join(shared))
        handle.write("\n`timescale 1ns/1ps\n")
        for block in helpers + models:
            handle.write(block + "\n\n")
    return missing, own_used


# List the SRAM models, own ones before the kit's
# Icarus cannot read the path delays of the kit SRAM models, so a copy without the specify block is
# written to the run directory for it.
def macro_models(root, design, out=None):
    models = []
    for macro in design.get("macros", []):
        own = os.path.join(root, "rtl/macros", macro + ".sv")
        kit = os.path.join(KIT_VERILOG, macro + ".v")
        if os.path.exists(own):
            models.append(own)
        elif out and os.path.exists(kit):
            with open(kit) as handle:
                text = handle.read()
            copy = os.path.join(out, macro + ".v")
            with open(copy, "w") as handle:
                handle.write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL))
            models.append(copy)
        else:
            models.append(kit)
    return models


# Run a simulation, keep its log and echo the lines it tags for the reader
def follow(command, log, tag, timeout):
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            if line.startswith(tag):
                print(line.rstrip(), flush=True)
        process.wait()
        timed_out = not timer.is_alive() and process.returncode < 0
        timer.cancel()
    return lines, process.returncode, timed_out
