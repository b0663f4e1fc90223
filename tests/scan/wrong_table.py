#!/usr/bin/env python3
"""Copy a scan chain table with one wrong domain pair, length and output."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+)(as shifted in|inverted)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    lines = arguments.table.read_text().splitlines()
    rows = {int(found.group(1)): (number, found) for number, found in
            ((number, ROW.match(line)) for number, line in enumerate(lines)) if found}
    if len(rows) < 4:
        sys.exit(f"wrong table: {arguments.table} holds {len(rows)} chains")

    # Two chains of different domains swap domains, the last chain gains a
    # flop and another chain's output is flipped.
    indices = sorted(rows)
    first = indices[0]
    other = next((index for index in indices if rows[index][1].group(3) != rows[first][1].group(3)), None)
    if other is None:
        sys.exit(f"wrong table: every chain of {arguments.table} is in one domain")
    longer = indices[-1]
    flipped = next(index for index in indices if index not in (first, other, longer))
    fields = {index: list(found.groups()) for index, (_, found) in rows.items()}
    fields[first][2], fields[other][2] = fields[other][2], fields[first][2]
    fields[longer][4] = str(int(fields[longer][4]) + 1)
    fields[flipped][6] = "as shifted in" if fields[flipped][6] == "inverted" else "inverted"
    for index, (number, _) in rows.items():
        lines[number] = "".join(fields[index])
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrong table: domains of chains {first} and {other} swapped, chain {longer} one flop longer, "
          f"output of chain {flipped} flipped")


if __name__ == "__main__":
    main()
