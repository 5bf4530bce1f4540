#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT = 0.35
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\\?\S+\s*\(")
MACRO = re.compile(r"^\s*(fakeram\w*|fakeregfile\w*|clock_pll)\s+\\?\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a gate-level netlist")
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    macros = 0
    try:
        with open(args.netlist) as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    if not PHYSICAL.match(match.group(1)):
                        counts[match.group(2)] += 1
                elif MACRO.match(line):
                    macros += 1
    except OSError as error:
        print(f"FAIL slvt_share: {error}")
        sys.exit(1)

    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL slvt_share: no standard cells in {args.netlist}")
        sys.exit(1)
    for flavour, count in counts.items():
        print(f"{flavour}VT cells {count} ({100.0 * count / cells:.1f}%)")
    share = counts["SL"] / cells
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: {100.0 * share:.1f}% of {cells} cells and "
          f"{macros} macros (at most {100.0 * SLVT_LIMIT:.0f}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
