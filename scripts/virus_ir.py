#!/usr/bin/env python3
"""IR-drop report and drop maps of the power virus, from the analyses that sign-off and flat-ir write."""

import argparse
import csv
import json
import os
import re
import struct
import subprocess
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import virus_units  # noqa: E402

TAG = "virus_ir"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SUPPLY_V = 0.7
VIRUS_SCALE = 1.25
PHYSICAL = re.compile(r"(FILLER|TAP|PHY_EDGE|DECAP)")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def say(text):
    print(f"{TAG}: {text}", flush=True)


def read_voltages(path, rail):
    """Drop in volts at every supply terminal: (instance, x, y, drop)."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: unknown header {header}")
        for fields in reader:
            if len(fields) != 6:
                raise ValueError(f"{path}: cannot read {fields}")
            volts = float(fields[5])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            rows.append((fields[0].replace("\\", ""), float(fields[3]), float(fields[4]), drop))
    if not rows:
        raise ValueError(f"{path}: no terminal")
    return rows


def place_of(instance, level):
    """The unit of an instance; in the flat analysis (no level) a partition copy's cells by their own names."""
    match = re.match(r"(u_bank\d)/(.*)", instance)
    if level is None and match:
        return f"{match.group(1)} {virus_units.unit_of('acl_bank', match.group(2)) or 'SRAM macros'}"
    unit = virus_units.unit_of(level or "acl_engine", instance)
    if unit:
        return unit if level else f"top {unit}"
    return "partition abstracts" if re.fullmatch(r"u_bank\d", instance) else "SRAM macros"


def concentration(rows, level, fraction=0.01):
    """Where the largest drops lie: the place of the worst cells, and their share by unit."""
    cells = sorted((row for row in rows if not PHYSICAL.match(row[0])), key=lambda row: -row[3])
    worst = cells[:max(1, int(len(cells) * fraction))]
    counts = {}
    for instance, _, _, _ in worst:
        key = place_of(instance, level)
        counts[key] = counts.get(key, 0) + 1
    xs = sorted(row[1] for row in worst)
    ys = sorted(row[2] for row in worst)
    share = ", ".join(f"{key} {100 * count / len(worst):.0f}%" for key, count in
                      sorted(counts.items(), key=lambda item: -item[1])[:4])
    return (f"worst 1% ({len(worst)} cells) at x {xs[len(xs) // 10]:.0f} to {xs[-1 - len(xs) // 10]:.0f} um, "
            f"y {ys[len(ys) // 10]:.0f} to {ys[-1 - len(ys) // 10]:.0f} um (middle 80%): {share}")


# Small PNG writer and a 5x7 font for the labels

FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", "%": "11000110010001000100010000100110011",
    "-": "00000000000000011111000000000000000", " ": "0" * 35, ",": "00000000000000000000001100010001000",
    "(": "00010001000100001000010000010000010", ")": "01000001000001000010000100010001000",
    "/": "00000000010001000100010001000000000", ":": "00000011000110000000011000110000000",
    "A": "01110100011000111111100011000110001", "B": "11110100011000111110100011000111110",
    "C": "01110100011000010000100001000101110", "D": "11100100101000110001100011001011100",
    "E": "11111100001000011110100001000011111", "F": "11111100001000011110100001000010000",
    "G": "01110100011000010111100011000101111", "H": "10001100011000111111100011000110001",
    "I": "01110001000010000100001000010001110", "K": "10001100101010011000101001001010001",
    "L": "10000100001000010000100001000011111", "M": "10001110111010110101100011000110001",
    "N": "10001100011100110101100111000110001", "O": "01110100011000110001100011000101110",
    "P": "11110100011000111110100001000010000", "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110", "T": "11111001000010000100001000010000100",
    "U": "10001100011000110001100011000101110", "V": "10001100011000110001100010101000100",
    "W": "10001100011000110101101011010101010", "X": "10001100010101000100010101000110001",
    "Y": "10001100011000101010001000010000100", "Z": "11111000010001000100010001000011111",
}


def colour(value, limit, top):
    """Blue through green and yellow to red up to the limit, then purple to white up to the worst."""
    if value > limit:
        t = min(1.0, (value - limit) / (top - limit)) if top > limit else 1.0
        return tuple(int(a + (b - a) * t) for a, b in zip((150, 40, 170), (255, 255, 255)))
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 200)), (0.6, (60, 190, 70)), (0.8, (240, 220, 40)),
             (1.0, (220, 40, 30))]
    value = value / limit
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low) if high > low else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def draw_text(image, x, y, text, scale=1, ink=(235, 235, 235)):
    for character in text.upper():
        glyph = FONT.get(character, FONT[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 5)
                for dy in range(scale):
                    for dx in range(scale):
                        px, py = x + column * scale + dx, y + row * scale + dy
                        if 0 <= py < len(image) and 0 <= px < len(image[0]):
                            image[py][px] = ink
        x += 6 * scale


def write_png(path, image, note):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\x00" + note.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, rows, limit_v, title, microns_per_pixel):
    """Worst drop in each pixel, with a scale bar below."""
    x1 = max(row[1] for row in rows)
    y1 = max(row[2] for row in rows)
    width = int(x1 / microns_per_pixel) + 2
    height = int(y1 / microns_per_pixel) + 2
    worst = [[-1.0] * width for _ in range(height)]
    for _, x, y, drop in rows:
        column = int(x / microns_per_pixel)
        row = height - 1 - int(y / microns_per_pixel)
        if drop > worst[row][column]:
            worst[row][column] = drop
    # Under the limit the colours span the worst drop, over it they span the limit and go on to white
    worst_v = max(row[3] for row in rows)
    top = worst_v
    ramp_v = min(worst_v, limit_v)
    image = [[colour(value, ramp_v, top) if value >= 0 else (45, 45, 45) for value in line] for line in worst]

    # Title and scale
    bar = 36
    canvas_width = max(width, 330)
    canvas = [[(0, 0, 0)] * canvas_width for _ in range(height + bar)]
    for y, line in enumerate(image):
        canvas[y][:width] = line
    ramp = min(canvas_width - 8, 300)
    split = int(ramp * ramp_v / top)
    for x in range(ramp):
        for y in range(height + 14, height + 22):
            canvas[y][4 + x] = colour(top * x / (ramp - 1), ramp_v, top)
    draw_text(canvas, 4, height + 4, title)
    draw_text(canvas, 4, height + 25, "0")
    ramp_label = f"{ramp_v / SUPPLY_V * 100:.2f}%" + (" LIMIT" if worst_v > limit_v else "")
    if worst_v > limit_v:
        for y in range(height + 11, height + 25):
            canvas[y][4 + min(split, ramp - 1)] = (255, 255, 255)
        draw_text(canvas, max(16, 4 + split - 3 * len(ramp_label)), height + 26, ramp_label)
    else:
        draw_text(canvas, 4 + ramp - 6 * len(ramp_label), height + 25, ramp_label)
    if worst_v > limit_v:
        worst_label = f"{top / SUPPLY_V * 100:.2f}%"
        draw_text(canvas, 4 + ramp - 6 * len(worst_label), height + 25, worst_label)
    write_png(path, canvas, "scripts/virus_ir.py")
    return os.path.getsize(path)


def analysis(name, folder, rails, limit_pct, scale, level, flat, maps, microns_per_pixel, lines):
    """Report and map one analysis, both rails; return each rail's worst cell and its drop in %."""
    worst = {}
    for rail in rails:
        rows = read_voltages(os.path.join(folder, f"{rail}.voltage.csv"), rail)
        cells = [row for row in rows if not PHYSICAL.match(row[0])]
        if not cells:
            raise ValueError(f"{folder}/{rail}.voltage.csv: no cell terminals")
        grid = max(rows, key=lambda row: row[3])
        cell = max(cells, key=lambda row: row[3])
        pct = 100 * cell[3] / SUPPLY_V
        verdict = "pass" if pct <= limit_pct else "FAIL"
        median = sorted(row[3] for row in cells)[len(cells) // 2]
        lines.append(f"{name:22s} {rail}  {1e3 * cell[3]:7.2f} mV {pct:6.3f}%  limit {limit_pct:.1f}%  {verdict:4s}  "
                     f"({cell[1]:.2f}, {cell[2]:.2f}) {cell[0]}")
        lines.append(f"{'':22s}       median over cells {1e3 * median:.2f} mV ({100 * median / SUPPLY_V:.3f}%)")
        if grid is not cell and grid[3] > cell[3]:
            lines.append(f"{'':22s}       grid worst {1e3 * grid[3]:.2f} mV ({100 * grid[3] / SUPPLY_V:.3f}%) at "
                         f"({grid[1]:.2f}, {grid[2]:.2f}) under {grid[0]}")
        if flat:
            for copy in sorted({row[0].split("/")[0] for row in cells if re.match(r"u_bank\d/", row[0])}):
                part = max((row for row in cells if row[0].startswith(copy + "/")), key=lambda row: row[3])
                lines.append(f"{'':22s}       {copy} {1e3 * part[3]:.2f} mV {100 * part[3] / SUPPLY_V:.3f}% "
                             f"({100 * part[3] / SUPPLY_V / scale:.3f}% at the virus current) at "
                             f"({part[1]:.2f}, {part[2]:.2f}) {part[0]}")
        lines.append(f"{'':22s}       {concentration(rows, level)}")
        path = os.path.join(maps, f"ir_{name.split()[0]}_{rail}.png")
        title = f"{name.split()[0]} {rail} {pct:.2f}% OF {limit_pct:.1f}%" + (f" AT {scale:g}X" if scale != 1 else "")
        size = drop_map(path, rows, limit_pct / 100 * SUPPLY_V, title, microns_per_pixel)
        say(f"{name} {rail}: {pct:.3f}% at {cell[0]}, map {path} ({size / 1e3:.0f} kB)")
        worst[rail] = (cell, pct)
    return worst


def power_of(log_path):
    """Total power that an analysis ran with, from its log."""
    if not os.path.isfile(log_path):
        return None
    with open(log_path) as handle:
        match = re.search(r"Total power\s*:\s*([0-9.eE+-]+) W", handle.read())
    return float(match.group(1)) * 1e3 if match else None


def openroad(script, environment, log_path):
    """Run an OpenROAD script on one thread; its tagged lines, or a failure, come back."""
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script], stdout=log,
                                stderr=subprocess.STDOUT, env=dict(os.environ, **environment), timeout=1100,
                                cwd=os.path.dirname(SCRIPTS))
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        raise RuntimeError(f"{os.path.basename(script)} failed, see {log_path}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's build folder, with acl_bank/ir and acl_engine/ir")
    parser.add_argument("--flat", required=True, help="flat-ir's output folder")
    parser.add_argument("--power", help="virus_power.json, for the virus power against each analysis's")
    parser.add_argument("--bank-db", required=True, help="the partition's routed database")
    parser.add_argument("--top-db", required=True, help="the top's routed database")
    parser.add_argument("--out", required=True, help="folder for the report and the maps")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rails = ["VDD", "VSS"]
    lines = ["Static IR drop at the power virus, written by scripts/virus_ir.py from sign-off's analysis of each level "
             "and flat-ir's of both together: the worst cell of each analysis and rail, of the 0.7 V supply", ""]

    bank = os.path.join(arguments.signoff, "acl_bank", "ir")
    top = os.path.join(arguments.signoff, "acl_engine", "ir")
    worst = {
        "bank": analysis("bank in place", bank, rails, 0.8, 1, "acl_bank", False, arguments.out, 0.5, lines),
        "top": analysis("top own", top, rails, 1.6, 1, "acl_engine", False, arguments.out, 2.0, lines),
        "flat": analysis("flat at 1.25x", arguments.flat, rails, 3.0, VIRUS_SCALE, None, True, arguments.out, 2.0,
                         lines),
    }

    # The grid around each worst cell: the partition's own, the top's for the top and the flat analysis
    lines.append("")
    for database, names, bumps in ((arguments.bank_db, ["bank"], False), (arguments.top_db, ["top", "flat"], True)):
        points = os.path.join(arguments.out, f"points_{names[0]}.txt")
        with open(points, "w") as handle:
            for name in names:
                for rail, (cell, _) in worst[name].items():
                    if name == "flat" and re.match(r"u_bank\d/", cell[0]):
                        continue
                    handle.write(f"{name} {rail} {cell[1]:.3f} {cell[2]:.3f}\n")
        environment = {"PROBE_DB": database, "PROBE_POINTS": points}
        if bumps:
            environment["PROBE_BUMPS"] = "1"
        text = openroad(os.path.join(SCRIPTS, "virus_grid_probe.tcl"), environment,
                        os.path.join(arguments.out, f"probe_{names[0]}.log"))
        lines += [line for line in text.splitlines() if line.startswith("grid: ")]

    # Power that each analysis ran with, against the virus window's. A static drop grows with the
    # current, so each worst drop scaled by the ratio estimates it at the window's power.
    lines.append("")
    virus = None
    if arguments.power:
        with open(arguments.power) as handle:
            virus = json.load(handle)
    used = {"bank": power_of(os.path.join(bank, "VDD.log")), "top": power_of(os.path.join(top, "VDD.log"))}
    flat_report = os.path.join(arguments.flat, "flat_ir.rpt")
    if os.path.isfile(flat_report):
        with open(flat_report) as handle:
            match = re.search(r"^virus power\s+([0-9.]+) mW", handle.read(), re.M)
        used["flat"] = float(match.group(1)) if match else None
    for name, key, label in (("bank", "partition_mw", "bank in place"), ("top", "engine_mw", "top own"),
                             ("flat", "engine_mw", "flat at 1.25x")):
        if used.get(name) is None:
            lines.append(f"power of {label:14s} unknown: no figure in its log")
            continue
        text = f"power of {label:14s} {used[name]:.2f} mW"
        if virus:
            ratio = virus[key] / used[name]
            scaled = ", ".join(f"{rail} {pct * ratio:.2f}%" for rail, (_, pct) in worst[name].items())
            text += f"; virus window {virus[key]:.2f} mW, {ratio:.2f} times, so about {scaled} (estimate)"
        lines.append(text)

    # Tracks of the partition's pin band
    lines.append("")
    text = openroad(os.path.join(SCRIPTS, "virus_pin_band.tcl"), {"BAND_DB": arguments.bank_db},
                    os.path.join(arguments.out, "pin_band.log"))
    band = [line for line in text.splitlines() if line.startswith("pin_band: ")]
    if len(band) != 4:
        raise RuntimeError(f"the pin band report has {len(band)} lines, see {arguments.out}/pin_band.log")
    lines += band

    path = os.path.join(arguments.out, "virus_ir.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"written to {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a missing or unread analysis fails the report
        print(f"{TAG}: {error}", flush=True)
        print("FAIL virus ir: the report could not be written", flush=True)
        sys.exit(1)
