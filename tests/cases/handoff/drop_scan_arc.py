#!/usr/bin/env python3
"""Copy a late and an early Liberty view without the arcs of one divided-clock chain's scan_in."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\d+)\s+(clk_\w+)\s+\d+\s+(as shifted in|inverted)\s*$")


def without_arcs(lines, port):
    """The view's lines less every timing group of the port's pin, and how many went."""
    kept = []
    removed = 0
    inside_pin = False
    skipping = 0
    for line in lines:
        stripped = line.strip()
        if skipping:
            skipping += stripped.count("{") - stripped.count("}")
            continue
        if stripped == f'pin("{port}") {{':
            inside_pin = True
        elif inside_pin and stripped.startswith("timing()"):
            skipping = stripped.count("{") - stripped.count("}")
            removed += 1
            continue
        elif inside_pin and stripped == "}":
            inside_pin = False
        kept.append(line)
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="the scan chain table")
    parser.add_argument("late", type=Path)
    parser.add_argument("early", type=Path)
    parser.add_argument("late_output", type=Path)
    parser.add_argument("early_output", type=Path)
    arguments = parser.parse_args()

    chains = [found for found in map(ROW.match, arguments.table.read_text().splitlines()) if found]
    divided = [found for found in chains if found.group(2) in ("clk_half", "clk_qtr")]
    if not divided:
        sys.exit(f"drop_scan_arc: {arguments.table} gives no chain of clk_half or clk_qtr")
    chain, domain = divided[0].group(1), divided[0].group(2)
    port = f"scan_in[{chain}]"

    for source, target in ((arguments.late, arguments.late_output), (arguments.early, arguments.early_output)):
        lines, removed = without_arcs(source.read_text().splitlines(keepends=True), port)
        if removed == 0:
            sys.exit(f"drop_scan_arc: {source} has no arc on {port}")
        target.write_text("".join(lines))
        print(f"drop_scan_arc: {removed} arcs of {port} (chain {chain}, {domain}) left out of {target.name}")


if __name__ == "__main__":
    main()
