#!/usr/bin/env python3
"""Four-state reset check of the top netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))
import gate_level  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x", "reset_bench.sv")
TAG = "reset"

CHECKED = {
    "p0_res_valid": "result valid",
    "p0_res_hit": "hit flag, 0 while valid is low",
    "p0_res_error": "error flag, 0 while valid is low",
    "p1_res_valid": "result valid",
    "p1_res_hit": "hit flag, 0 while valid is low",
    "p1_res_error": "error flag, 0 while valid is low",
    "ahb_hreadyout": "AHB-Lite ready",
    "ahb_hresp": "AHB-Lite response",
}
UNCHECKED = {
    "p0_res_action, p1_res_action": "data, meaningful only while pN_res_valid is high",
    "ahb_hrdata": "data, meaningful only in the last cycle of a read data phase",
    "scan_out": "data, the QN of the last register of each chain, meaningful only in shift",
}


def inject_unknown(netlist, port, path):
    """Copy the netlist with the cell that drives a port fed from an undriven net."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^\s*\w+\s+\S+\s*\(([^;]*?)\.Y\(" + re.escape(port) + r"\)[^;]*;", text, re.M | re.S)
    if not match:
        raise ValueError(f"no cell drives {port} in {netlist}")
    statement = match.group(0)
    edited = re.sub(r"\.A\([^)]*\)", ".A(reset_x_undriven)", statement, count=1)
    if edited == statement:
        raise ValueError(f"the cell driving {port} has no A input")
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + edited + text[match.end():])
    return statement.split()[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="acl_engine netlist")
    parser.add_argument("--partition", required=True, help="acl_bank netlist")
    parser.add_argument("--out", required=True, help="build folder for this run")
    parser.add_argument("--reset-cycles", type=int, default=4,
                        help="cycles of each clock for which its reset is held low")
    parser.add_argument("--run-cycles", type=int, default=400, help="clk cycles checked after both resets")
    parser.add_argument("--inject-x", metavar="PORT",
                        help="feed the cell that drives this output from an undriven net, to see the check fail")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlists = [arguments.netlist, arguments.partition]
    gate_level.require(netlists + [BENCH])
    for name, reason in CHECKED.items():
        gate_level.say(TAG, f"checked   {name:30s} {reason}")
    for name, reason in UNCHECKED.items():
        gate_level.say(TAG, f"unchecked {name:30s} {reason}")

    # Inject an unknown on request
    if arguments.inject_x:
        edited = os.path.join(arguments.out, "acl_engine.injected.v")
        cell = inject_unknown(arguments.netlist, arguments.inject_x, edited)
        gate_level.say(TAG, f"{arguments.inject_x}: input of {cell} left undriven in {edited}")
        netlists[0] = edited

    # Build the cell models and the SRAM copies
    cells = gate_level.write_cell_library(os.path.join(arguments.out, "asap7_cells.v"), 0.02)
    stubs = os.path.join(arguments.out, "physical_cells.v")
    gate_level.physical_stubs(stubs, netlists)
    srams = gate_level.write_sram_models(os.path.join(arguments.out, "sram"))

    # Compile and run Icarus
    image = os.path.join(arguments.out, "reset_bench.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_bench", BENCH, cells, stubs, *srams,
               arguments.partition, netlists[0]]
    gate_level.run(command, os.path.join(arguments.out, "iverilog.log"), TAG, arguments.timeout)
    log_path = os.path.join(arguments.out, "vvp.log")
    gate_level.run(["vvp", "-n", image, f"+reset_cycles={arguments.reset_cycles}",
                    f"+run_cycles={arguments.run_cycles}"], log_path, TAG, arguments.timeout)

    # Judge every checked output
    with open(log_path) as handle:
        log = handle.read()
    if "reset: done" not in log:
        raise RuntimeError(f"the bench did not finish, see {log_path}")
    failures = 0
    seen = set()
    for match in re.finditer(r"^RESULT (\w+) samples=(\d+) unknown=(\d+) first=(-?\d+)", log, re.M):
        name, samples, unknown, first = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        seen.add(name)
        ok = samples > 0 and unknown == 0
        failures += 0 if ok else 1
        detail = f"{samples} samples" + (f", {unknown} unknown from cycle {first}" if unknown else ", all known")
        gate_level.say(TAG, f"{'pass' if ok else 'FAIL'} {name:14s} {detail}")
    missing = set(CHECKED) - seen
    if missing:
        gate_level.say(TAG, f"FAIL no result for {', '.join(sorted(missing))}")
        failures += len(missing)

    verdict = "PASS" if not failures else "FAIL"
    print(f"{verdict} reset four-state: {len(CHECKED)} control outputs, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a missing file or a tool error fails the check
        print(f"reset: {error}", flush=True)
        print("FAIL reset four-state: the check could not run", flush=True)
        sys.exit(1)
