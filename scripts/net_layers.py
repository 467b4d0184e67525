"""Routed length of each layer for the nets of a DEF whose names match a pattern, in um"""

import argparse
import collections
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("pattern", help="regular expression that a net's name must match from its start")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    if start < 0:
        raise SystemExit(f"net_layers: no NETS section in {args.def_file}")
    wanted = re.compile(args.pattern)
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                         r"\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")
    found = 0
    for net in re.split(r"\n\s*- ", text[start:])[1:]:
        name = net.split()[0]
        if not wanted.match(name):
            continue
        found += 1
        lengths = collections.Counter()
        for layer, x1, y1, x2, y2 in segment.findall(net):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
        if not lengths:
            raise SystemExit(f"net_layers: {name} has no routed segment")
        print(name, " ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items())))
    if not found:
        raise SystemExit(f"net_layers: no net matches {args.pattern}")


if __name__ == "__main__":
    main()
