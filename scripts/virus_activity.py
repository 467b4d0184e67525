#!/usr/bin/env python3
"""Power-virus activity of a level's final netlist."""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import virus_units  # noqa: E402

TAG = "virus"
REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
HARNESS = os.path.join(REPOSITORY, "scripts", "virus_window.sv")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
FLAVOURS = ["R", "L", "SL"]
SRAM_MODELS = ["tb/models/fakeram7_2048x39.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_128x64.sv"]
PERIOD_NS = 0.8888


def say(text):
    print(f"{TAG}: {text}", flush=True)


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing file {path}")
    return paths


def run(command, log_path, timeout, cwd=REPOSITORY):
    """Run a tool with its output in a log; a non-zero exit or a time-out raises."""
    start = time.time()
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout, check=True)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
        except subprocess.CalledProcessError as error:
            with open(log_path) as handle:
                for line in handle.read().splitlines()[-15:]:
                    print(f"    {line}")
            raise RuntimeError(f"{os.path.basename(command[0])} exited with {error.returncode}, see {log_path}")
    return time.time() - start


# Cell models

# Yosys makes no model from the clock gate's state table, so it is written here from the cell's
# Liberty function: a latch open while CLK is low, ANDed with CLK.
ICG_MODEL = """module {name}(GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  /*verilator tracing_off*/
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
  /*verilator tracing_on*/
endmodule
"""


def split_ports(module):
    """Put the port declarations of a Yosys model first, and its internal nets out of the trace."""
    lines = module.splitlines()
    header = lines[0]
    ports = re.match(r"module\s+\w+\((.*)\);", header).group(1).replace(" ", "").split(",")
    declared = []
    body = []
    for line in lines[1:-1]:
        match = re.match(r"\s*(input|output|inout|wire)\s+(\[[^]]*\]\s+)?(\w+);", line)
        if match and match.group(3) in ports:
            declared.append(line)
        else:
            body.append(line)
    return "\n".join([header] + declared + ["  /*verilator tracing_off*/"] + body
                     + ["  /*verilator tracing_on*/", lines[-1]])


def write_cell_models(folder, timeout):
    """Write models of the kit's cells from its typical Liberty, for every threshold flavour.

    Each model traces its ports alone, so that the SAIF gives every cell's output toggles.
    """
    os.makedirs(folder, exist_ok=True)
    libraries = sorted(path for path in glob.glob(os.path.join(KIT_LIBERTY, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
                       if "FAKE" not in path)
    if not libraries:
        raise FileNotFoundError(f"no typical RVT Liberty in {KIT_LIBERTY}")
    plain = []
    for library in libraries:
        target = os.path.join(folder, os.path.basename(library).replace(".gz", ""))
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        plain.append(target)
    raw = os.path.join(folder, "cells_rvt.v")
    script = f"read_liberty -ignore_miss_func {' '.join(plain)}; write_verilog -noattr {raw}"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "yosys.log"), timeout)

    with open(raw) as handle:
        text = handle.read()
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\(.*?^endmodule", text, re.M | re.S)}
    clock_gates = set()
    for library in plain:
        with open(library) as handle:
            clock_gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)_ASAP7_75t_R\s*\)", handle.read()))
    outputs = set()
    inputs = set()
    lines = ["// ASAP7 cell models from the kit's typical Liberty, written by scripts/virus_activity.py",
             "`timescale 1ns/1ps"]
    for base in sorted(set(modules) | clock_gates):
        if base in clock_gates:
            body = ICG_MODEL.format(name=f"{base}_ASAP7_75t_R")
        else:
            body = split_ports(modules[base])
        outputs.update(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s+)?(\w+);", body, re.M))
        inputs.update(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s+)?(\w+);", body, re.M))
        for flavour in FLAVOURS:
            lines.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
    if inputs & outputs:
        raise ValueError(f"pin names both input and output: {sorted(inputs & outputs)}")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    masters = {f"{base}_ASAP7_75t_{flavour}" for base in set(modules) | clock_gates for flavour in FLAVOURS}
    return path, masters


def netlist_masters(netlist):
    with open(netlist) as handle:
        return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", handle.read(), re.M))


# Raw SAIF from Verilator

INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
NET_START = re.compile(r"^\s*\(NET\s*$")
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
CLOSE = re.compile(r"^\s*\)\s*$")
HEADER = re.compile(r"^\s*\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b(.*)\)\s*$")


def read_saif(path, wanted):
    """Nets of the instances whose paths satisfy wanted(path), and the header.

    Paths join instance names with a tab, since instance names in the netlists hold '/'.
    Each net is (name, t1, tz, tx, tc) in the file's time unit.
    """
    header = {}
    scopes = {}
    children = {}
    stack = []
    kinds = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = NET.match(line)
            if match:
                if kinds[-1] != "NET":
                    raise ValueError(f"{path}:{number}: a net outside a NET group")
                scope = "\t".join(stack)
                if scope in scopes:
                    name, _, t1, tz, tx, _, tc = match.groups()
                    scopes[scope].append((name, int(t1), int(tz), int(tx), int(tc)))
                continue
            match = INSTANCE.match(line)
            if match:
                if stack:
                    children.setdefault("\t".join(stack), []).append(match.group(1))
                stack.append(match.group(1))
                kinds.append("INSTANCE")
                if wanted("\t".join(stack)):
                    scopes["\t".join(stack)] = []
                continue
            if NET_START.match(line):
                kinds.append("NET")
                continue
            if CLOSE.match(line):
                if not kinds:
                    continue
                if kinds.pop() == "INSTANCE":
                    stack.pop()
                continue
            match = HEADER.match(line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            if line.strip() in ("(SAIFILE", "") or line.startswith("//"):
                continue
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if kinds:
        raise ValueError(f"{path}: ends inside a group")
    return header, scopes, children


def saif_name(name):
    """A netlist name with the SAIF divider escaped, as the format asks.

    OpenSTA's read_saif rejects such names, and the netlists hold thousands of them, so the
    power report reads this file itself.
    """
    return name.replace("/", "\\/")


def write_saif(path, level, scopes, window_ps, generator_note):
    """Write the window's SAIF of the kept scopes under the bench's DUT, with T0 made up to the window."""
    children = {}
    for scope in scopes:
        children.setdefault(scope.rsplit("\t", 1)[0], []).append(scope)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             f'(DESIGN "{level}")', f'(PROGRAM_NAME "{generator_note}")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {window_ps})", " (INSTANCE acl_engine_tb"]

    def emit(scope, depth):
        pad = " " * depth
        lines.append(f"{pad}(INSTANCE {saif_name(scope.split(chr(9))[-1])}")
        nets = scopes.get(scope, [])
        if nets:
            lines.append(f"{pad} (NET")
            for net, t1, tz, tx, tc in nets:
                lines.append(f"{pad}  ({saif_name(net)} (T0 {window_ps - t1 - tz - tx}) (T1 {t1}) (TZ {tz}) "
                             f"(TX {tx}) (TC {tc}))")
            lines.append(f"{pad} )")
        for child in sorted(children.get(scope, [])):
            emit(child, depth + 1)
        lines.append(f"{pad})")

    emit("acl_engine_tb\tdut", 2)
    lines += [" )", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def sram_ports():
    """Port names of the bench's SRAM models."""
    names = set()
    for model in SRAM_MODELS:
        with open(os.path.join(REPOSITORY, model)) as handle:
            names.update(re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", handle.read(), re.M))
    return names


def simulate(arguments, out, netlists):
    """Build the bench around the netlists and run the workload untraced, then traced over the window."""
    design = "designs/acl_bank.json" if arguments.level == "acl_bank" else "designs/acl_engine.json"
    with open(os.path.join(REPOSITORY, design)) as handle:
        bench_files = json.load(handle)["bench"]["files"]
    rtl = []
    if arguments.level == "acl_bank":
        rtl = sorted(os.path.relpath(path, REPOSITORY) for path in glob.glob(os.path.join(REPOSITORY, "rtl", "*.sv"))
                     if not os.path.basename(path).startswith("acl_bank"))
    bench = [path for path in bench_files if not path.startswith("rtl/")]
    packages = ["rtl/acl_pkg.sv", "tb/acl_tb_pkg.sv"]
    sources = packages + [path for path in rtl + SRAM_MODELS + bench if path not in packages]
    require([os.path.join(REPOSITORY, path) for path in sources] + netlists + [HARNESS])
    say(f"{arguments.level}: netlists {' '.join(netlists)}")

    # Write the cell models and check that they cover the netlists
    cells, masters = write_cell_models(os.path.join(out, "cells"), arguments.timeout)
    used = set().union(*(netlist_masters(netlist) for netlist in netlists))
    missing = sorted(used - masters)
    if missing:
        raise ValueError(f"no model for {', '.join(missing[:8])}")
    say(f"cell models for {len(used)} masters of the netlists, written to {cells}")

    # Build the bench around the netlists
    binary = os.path.join(out, "obj", "Vacl_engine_tb")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "acl_engine_tb",
               "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY", "-Wno-SIDEEFFECT",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Mdir", os.path.join(out, "obj"), "-o", "Vacl_engine_tb"]
    # Compile the C++ unoptimized: at two threads its build is most of the time, and the run only seconds
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += sources + [cells] + netlists + [HARNESS]
    say(f"building the bench on {arguments.threads} threads")
    seconds = run(command, os.path.join(out, "build.log"), arguments.timeout)
    say(f"built in {seconds:.0f} s")

    plusargs = ["+test=workload", f"+period_ns={PERIOD_NS}"]
    say("workload run, untraced")
    seconds = run([binary] + plusargs, os.path.join(out, "workload.log"), arguments.timeout)
    say(f"untraced run took {seconds:.0f} s")

    raw = os.path.join(out, "window_raw.saif")
    if os.path.exists(raw):
        os.remove(raw)
    say("workload run, traced over the window")
    seconds = run([binary] + plusargs + [f"+virus_saif={raw}"], os.path.join(out, "trace.log"), arguments.timeout)
    say(f"traced run took {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["acl_bank", "acl_engine"])
    parser.add_argument("--bank-netlist", required=True, help="acl_bank final netlist")
    parser.add_argument("--top-netlist", help="acl_engine final netlist, for acl_engine")
    parser.add_argument("--out", required=True, help="build folder of this level")
    parser.add_argument("--reprocess", action="store_true",
                        help="read the runs already in the build folder again, without simulating")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1100, help="seconds for each tool run")
    arguments = parser.parse_args()
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlists = [os.path.abspath(arguments.bank_netlist)]
    if arguments.level == "acl_engine":
        if not arguments.top_netlist:
            raise ValueError("acl_engine needs --top-netlist")
        netlists.append(os.path.abspath(arguments.top_netlist))
    if not arguments.reprocess:
        simulate(arguments, out, netlists)

    # The untraced run must pass the bench
    log = require([os.path.join(out, "workload.log")])[0]
    with open(log) as handle:
        lines = handle.read().splitlines()
    last = [line for line in lines if not line.startswith("- ") and not line.startswith("FIGURE ")]
    if not last or last[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise RuntimeError(f"the workload run did not pass, see {log}")
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE "))
    verdict = [line.strip() for line in lines if "bank SRAMs," in line]
    for name in ("results_per_cycle", "latency_cycles", "window_start_ns", "window_end_ns"):
        if name not in figures:
            raise RuntimeError(f"the workload run printed no FIGURE {name}, see {log}")
    say(f"workload passed: {verdict[0] if verdict else 'no SRAM line'}")

    # The traced run must cover the same window
    log = require([os.path.join(out, "trace.log")])[0]
    with open(log) as handle:
        text = handle.read()
    if "BENCH FAIL" in text:
        raise RuntimeError(f"the traced run failed, see {log}")
    times = re.findall(r"^virus: trace (from|to) ([0-9.]+) ns", text, re.M)
    if [kind for kind, _ in times] != ["from", "to"]:
        raise RuntimeError(f"the traced run printed no window, see {log}")
    start_ns, end_ns = (float(value) for _, value in times)
    if abs(start_ns - float(figures["window_start_ns"])) > 1e-3 or abs(end_ns - float(figures["window_end_ns"])) > 1e-3:
        raise RuntimeError(f"traced window {start_ns}-{end_ns} ns differs from the untraced run's")
    raw = require([os.path.join(out, "window_raw.saif")])[0]
    say(f"traced {start_ns:.3f} to {end_ns:.3f} ns, {os.path.getsize(raw) / 1e6:.0f} MB")

    # Output pins of the cell models
    with open(require([os.path.join(out, "cells", "cells.v")])[0]) as handle:
        outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s+)?(\w+);", handle.read(), re.M))

    # Netlist scopes of the level: the DUT at the top, the four partitions in both
    dut = "acl_engine_tb\tdut"
    partitions = [f"{dut}\tu_bank{index}" for index in range(4)]
    roots = partitions + ([dut] if arguments.level == "acl_engine" else [])

    def wanted(scope):
        parent = scope.rsplit("\t", 1)[0]
        return scope in roots or parent in roots

    header, scopes, children = read_saif(raw, wanted)
    if header.get("TIMESCALE") != "1ps":
        raise ValueError(f"{raw}: time unit {header.get('TIMESCALE')}, expected 1ps")
    window_ps = int(round((end_ns - start_ns) * 1000))
    if int(header["DURATION"]) - int(round(start_ns * 1000)) != window_ps:
        raise ValueError(f"{raw}: duration {header['DURATION']} ps does not end at {end_ns} ns")
    for root in roots:
        if root not in scopes or not scopes[root]:
            raise ValueError(f"{raw}: no nets under {root.replace(chr(9), '/')}")

    # Count the window's cycles on the partition's clock port, whose period the simulator rounds
    clock = [tc for net, _, _, _, tc in scopes[partitions[0]] if net == "clk"]
    if len(clock) != 1 or clock[0] < 2:
        raise ValueError(f"{raw}: no toggling clk on {partitions[0]}")
    cycles = clock[0] // 2
    say(f"window of {cycles} cycles at {window_ps / cycles:.1f} ps")

    # Sort the netlist scopes' children into SRAMs and cells. Both keep their output ports for the
    # power analysis, since the simulator drops nets that only alias a port of a cell or an SRAM.
    kept = {root: scopes[root] for root in roots}
    if dut not in kept:
        kept[dut] = []
    ports = sram_ports()
    srams = []
    toggles = {}
    unnamed = []
    for root in roots:
        level = "acl_engine" if root == dut else "acl_bank"
        copy = root.split("\t")[-1] if root != dut else "top"
        for child in children.get(root, []):
            scope = f"{root}\t{child}"
            if scope in roots:
                continue
            nets = {net: (t1, tc) for net, t1, _, _, tc in scopes.get(scope, [])}
            if "ce_in" in nets or "ren_in" in nets:
                enable, write = ("ce_in", "we_in") if "ce_in" in nets else ("ren_in", "wen_in")
                srams.append({"copy": copy, "instance": child, "enable": enable, "write_enable": write,
                              "enabled": nets[enable][0] / window_ps, "written": nets[write][0] / window_ps})
                kept[scope] = [net for net in scopes[scope] if re.sub(r"\\\[.*", "", net[0]) in ports]
                continue
            unit = virus_units.unit_of(level, child)
            if unit is None:
                unnamed.append(child)
                continue
            kept[scope] = [net for net in scopes[scope] if net[0] in outputs]
            pins = [tc for net, (_, tc) in nets.items() if net in outputs]
            entry = toggles.setdefault((level, copy, unit), [0, 0, 0])
            entry[0] += 1
            entry[1] += len(pins)
            entry[2] += sum(pins)
    if unnamed:
        raise ValueError(f"{len(unnamed)} cells in no unit, for example {unnamed[:5]}")

    # Every bank SRAM must be enabled in every cycle of the window
    bank_srams = [sram for sram in srams if sram["copy"].startswith("u_bank")]
    idle = [sram for sram in bank_srams if sram["enabled"] < 1.0 - 0.5 / cycles]
    if len(bank_srams) != 40 or idle:
        raise RuntimeError(f"{len(bank_srams)} bank SRAMs in the trace, {len(idle)} not enabled in every cycle"
                           + (f", for example {idle[0]['copy']}/{idle[0]['instance']} at {idle[0]['enabled']:.4f}"
                              if idle else ""))

    saif = os.path.join(out, f"{arguments.level}.saif")
    write_saif(saif, arguments.level, kept, window_ps, "scripts/virus_activity.py from Verilator")
    nets = sum(len(kept[root]) for root in roots)
    pins = sum(len(value) for scope, value in kept.items() if scope not in roots)
    say(f"wrote {saif}: {nets} nets and {pins} output and SRAM pins over {cycles} cycles")

    # Summary for the reports
    summary = {
        "level": arguments.level, "netlists": netlists, "window_start_ns": start_ns, "window_end_ns": end_ns,
        "cycles": cycles, "period_ns": window_ps / cycles / 1000, "figures": figures, "bench_sram_line": verdict,
        "srams": srams,
        "toggles": [{"level": level, "copy": copy, "unit": unit, "cells": count, "outputs": pins,
                     "per_output_per_cycle": total / pins / cycles if pins else 0.0}
                    for (level, copy, unit), (count, pins, total) in sorted(toggles.items())],
    }
    with open(os.path.join(out, "activity.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    say(f"{len(srams)} SRAMs, {len(bank_srams)} of them bank SRAMs, each enabled in every cycle of the window")
    for sram in srams:
        say(f"  {sram['copy']:8s} {sram['instance']:28s} {sram['enable']} {sram['enabled']:.3f} a cycle, "
            f"{sram['write_enable']} {sram['written']:.3f}")
    say(f"done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a missing file, a tool error or an unread line fails the run
        print(f"{TAG}: {error}", flush=True)
        print("FAIL virus activity: the run could not finish", flush=True)
        sys.exit(1)
