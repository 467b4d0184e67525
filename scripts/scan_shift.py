#!/usr/bin/env python3
"""Scan shift simulation."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))
import gate_level  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan", "scan_bench.sv")
TAG = "scan"


def cell_base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Level:
    """Connectivity of one module: the drivers and the loads of every bit."""

    def __init__(self, modules, name, outputs):
        self.module = modules[name]
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.pins = []
        for port, direction in self.module.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drivers.setdefault(bit, []).append(("port", port))
        for index, (master, instance, connections) in enumerate(self.module.instances):
            named = {}
            for pin, connected in connections.items():
                for bit_name, net in gate_level.pin_bits(modules, master, pin, connected):
                    named[bit_name] = net
                    if master in modules:
                        output = modules[master].ports.get(pin) == "output"
                    elif "_ASAP7_75t_" in master:
                        output = pin in outputs.get(cell_base(master), ())
                    else:
                        output = pin in ("rd_out", "rdata_out")
                    if net.startswith("1'b"):
                        continue
                    if output:
                        self.drivers.setdefault(net, []).append((instance, bit_name))
                    else:
                        self.loads.setdefault(net, []).append((index, bit_name))
            self.pins.append(named)
        self.assigned = {}
        for left, right in self.module.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
            self.assigned.setdefault(right, []).append(left)

    def port_bits(self, port):
        if port in self.module.widths:
            high, low = self.module.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]

    def scan_registers(self):
        return {instance for master, instance, _ in self.module.instances if cell_base(master).startswith("SDF")}

    def follow(self, net):
        """Scan inputs, scan_out bits and partition scan inputs reached from a net through buffers."""
        hits = []
        pending = [(net, 0)]
        seen = set()
        crossed = []
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            crossed.append(net)
            if net.startswith("scan_out[") and self.module.ports.get("scan_out") == "output":
                hits.append(("port", net, parity))
            for left in self.assigned.get(net, []):
                pending.append((left, parity))
            for index, pin in self.loads.get(net, []):
                master, instance, _ = self.module.instances[index]
                base = cell_base(master)
                if base.startswith("SDF") and pin == "SI":
                    hits.append(("register", index, parity))
                elif master in self.modules and pin.startswith("scan_in["):
                    hits.append(("partition", (index, pin), parity))
                elif re.match(r"(BUF|HB)", base) and pin == "A":
                    pending.append((self.pins[index]["Y"], parity))
                elif base.startswith("INV") and pin == "A":
                    pending.append((self.pins[index]["Y"], parity ^ 1))
        return hits, crossed

    def trace(self, port, partitions):
        """Walk chain 'port' from scan_in to scan_out, returning its length, inversions, registers and fault."""
        net = f"scan_in[{port}]"
        length = 0
        inversions = 0
        registers = []
        visited = set()
        while True:
            hits, crossed = self.follow(net)
            for bit in crossed:
                drivers = self.drivers.get(bit, [])
                if len(drivers) != 1:
                    names = ", ".join(f"{a} {b}" for a, b in drivers) or "none"
                    return length, inversions, registers, f"net {bit} has {len(drivers)} drivers ({names})"
            if not hits:
                return length, inversions, registers, f"net {net} reaches no scan input and no scan_out"
            if len(hits) > 1:
                return length, inversions, registers, f"net {net} branches to {len(hits)} scan inputs or ports"
            kind, target, parity = hits[0]
            inversions += parity
            if kind == "port":
                if target != f"scan_out[{port}]":
                    return length, inversions, registers, f"chain ends at {target}"
                return length, inversions, registers, ""
            if kind == "register":
                master, instance, _ = self.module.instances[target]
                if instance in visited:
                    return length, inversions, registers, f"loop at {instance}"
                visited.add(instance)
                registers.append(instance)
                length += 1
                inversions += 1
                net = self.pins[target].get("QN")
                if net is None:
                    return length, inversions, registers, f"{instance} has no QN connection"
                continue
            index, pin = target
            master, instance, _ = self.module.instances[index]
            chain = int(pin[len("scan_in["):-1])
            sub_length, sub_inversions, sub_registers, fault = partitions[master][chain]
            if fault:
                return length, inversions, registers, f"{instance}: {fault}"
            length += sub_length
            inversions += sub_inversions
            registers.extend(f"{instance}/{name}" for name in sub_registers)
            net = self.pins[index].get(f"scan_out[{chain}]")
            if net is None:
                return length, inversions, registers, f"{instance} scan_out[{chain}] is not connected"


def trace_level(modules, name, outputs, partitions):
    level = Level(modules, name, outputs)
    chains = {}
    for bit in level.port_bits("scan_in"):
        port = int(bit[len("scan_in["):-1])
        chains[port] = level.trace(port, partitions)
    own = level.scan_registers()
    stitched = set()
    for _, _, registers, _ in chains.values():
        stitched.update(name for name in registers if name in own)
    return chains, own, stitched


def break_chain(netlist, registers, path):
    """Copy the netlist with the scan input of a register tied low."""
    with open(netlist) as handle:
        text = handle.read()
    name = registers[len(registers) // 2]
    written = name + " " if name.startswith("\\") else name
    match = re.search(r"\bSDF\w+\s+" + re.escape(written) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"register {name} not found in {netlist}")
    statement = match.group(0)
    edited = re.sub(r"\.SI\((.*?)\)\s*([,)])", r".SI(1'b0)\2", statement, count=1, flags=re.S)
    if edited == statement:
        raise ValueError(f"{name} has no SI connection in {netlist}")
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + edited + text[match.end():])
    return name


def measure(samples, pattern, bit, length, parity, window):
    """Compare one chain's output with its input, delayed by the traced length."""
    width = len(pattern[0])
    inputs = [line[width - 1 - bit] for line in pattern]
    outputs = [line[width - 1 - bit] for line in samples]
    flip = {"0": "1", "1": "0"}
    result = {"unknown": 0, "wrong": 0, "measured": None, "stuck": None}
    for cycle in range(length, min(len(outputs), len(inputs) + length)):
        want = inputs[cycle - length]
        want = flip[want] if parity else want
        got = outputs[cycle]
        if got not in "01":
            result["unknown"] += 1
        elif got != want:
            result["wrong"] += 1
    known = set(value for value in outputs[length:] if value in "01")
    if len(known) == 1:
        result["stuck"] = known.pop()
    for delay in range(0, len(outputs) - window + 1):
        for invert in (0, 1):
            if all(outputs[cycle] in "01" and (outputs[cycle] != inputs[cycle - delay]) == bool(invert)
                   for cycle in range(delay, min(len(outputs), len(inputs) + delay))):
                result["measured"] = (delay, invert)
                return result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["acl_bank", "acl_engine"])
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--partition", help="acl_bank netlist, for acl_engine")
    parser.add_argument("--out", required=True, help="build folder for this run")
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="PORT",
                        help="tie the scan input of one register of this chain low, to see the check fail")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlists = [arguments.netlist] + ([arguments.partition] if arguments.level == "acl_engine" else [])
    if arguments.level == "acl_engine" and not arguments.partition:
        raise ValueError("acl_engine needs --partition")
    gate_level.require(netlists + [BENCH])
    _, _, outputs = gate_level.read_kit_cells()

    # Trace every chain in the netlists
    partitions = {}
    partition_modules = {}
    if arguments.level == "acl_engine":
        gate_level.say(TAG, f"reading {arguments.partition}")
        partition_modules = gate_level.read_netlist(arguments.partition)
        chains, own, stitched = trace_level(partition_modules, "acl_bank", outputs, {})
        partitions["acl_bank"] = chains
        gate_level.say(TAG, f"acl_bank: {len(stitched)} of {len(own)} scan registers on its chains")
    gate_level.say(TAG, f"reading {arguments.netlist}")
    modules = gate_level.read_netlist(arguments.netlist)
    modules.update(partition_modules)
    chains, own, stitched = trace_level(modules, arguments.level, outputs, partitions)

    # Break one chain on request
    if arguments.break_chain is not None:
        registers = [name for name in chains[arguments.break_chain][2] if name in own]
        if not registers:
            raise ValueError(f"chain {arguments.break_chain} has no register of {arguments.level} to break")
        broken = os.path.join(arguments.out, f"{arguments.level}.broken.v")
        name = break_chain(arguments.netlist, registers, broken)
        gate_level.say(TAG, f"chain {arguments.break_chain} broken at {name}: SI tied low in {broken}")
        netlists[0] = broken
        modules = gate_level.read_netlist(broken)
        modules.update(partition_modules)
        chains, own, stitched = trace_level(modules, arguments.level, outputs, partitions)

    failures = 0
    for bank, bank_chains in partitions.items():
        for port, (length, inversions, _, fault) in sorted(bank_chains.items()):
            gate_level.say(TAG, f"{bank} chain {port}: traced {length} registers, {inversions} inversions"
                           + (f", FAULT {fault}" if fault else ""))
    for port, (length, inversions, _, fault) in sorted(chains.items()):
        gate_level.say(TAG, f"chain {port}: traced {length} registers, {inversions} inversions"
                       + (f", FAULT {fault}" if fault else ""))
    if stitched != own:
        gate_level.say(TAG, f"FAIL {len(own - stitched)} of {len(own)} scan registers of {arguments.level} on no chain")
        failures += 1
    else:
        gate_level.say(TAG, f"{arguments.level}: {len(stitched)} of {len(own)} scan registers on its chains")

    # Build the cell models and the SRAM copies
    cells = gate_level.write_cell_library(os.path.join(arguments.out, "asap7_cells.v"), 0.02)
    stubs = os.path.join(arguments.out, "physical_cells.v")
    gate_level.physical_stubs(stubs, netlists)
    srams = gate_level.write_sram_models(os.path.join(arguments.out, "sram"))

    # Write one random sequence for every chain, long enough to fill the longest and compare after it
    ports = len(chains)
    known = [length for length, _, _, fault in chains.values() if not fault]
    longest = max(known + ([1500] if len(known) < ports else []) + [0])
    cycles = longest + 2 * arguments.margin
    generator = random.Random(arguments.seed)
    pattern = ["".join(generator.choice("01") for _ in range(ports)) for _ in range(cycles)]
    pattern_path = os.path.join(arguments.out, "pattern.txt")
    with open(pattern_path, "w") as handle:
        handle.write("\n".join(pattern) + "\n")
    gate_level.say(TAG, f"{ports} chains, {cycles} shift cycles of random data")

    # Compile and run Icarus
    image = os.path.join(arguments.out, "scan_bench.vvp")
    defines = [f"-DSCAN_TOP={arguments.level}", f"-DSCAN_PORTS={ports}", f"-DSCAN_CYCLES={cycles}"]
    if arguments.level == "acl_engine":
        defines.append("-DSCAN_HCLK")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_bench", *defines, BENCH, cells, stubs, *srams]
    command += list(reversed(netlists))
    gate_level.run(command, os.path.join(arguments.out, "iverilog.log"), TAG, arguments.timeout)
    samples_path = os.path.join(arguments.out, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    gate_level.run(["vvp", "-n", image, f"+pattern={pattern_path}", f"+samples={samples_path}"],
                   os.path.join(arguments.out, "vvp.log"), TAG, arguments.timeout)
    gate_level.require([samples_path])
    with open(samples_path) as handle:
        samples = handle.read().split()
    if len(samples) != cycles + 1 or any(len(line) != ports for line in samples):
        raise RuntimeError(f"{samples_path}: {len(samples)} samples, {cycles + 1} expected")

    # Judge every chain: the traced length, its inversions, and the measured delay must agree
    window = max(32, arguments.margin // 2)
    report = []
    for port, (length, inversions, _, fault) in sorted(chains.items()):
        result = measure(samples, pattern, port, length, inversions % 2, window)
        measured = result["measured"]
        ok = (not fault and measured == (length, inversions % 2)
              and result["wrong"] == 0 and result["unknown"] == 0)
        detail = [f"traced {length}" + (" before the fault" if fault else ""),
                  f"measured {measured[0] if measured else '-'}",
                  "inverted" if measured and measured[1] else ("not inverted" if measured else "no match")]
        if result["unknown"]:
            detail.append(f"{result['unknown']} unknown samples")
        if result["wrong"]:
            detail.append(f"{result['wrong']} wrong samples")
        if result["stuck"] is not None and not ok:
            detail.append(f"stuck at {result['stuck']}")
        if fault:
            detail.append(fault)
        line = f"{'pass' if ok else 'FAIL'} chain {port:2d}: " + ", ".join(detail)
        gate_level.say(TAG, line)
        report.append(line)
        failures += 0 if ok else 1

    with open(os.path.join(arguments.out, "scan_shift.rpt"), "w") as handle:
        handle.write(f"{arguments.level} {' '.join(netlists)}\n" + "\n".join(report) + "\n")
    verdict = "PASS" if not failures else "FAIL"
    print(f"{verdict} scan shift {arguments.level}: {ports} chains, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a missing file or a tool error fails the check
        print(f"scan: {error}", flush=True)
        print("FAIL scan shift: the check could not run", flush=True)
        sys.exit(1)
