#!/usr/bin/env python3
"""Pin tables of a hardened level, from its abstract LEF."""

import argparse
import re
import sys

EDGE_ORDER = {"south": 0, "west": 1, "north": 2, "east": 3}


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin table: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        if not shapes:
            sys.exit(f"pin table: pin {name} has no shape")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        })
    if not pins:
        sys.exit(f"pin table: no PIN in {path}")
    return width, height, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if x1 <= 0.001:
        return "west"
    if x2 >= width - 0.001:
        return "east"
    if y1 <= 0.001:
        return "south"
    if y2 >= height - 0.001:
        return "north"
    return "inside"


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_runs(width, height, pins):
    """Runs of pins along each edge, in the edges' order, one run a bus or scalar."""
    placed = []
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin table: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge == "inside":
            sys.exit(f"pin table: pin {pin['name']} is not on an edge")
        layer, x1, y1, x2, y2 = shape
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        # Order each edge as a reader walks it: south and north west to east, west and east north to south
        along = x if edge in ("south", "north") else -y
        placed.append((EDGE_ORDER[edge], along, edge, layer, x, y, pin))
    placed.sort(key=lambda item: (item[0], item[1]))

    runs = []
    for _, along, edge, layer, x, y, pin in placed:
        bus, bit = split_name(pin["name"])
        last = runs[-1] if runs else None
        if (last and bit is not None and last["bus"] == bus and last["edge"] == edge and last["layer"] == layer
                and last["last_bit"] is not None and abs(bit - last["last_bit"]) == 1
                and (last["step"] is None or bit - last["last_bit"] == last["step"])):
            last["step"] = bit - last["last_bit"]
            last["last_bit"] = bit
            last["points"].append((along, x, y))
            continue
        runs.append({"bus": bus, "first_bit": bit, "last_bit": bit, "step": None, "edge": edge, "layer": layer,
                     "direction": pin["direction"], "points": [(along, x, y)]})
    return runs


def run_label(run):
    if run["first_bit"] is None:
        return f"``{run['bus']}``"
    if run["first_bit"] == run["last_bit"]:
        return f"``{run['bus']}[{run['first_bit']}]``"
    return f"``{run['bus']}[{run['first_bit']}]`` to ``[{run['last_bit']}]``"


def run_pitch(run):
    points = run["points"]
    if len(points) < 2:
        return ""
    steps = [abs(b[0] - a[0]) for a, b in zip(points, points[1:])]
    if max(steps) - min(steps) < 0.0015:
        return f"{steps[0]:.3f}"
    return f"{min(steps):.3f} to {max(steps):.3f}"


def power_rows(width, height, pins):
    """Straps of each supply pin by layer and direction: the centres, width and pitch of the shapes."""
    rows = []
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 <= 0.001 or x2 >= width - 0.001:
                upright = False
            elif y1 <= 0.001 or y2 >= height - 0.001:
                upright = True
            else:
                upright = (y2 - y1) > (x2 - x1)
            key = (layer, upright)
            span = (round(x1, 3), round(x2, 3)) if upright else (round(y1, 3), round(y2, 3))
            groups.setdefault(key, {"spans": set(), "shapes": 0})
            groups[key]["spans"].add(span)
            groups[key]["shapes"] += 1
        for (layer, upright), group in sorted(groups.items()):
            spans = sorted(group["spans"])
            centres = [(a + b) / 2 for a, b in spans]
            axis = "x" if upright else "y"
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            pitch = ", ".join(f"{step:.3f}" for step in steps)
            rows.append((pin["name"], layer, len(centres), f"{spans[0][1] - spans[0][0]:.3f}",
                         f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}", pitch, group["shapes"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef)
    runs = signal_runs(width, height, pins)
    count = sum(len(run["points"]) for run in runs)
    lines = [
        f".. Generated by scripts/handoff_pin_table.py from {args.lef}.",
        "   Run it again rather than edit this file.",
        "",
        f"The block is {width:.3f} x {height:.3f} um with {count} signal pins. Coordinates are pin centres in um,"
        " from the block's lower left corner in R0. Each edge is read as you walk it: south from west to east,"
        " west from north to south.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 30 8 8 8 17 17 12",
        "",
        "   * - Pins",
        "     - Dir",
        "     - Edge",
        "     - Layer",
        "     - First (x, y)",
        "     - Last (x, y)",
        "     - Pitch",
    ]
    for run in runs:
        first, last = run["points"][0], run["points"][-1]
        lines += [
            f"   * - {run_label(run)}",
            f"     - {run['direction']}",
            f"     - {run['edge']}",
            f"     - {run['layer']}",
            f"     - {first[1]:.3f}, {first[2]:.3f}",
            f"     - {last[1]:.3f}, {last[2]:.3f}" if len(run["points"]) > 1 else "     -",
            f"     - {run_pitch(run)}".rstrip(),
        ]
    power = power_rows(width, height, pins)
    if power:
        lines += [
            "",
            "Power pins, as the LEF gives them:",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "   :widths: 10 10 10 12 30 14 14",
            "",
            "   * - Net",
            "     - Layer",
            "     - Straps",
            "     - Width",
            "     - Centres",
            "     - Pitch",
            "     - Shapes",
        ]
        for net, layer, straps, strap_width, where, pitch, shapes in power:
            lines += [f"   * - ``{net}``", f"     - {layer}", f"     - {straps}", f"     - {strap_width}",
                      f"     - {where}", f"     - {pitch}", f"     - {shapes}"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin table: {count} signal pins in {len(runs)} runs, {len(power)} power rows, written to {args.output}")


if __name__ == "__main__":
    main()
