#!/usr/bin/env python3
"""SRAM Liberty without internal power."""

import argparse
import os
import re
import sys

MACROS = ["fakeram_256x128", "fakeram7_2048x39", "fakeregfile_128x64"]


def strip_groups(text, name):
    """Return text without any group 'name (...) { ... }' and the group count."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    pieces = []
    position = 0
    count = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced braces in group {name} at offset {match.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip() == "":
            cut_start = line_start
        else:
            cut_start = match.start()
        pieces.append(text[position:cut_start])
        if text.startswith("\n", index):
            index += 1
        position = index
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's SRAM Liberty files")
    parser.add_argument("--out", default="build/kit", help="folder for the copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for macro in MACROS:
        source = os.path.join(args.kit, macro + ".lib")
        with open(source) as handle:
            text = handle.read()
        # Drop the access energy, because power analysis adds the per-macro estimate on top.
        stripped, count = strip_groups(text, "internal_power")
        if count == 0:
            sys.exit(f"error: {source} has no internal_power group to remove")
        if re.search(r"\binternal_power\b", stripped):
            sys.exit(f"error: internal_power left in the copy of {source}")
        target = os.path.join(args.out, macro + ".lib")
        with open(target, "w") as handle:
            handle.write(stripped)
        print(f"sram_liberty: {macro}: removed {count} internal_power groups, wrote {target}")


if __name__ == "__main__":
    main()
