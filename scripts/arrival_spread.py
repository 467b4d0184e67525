"""Spread of register clock arrivals, with the groups at either end"""

import argparse
import sys

import pandas as pd


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="table from scripts/register_arrivals.tcl")
    parser.add_argument("--late", type=float, required=True, help="arrivals above this are listed, in ps")
    parser.add_argument("--early", type=float, required=True, help="arrivals below this are listed, in ps")
    args = parser.parse_args()

    table = pd.read_csv(args.arrivals, sep="\t")
    if table.empty:
        sys.exit("arrival_spread: no register in the table")
    times = table.arrival_ps
    print(f"arrival_spread: {len(table)} registers, {times.min():.1f} to {times.max():.1f} ps, "
          f"spread {times.max() - times.min():.1f} ps")

    # List the late and early registers, then the span of the others
    for name, rows in (("late", table[times > args.late]), ("early", table[times < args.early])):
        print(f"arrival_spread: {len(rows)} {name} registers")
        for row in rows.itertuples():
            print(f"  {row.register}  {row.arrival_ps:.1f} ps  x {row.x_um:.1f} um  leaf {row.leaf} "
                  f"({row.leaf_loads} loads)")
    rest = times[(times <= args.late) & (times >= args.early)]
    print(f"arrival_spread: the other {len(rest)} span {rest.max() - rest.min():.1f} ps "
          f"({rest.min():.1f} to {rest.max():.1f})")


if __name__ == "__main__":
    main()
