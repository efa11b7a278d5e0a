#!/usr/bin/env python3
"""Fails when SLVT cells exceed their share of a netlist's standard cells (32% by default)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_counts  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--max-percent", type=float, default=32.0)
    args = parser.parse_args()
    top, figures, _ = cell_counts.count(args.netlists, args.top)
    if figures["cells"] == 0:
        print(f"{top}: no standard cells found, so the share cannot be measured")
        return 1
    share = 100.0 * figures["SLVT"] / figures["cells"]
    verdict = "pass" if share <= args.max_percent else "FAIL"
    print(f"{top}: SLVT {figures['SLVT']} of {figures['cells']} cells, {share:.1f}% "
          f"(limit {args.max_percent:g}%) {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
