"""Gate-level netlists and cell models for Icarus."""

import os
import re
import subprocess
import sys
import time

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SRAM_MODELS = [
    "tb/models/fakeram7_2048x39.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeregfile_128x64.sv",
]
SRAM_PACKAGE = "tb/acl_tb_pkg.sv"


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def read_kit_cells():
    """Return the kit's cell modules, primitives and output pins, read from the RVT files."""
    modules = {}
    primitives = {}
    outputs = {}
    for name in CELL_FILES:
        path = os.path.join(KIT_VERILOG, "stdcell", name)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            body = match.group(0)
            modules[match.group(1)] = body
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            outputs[match.group(1)] = pins
    return modules, primitives, outputs


def write_cell_library(path, register_delay_ns):
    """Write the kit's models for every threshold flavour, with a delay on register outputs.

    The netlists carry no delays, so a register behind a clock gate or buffer sees its clock
    a few delta cycles after the register that feeds it. The output delay makes every register
    sample its input before the previous stage changes, as the hold-fixed design does.
    """
    modules, primitives, _ = read_kit_cells()
    lines = ["// ASAP7 cell models for simulation, written by scripts/scan/gate_level.py from the kit", ""]
    lines.append("`timescale 1ns/1ps")
    lines.extend(primitives.values())
    for base, body in sorted(modules.items()):
        if base.startswith(("SDF", "DFF", "DHL", "DLL")):
            body = re.sub(r"\bbuf\s*\((QN?),", rf"buf #({register_delay_ns}) (\1,", body)
        for flavour in FLAVOURS:
            lines.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def physical_stubs(path, netlists):
    """Write empty modules for the physical-only cells of the netlists (taps, fillers, decaps)."""
    modules, _, _ = read_kit_cells()
    masters = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S+\s*\(", handle.read(), re.M):
                if match.group(1) not in modules:
                    masters.add(match.group(0).split()[0])
    with open(path, "w") as handle:
        handle.write("// Physical-only cells, written by scripts/scan/gate_level.py\n")
        for master in sorted(masters):
            if not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                raise ValueError(f"no model for {master}")
            handle.write(f"module {master} ();\nendmodule\n")
    return sorted(masters)


# Structural netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", symbol)


def read_netlist(path):
    """Read an OpenROAD or Yosys structural netlist into modules of bit-level connections."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token[1]!r}")
        return token

    def peek():
        return stream[position][1]

    def bits(module):
        """One expression as a list of bit names, most significant first."""
        if peek() == "{":
            take("{")
            result = []
            while True:
                result.extend(bits(module))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return result
        kind, value = take()
        if kind == "const":
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base == "b":
                text = digits.zfill(int(width))
            elif base == "h":
                text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
                text = text[-int(width):].zfill(int(width))
            else:
                text = format(int(digits), "b").zfill(int(width))
            return [f"1'b{bit}" for bit in text]
        if kind != "id":
            raise ValueError(f"{path}: unexpected {value!r} in an expression")
        if peek() == "[":
            take("[")
            high = take()[1]
            if peek() == ":":
                take(":")
                low = take()[1]
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        if value in module.widths:
            high, low = module.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]

    while position < len(stream):
        if peek() != "module":
            position += 1
            continue
        take("module")
        module = Module(take()[1])
        modules[module.name] = module
        while peek() != ";":
            position += 1
        take(";")
        while peek() != "endmodule":
            word = take()[1]
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = take()[1]
                    take(":")
                    low = take()[1]
                    take("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                left = bits(module)
                take("=")
                right = bits(module)
                take(";")
                module.assigns.extend(zip(left, right))
            else:
                master = word
                if peek() == "#":
                    raise ValueError(f"{path}: parameters on {master} are not supported")
                name = take()[1]
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = bits(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, name, pins))
        take("endmodule")
    return modules


def pin_bits(modules, master, pin, connected):
    """Name each bit of an instance pin connection by the submodule's port bit."""
    if master in modules and pin in modules[master].widths:
        high, low = modules[master].widths[pin]
        step = -1 if high >= low else 1
        return list(zip([f"{pin}[{index}]" for index in range(high, low + step, step)], connected))
    if len(connected) > 1:
        return [(f"{pin}[{index}]", net) for index, net in enumerate(reversed(connected))]
    return [(pin, connected[0])] if connected else []


def run(command, log_path, tag, timeout):
    """Run a tool with its output in a log, echoing the lines that carry the tag.

    A tool error or a time-out raises.
    """
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(f"{tag}: "):
                print(f"  {line.rstrip()}", flush=True)
            if time.time() - start > timeout:
                process.kill()
                raise RuntimeError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        process.wait()
    seconds = time.time() - start
    if process.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        for line in tail:
            print(f"    {line}")
        raise RuntimeError(f"{command[0]} exited with {process.returncode}, see {log_path}")
    say(tag, f"{os.path.basename(command[0])} done in {seconds:.1f} s")
    return seconds


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing file {path}")


def block_end(lines, index):
    """Index of the line after the begin-end block that opens on lines[index]."""
    depth = 0
    while True:
        depth += len(re.findall(r"\bbegin\b", lines[index])) - len(re.findall(r"\bend\b", lines[index]))
        index += 1
        if depth <= 0:
            return index


def write_sram_models(folder):
    """Copy the testbench's SRAM models without their activity counters, which Icarus can't compile.

    The counters and the bench's planted upsets only talk to the testbench package. Each
    initial or always block that names the package is removed whole, and so is each statement
    block inside another block that opens on a line naming it (the upsets' foreach loop inside
    the bank model's always_ff), so the storage and port behaviour is kept as written.
    """
    os.makedirs(folder, exist_ok=True)
    paths = []
    for model in SRAM_MODELS:
        with open(os.path.join(REPOSITORY, model)) as handle:
            lines = handle.read().splitlines()
        kept = []
        index = 0
        while index < len(lines):
            line = lines[index]
            opens_process = re.match(r"\s*(initial|always)\b", line)
            if opens_process or ("acl_tb_pkg" in line and re.search(r"\bbegin\b", line)):
                end = block_end(lines, index)
                block = lines[index:end]
                index = end
                if any("acl_tb_pkg" in text for text in block):
                    while kept and kept[-1].strip().startswith("//"):
                        kept.pop()
                    continue
                kept.extend(block)
                continue
            if "activity_index" not in line:
                kept.append(line)
            index += 1
        text = "\n".join(kept) + "\n"
        if "acl_tb_pkg" in text:
            raise ValueError(f"{model}: the activity counter could not be removed")
        path = os.path.join(folder, os.path.basename(model))
        with open(path, "w") as handle:
            handle.write(f"// Copy of {model} without its activity counter, written by scripts/scan/gate_level.py\n")
            handle.write(text)
        paths.append(path)
    return paths
