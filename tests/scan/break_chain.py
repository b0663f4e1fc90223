#!/usr/bin/env python3
"""Copy a netlist with the SI nets of two neighbouring flops of one chain swapped."""

import argparse
import json
import re
import sys
from pathlib import Path


def shift_in_pattern(name):
    # An instance statement runs from its escaped name to the closing ");".
    return re.compile(r"(\\" + re.escape(name) + r" \s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=3, help="first of the two flops, counted from 1")
    arguments = parser.parse_args()

    chain = json.loads(arguments.chains.read_text())["chains"][arguments.chain]
    first = chain["flops"][arguments.position - 1]["name"]
    second = chain["flops"][arguments.position]["name"]
    text = arguments.netlist.read_text()

    nets = []
    for name in (first, second):
        match = shift_in_pattern(name).search(text)
        if match is None:
            sys.exit(f"break chain: no SI connection found for {name}")
        nets.append(match.group(2))
    text = shift_in_pattern(first).sub(lambda match: match.group(1) + nets[1] + match.group(3), text, count=1)
    text = shift_in_pattern(second).sub(lambda match: match.group(1) + nets[0] + match.group(3), text, count=1)
    arguments.output.write_text(text)
    print(f"break chain: chain {arguments.chain}, SI of {first} ({nets[0]}) and {second} ({nets[1]}) swapped")


if __name__ == "__main__":
    main()
