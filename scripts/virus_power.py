#!/usr/bin/env python3
"""Power of each level and of the whole engine at the power-virus window."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import virus_units  # noqa: E402

TAG = "virus_power"
REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SUPPLY_V = 0.7
VIRUS_SCALE = 1.25
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")


def say(text):
    print(f"{TAG}: {text}", flush=True)


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing file {path}")
    return paths


def plain(name):
    """A SAIF name as the netlist spells it."""
    return re.sub(r"\\(.)", r"\1", name)


def tcl_pattern(name):
    """A net name as an OpenSTA pattern: brackets as written, which it matches on bus bits and escaped names alike."""
    if re.search(r"[{}\s*?]", name):
        raise ValueError(f"net name {name!r} cannot be written as a pattern")
    return "{" + name + "}"


def saif_scopes(path):
    """Nets of every instance of the SAIF written by virus_activity.py, by instance path, and its duration."""
    duration = None
    scopes = {}
    stack = []
    groups = []
    with open(path) as handle:
        for line in handle:
            match = NET.match(line)
            if match:
                name, _, t1, _, _, tc = match.groups()
                scopes.setdefault(tuple(stack), []).append((plain(name), int(t1), int(tc)))
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append(plain(match.group(1)))
                groups.append("INSTANCE")
                continue
            stripped = line.strip()
            if stripped == "(NET":
                groups.append("NET")
            elif stripped == ")" and groups:
                if groups.pop() == "INSTANCE":
                    stack.pop()
            elif stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(TIMESCALE") and stripped != "(TIMESCALE 1 ps)":
                raise ValueError(f"{path}: {stripped}, expected 1 ps")
    if groups:
        raise ValueError(f"{path}: ends inside a group")
    if not duration:
        raise ValueError(f"{path}: no DURATION")
    return duration, scopes


def write_activity(path, nets, pins, duration):
    """Tcl calls that set each net's and each output pin's transitions a second and its time high."""
    seconds = duration * 1e-12
    with open(path, "w") as handle:
        handle.write(f"# Activity of {len(nets)} nets and {len(pins)} pins, written by scripts/virus_power.py\n")
        for name, t1, tc in nets:
            handle.write(f"net_activity {tcl_pattern(name)} {tc / seconds:.6g} {t1 / duration:.6g}\n")
        for name, t1, tc in pins:
            handle.write(f"pin_activity {tcl_pattern(name)} {tc / seconds:.6g} {t1 / duration:.6g}\n")


def kit_libraries(kit_tcl, kit_folder, out):
    """The level's typical Liberty: the kit's cells, and the SRAM copies without internal power.

    The SRAM copies are copied again with their read data arcs made combinational from the
    clock, because OpenSTA takes a clock-to-output arc's activity from the cell's state, which
    a memory cell does not model, and would leave the read data without the traced activity.
    """
    with open(kit_tcl) as handle:
        match = re.search(r"set ::env\(TYPICAL_LIB_FILES\) \{([^}]*)\}", handle.read())
    if not match:
        raise ValueError(f"{kit_tcl} sets no TYPICAL_LIB_FILES")
    cells = [path for path in match.group(1).split() if "/build/kit/" not in path]
    srams = []
    for source in sorted(glob.glob(os.path.join(kit_folder, "*.lib"))):
        with open(source) as handle:
            text = handle.read()
        text, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational;", text)
        if count == 0:
            raise ValueError(f"{source}: no clock-to-output arc to make combinational")
        target = os.path.join(out, "liberty", os.path.basename(source))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        srams.append(target)
    if not srams:
        raise FileNotFoundError(f"no SRAM Liberty copies in {kit_folder}")
    return require(cells + srams)


def sram_estimates():
    """The specification's SRAM power, in mW, from the sign-off limits."""
    estimates = {}
    for path in sorted(glob.glob(os.path.join(REPOSITORY, "signoff", "*.limits.toml"))):
        with open(path, "rb") as handle:
            estimates.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    if not estimates:
        raise ValueError("no power.macro_mw in signoff/*.limits.toml")
    return estimates


def run_sta(environment, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", environment["POWER_THREADS"],
                   os.path.join(REPOSITORY, "scripts", "virus_power.tcl")]
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=REPOSITORY, env=dict(os.environ, **environment))
        for line in process.stdout:
            log.write(line)
            if line.startswith(f"{TAG}: "):
                print(f"  {line.rstrip()}", flush=True)
            if time.time() - start > timeout:
                process.kill()
                raise RuntimeError(f"sta timed out after {timeout} s, see {log_path}")
        process.wait()
    if process.returncode != 0:
        raise RuntimeError(f"sta exited with {process.returncode}, see {log_path}")
    with open(log_path) as handle:
        errors = [line for line in handle if line.startswith("Error")]
    if errors:
        raise RuntimeError(f"sta reported {errors[0].strip()}, see {log_path}")


def read_table(path, level, estimates):
    """Sum one instance table by unit, SRAMs at the estimates and partitions left out."""
    units = {}
    srams = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unknown header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
            instance, cell = fields[:2]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            if cell in estimates:
                srams.setdefault(cell, []).append((instance, internal + switching + leakage))
                continue
            if cell == "acl_bank":
                continue
            unit = virus_units.unit_of(level, instance)
            if unit is None:
                raise ValueError(f"{path}: {instance} is in no unit")
            entry = units.setdefault(unit, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    return units, srams


def level_table(title, level, units, srams, estimates, toggles):
    """Lines of one level's table, in mW; the SRAM line and the total rest on the estimates."""
    lines = [title, f"{'unit':26s} {'cells':>6s} {'toggles':>8s} {'internal':>9s} {'switching':>9s} "
                    f"{'leakage':>8s} {'total':>8s}"]
    sums = [0, 0.0, 0.0, 0.0]
    for unit in virus_units.units(level):
        if unit not in units:
            continue
        cells, internal, switching, leakage = units[unit]
        rate = toggles.get(unit)
        lines.append(f"{unit:26s} {cells:6d} {rate if rate is not None else 0:8.3f} {internal:9.3f} "
                     f"{switching:9.3f} {leakage:8.3f} {internal + switching + leakage:8.3f}")
        sums = [total + value for total, value in zip(sums, units[unit])]
    lines.append(f"{'cells':26s} {sums[0]:6d} {'':8s} {sums[1]:9.3f} {sums[2]:9.3f} {sums[3]:8.3f} "
                 f"{sums[1] + sums[2] + sums[3]:8.3f}")
    sram_mw = 0.0
    left_out = 0.0
    for cell, instances in sorted(srams.items()):
        mw = estimates[cell] * len(instances)
        sram_mw += mw
        left_out += sum(liberty for _, liberty in instances)
        lines.append(f"{'SRAM ' + cell + ' *':26s} {len(instances):6d} {'':8s} {'':9s} {'':9s} {'':8s} {mw:8.3f}"
                     f"  ({len(instances)} x {estimates[cell]:g} mW)")
    total = sums[1] + sums[2] + sums[3] + sram_mw
    lines.append(f"{'total *':26s} {'':6s} {'':8s} {'':9s} {'':9s} {'':8s} {total:8.3f}")
    if srams:
        lines.append(f"left out: the SRAM models' own leakage and read data switching, {left_out:.3f} mW, "
                     "since each SRAM counts with its estimate alone")
    return lines, total, sums, sram_mw


def activity_excerpt(summaries, path):
    """Window, SRAM accesses a cycle and toggles by unit of both activity runs."""
    bank, engine = summaries["acl_bank"], summaries["acl_engine"]
    figures = engine["figures"]
    lines = ["Power-virus activity, written by scripts/virus_power.py from the runs of scripts/virus_activity.py",
             "",
             "runs     test=workload: the partition's final netlist in the RTL top, and the top's final netlist "
             "with four partition netlists",
             f"window   {engine['window_start_ns']:.1f} to {engine['window_end_ns']:.1f} ns, {engine['cycles']} cycles "
             f"of {engine['period_ns'] * 1e3:.1f} ps, the bench's SRAM window",
             f"bench    {'; '.join(line.split('] ')[-1] for line in engine['bench_sram_line'])}; "
             f"{figures['results_per_cycle']} results a cycle, latency {figures['latency_cycles']} cycles"]
    for summary in (bank, engine):
        if summary["cycles"] != engine["cycles"] or summary["window_start_ns"] != engine["window_start_ns"]:
            raise ValueError("the two activity runs have different windows")
    lines += ["", "SRAM accesses a cycle in the top's run (enable high, write enable high)"]
    srams = engine["srams"]
    banks = [sram for sram in srams if sram["copy"].startswith("u_bank")]
    least = min(sram["enabled"] for sram in banks)
    enabled = "every cycle" if least >= 1 - 0.5 / engine["cycles"] else f"{least:.3f} of the cycles at least"
    lines.append(f"bank SRAMs     {len(banks)}, each enabled in {enabled}; written (else read) in "
                 + ", ".join(f"{copy} {next(sram['written'] for sram in banks if sram['copy'] == copy):.3f}"
                             for copy in sorted({sram["copy"] for sram in banks})))
    others = [sram for sram in srams if not sram["copy"].startswith("u_bank")]
    for label, prefix in (("action SRAMs", "u_act"), ("tables", "u_ind")):
        found = [sram for sram in others if sram["instance"].startswith(prefix)]
        lines.append(f"{label:14s} " + ", ".join(f"{sram['instance'].split('/')[0]} {sram['enabled']:.3f}"
                                                 for sram in found)
                     + f" read; {max((sram['written'] for sram in found), default=0):.3f} written at most")
    lines += ["", "Toggles a cycle by unit, mean over the unit's cell outputs"]
    for level, copy, label in (("acl_bank", "u_bank0", "partition u_bank0"), ("acl_engine", "top", "top")):
        source = bank if level == "acl_bank" else engine
        entries = [entry for entry in source["toggles"] if entry["copy"] == copy and entry["level"] == level]
        order = virus_units.units(level)
        entries.sort(key=lambda entry: order.index(entry["unit"]))
        lines.append(f"{label}: " + ", ".join(f"{entry['unit']} {entry['per_output_per_cycle']:.3f}"
                                              for entry in entries))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="partition build folder: final.v, final.spef, kit.tcl")
    parser.add_argument("--top", required=True, help="top build folder: final.v, final.spef, kit.tcl")
    parser.add_argument("--bank-view", required=True, help="the partition's typical Liberty, to link the top")
    parser.add_argument("--kit", required=True, help="folder of the SRAM Liberty copies")
    parser.add_argument("--activity", required=True, help="folder with acl_bank/ and acl_engine/ from virus_activity.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", help="sign-off's build folder, for its whole-run power figures")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1100)
    arguments = parser.parse_args()
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    estimates = sram_estimates()

    # Activity of every netlist scope, from both runs
    activity = {}
    summaries = {}
    for level in ("acl_bank", "acl_engine"):
        folder = os.path.join(arguments.activity, level)
        saif, summary = require([os.path.join(folder, f"{level}.saif"), os.path.join(folder, "activity.json")])
        with open(summary) as handle:
            summaries[level] = json.load(handle)
        duration, scopes = saif_scopes(saif)
        dut = ("acl_engine_tb", "dut")
        roots = [scope for scope in scopes if scope[:2] == dut and len(scope) == 3 and re.fullmatch(r"u_bank\d", scope[2])]
        if level == "acl_engine":
            roots.append(dut)
        for root in roots:
            name = f"{level}.top" if root == dut else f"{level}.{root[-1]}"
            pins = [(f"{scope[-1]}/{pin}", t1, tc) for scope, entries in scopes.items()
                    if scope[:-1] == root and scope not in roots for pin, t1, tc in entries]
            path = os.path.join(out, f"{name}.activity.tcl")
            write_activity(path, scopes.get(root, []), pins, duration)
            activity[name] = path
        say(f"{level}: {len(roots)} netlist scopes from {saif}, {summaries[level]['cycles']} cycles")

    excerpt = activity_excerpt(summaries, os.path.join(out, "virus_activity.txt"))
    print("\n".join(excerpt), flush=True)

    # Partition power for every copy of both runs, then the top's own cells
    bank = [os.path.join(arguments.bank, name) for name in ("final.v", "final.spef", "kit.tcl")]
    top = [os.path.join(arguments.top, name) for name in ("final.v", "final.spef", "kit.tcl")]
    require(bank + top + [arguments.bank_view])
    bank_runs = sorted(name for name in activity if not name.endswith(".top"))
    if len(bank_runs) != 8 or "acl_engine.top" not in activity:
        raise ValueError(f"expected four partition copies in each run and the top, found {sorted(activity)}")

    # A partition copy whose activity in the top's run equals that of the partition's run takes its table
    same = []
    for name in bank_runs:
        twin = name.replace("acl_engine.", "acl_bank.")
        if twin != name:
            with open(activity[name]) as first, open(activity[twin]) as second:
                if first.read() == second.read():
                    same.append(name)
    distinct = [name for name in bank_runs if name not in same]
    say(f"partition power, {len(distinct)} activity sets; {len(same)} copies of the top's run have the same "
        "activity as in the partition's run")
    run_sta({"POWER_LEVEL": "acl_bank", "POWER_LIBS": " ".join(kit_libraries(bank[2], arguments.kit, out)),
             "POWER_NETLIST": bank[0], "POWER_SPEF": bank[1],
             "POWER_RUNS": " ".join(f"{name} {activity[name]}" for name in distinct),
             "POWER_OUT": out, "POWER_THREADS": str(arguments.threads)},
            os.path.join(out, "acl_bank.log"), arguments.timeout)
    for name in same:
        twin = name.replace("acl_engine.", "acl_bank.")
        for suffix in ("instances.tsv", "coverage"):
            shutil.copyfile(os.path.join(out, f"{twin}.{suffix}"), os.path.join(out, f"{name}.{suffix}"))
    say("top power")
    run_sta({"POWER_LEVEL": "acl_engine",
             "POWER_LIBS": " ".join(kit_libraries(top[2], arguments.kit, out) + [arguments.bank_view]),
             "POWER_NETLIST": top[0], "POWER_SPEF": top[1],
             "POWER_RUNS": f"acl_engine.top {activity['acl_engine.top']}",
             "POWER_OUT": out, "POWER_THREADS": str(arguments.threads)},
            os.path.join(out, "acl_engine.log"), arguments.timeout)

    # Pins left without activity fail the report beyond 1%
    coverage = {}
    for name in bank_runs + ["acl_engine.top"]:
        with open(require([os.path.join(out, f"{name}.coverage")])[0]) as handle:
            annotated, missed, left, pins = (int(value) for value in handle.read().split())
        coverage[name] = (annotated, missed, left, pins)
        if left > 0.01 * pins:
            raise RuntimeError(f"{name}: {left} of {pins} pins have no activity")

    # Toggles a cycle by unit, from the activity runs
    def toggles(level, copy, unit_level):
        return {entry["unit"]: entry["per_output_per_cycle"] for entry in summaries[level]["toggles"]
                if entry["copy"] == copy and entry["level"] == unit_level}

    # Tables: the partition alone (u_bank0 of its own run), the top's own cells, the whole engine
    lines = []
    window = summaries["acl_engine"]
    lines.append("Power at the virus window, written by scripts/virus_power.py: typical corner, extracted "
                 "parasitics of the final databases")
    lines.append(f"window    {window['window_start_ns']:.1f} to {window['window_end_ns']:.1f} ns, "
                 f"{window['cycles']} cycles of {window['period_ns'] * 1e3:.1f} ps, test=workload")
    lines.append(f"netlists  {arguments.bank}/final.v, {arguments.top}/final.v")
    lines.append("toggles   transitions a cycle, mean over the unit's cell outputs")
    lines.append("*         rests on the specification's SRAM estimates (typical-only SRAM models): "
                 + ", ".join(f"{cell} {mw:g} mW" for cell, mw in sorted(estimates.items())))
    lines.append("")
    units, srams = read_table(os.path.join(out, "acl_bank.u_bank0.instances.tsv"), "acl_bank", estimates)
    table, bank_total, _, _ = level_table("Partition acl_bank, u_bank0 of the partition's run (mW)", "acl_bank",
                                          units, srams, estimates, toggles("acl_bank", "u_bank0", "acl_bank"))
    lines += table
    copies = []
    for name in bank_runs:
        units_copy, srams_copy = read_table(os.path.join(out, f"{name}.instances.tsv"), "acl_bank", estimates)
        cells = sum(sum(entry[1:]) for entry in units_copy.values())
        sram_mw = sum(estimates[cell] * len(found) for cell, found in srams_copy.items())
        copies.append((name, cells, cells + sram_mw))
    lines.append("copies    " + ", ".join(f"{name} {total:.2f}" for name, _, total in copies if name.startswith("acl_bank.")))
    lines.append("")

    units, srams = read_table(os.path.join(out, "acl_engine.top.instances.tsv"), "acl_engine", estimates)
    table, top_total, top_sums, top_srams = level_table(
        "Top acl_engine, its own cells and SRAMs (mW)", "acl_engine", units, srams, estimates,
        toggles("acl_engine", "top", "acl_engine"))
    lines += table
    lines.append("")

    # Whole engine from the top's run: its own power and each partition copy's in that run
    engine_copies = [(name, cells, total) for name, cells, total in copies if name.startswith("acl_engine.")]
    engine = top_total + sum(total for _, _, total in engine_copies)
    engine_srams = top_srams + sum(total - cells for _, cells, total in engine_copies)
    lines.append("Whole engine, the top's run (mW)")
    if same:
        lines.append(f"The partition copies {', '.join(name.split('.')[1] for name in same)} switch in the top's "
                     "run exactly as in the partition's run, net for net.")
    lines.append(f"top own cells {top_sums[1] + top_sums[2] + top_sums[3]:.2f}, top SRAMs {top_srams:.2f} *, "
                 "partitions with their SRAMs * "
                 + ", ".join(f"{name.split('.')[1]} {total:.2f}" for name, _, total in engine_copies))
    lines.append(f"cells {engine - engine_srams:.2f}, SRAMs {engine_srams:.2f} *")
    lines.append(f"total *       {engine:.2f} mW, at {VIRUS_SCALE:g} times {engine * VIRUS_SCALE:.2f} mW, "
                 f"{engine * VIRUS_SCALE / SUPPLY_V:.1f} mA a rail at {SUPPLY_V:g} V")
    lines.append("")
    lines.append("Activity set (nets and output pins read, names not in the netlist, pins left without it of all pins)")
    for name, (annotated, missed, left, pins) in coverage.items():
        lines.append(f"{name:20s} {annotated:7d} {missed:5d} {left:6d} of {pins:7d}")

    # Sign-off's figures, averaged over the whole workload run, for comparison
    if arguments.signoff:
        lines.append("")
        for level in ("acl_bank", "acl_engine"):
            report = os.path.join(arguments.signoff, level, "report.json")
            if os.path.isfile(report):
                with open(report) as handle:
                    figures = json.load(handle)["figures"]
                lines.append(f"sign-off {level}: {figures['power_mw']:.2f} mW over the whole workload run "
                             f"(internal {figures['internal_power_mw']:.2f}, switching "
                             f"{figures['switching_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.2f}, "
                             f"macros {figures['macro_power_mw']:.2f})")
            else:
                lines.append(f"sign-off {level}: no report at {report}")

    path = os.path.join(out, "virus_power.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = {"partition_mw": bank_total, "top_mw": top_total, "engine_mw": engine,
               "copies": {name: total for name, _, total in copies}}
    with open(os.path.join(out, "virus_power.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(lines), flush=True)
    say(f"written to {path} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a missing file, a tool error or an unread line fails the report
        print(f"{TAG}: {error}", flush=True)
        print("FAIL virus power: the report could not be written", flush=True)
        sys.exit(1)
