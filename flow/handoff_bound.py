#!/usr/bin/env python3
"""Port arcs of a Liberty timing view bound to the flat block's slack.

write_timing_model builds its arcs without the SDC's timing derates, writes
each input's setup and hold as one scalar, and gives each output a single
clock-to-output arc, which a timer takes for hold as well as for setup.
Under a wrapper the view then reads kinder than the flat block.

This step works on the views of one mode at one corner. It reads the late
view, the early view (on the first pass, a copy of the late one), the flat
block's slack of each port in that mode (the hand-off session's ports table,
with the derates, driving cells and loads of the mode's hand-off SDC) and
the views' slack of each port under the wrapper with the same SDC lines
(scripts/handoff_wrapper.tcl, the late view read with -max and the early one
with -min), and moves every port arc so that the views read the flat slack
less a margin:

- an input's setup and hold constraints gain the difference in both views,
  since a constraint arc is not derated at the chip;
- an output's clock-to-output arc gains the setup difference divided by the
  chip's late derate in the late view, and loses the hold difference divided
  by the early derate in the early view, never rising above the late arc.

Run again on its own output with the views measured again, it mends what
rounding left. It writes both views and a table of what it moved.
"""

import argparse
import math
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["port", "setup_ps", "hold_ps"]:
            sys.exit(f"handoff_bound: {path} has no port, setup_ps and hold_ps columns")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"handoff_bound: {path} line {number} is not port, setup, hold")
            slacks[fields[0]] = (number_or_inf(fields[1], path, number), number_or_inf(fields[2], path, number))
    return slacks


def number_or_inf(text, path, number):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        sys.exit(f"handoff_bound: {path} line {number}: {text!r} is no slack")


def read_sdc(path):
    """The global derates of the hand-off SDC, and the ports it holds constant."""
    derates = {}
    constants = set()
    with open(path) as stream:
        for line in stream:
            found = re.match(r"set_timing_derate -(early|late) ([0-9.]+)\s*$", line)
            if found:
                derates[found.group(1)] = float(found.group(2))
            found = re.match(r"set_case_analysis [01] \[get_ports \{?([^\]}]+)\}?\]\s*$", line)
            if found:
                constants.update(found.group(1).split())
    if set(derates) != {"early", "late"}:
        sys.exit(f"handoff_bound: {path} has no global early and late derate")
    return derates, constants


def parse_groups(lines):
    """Name, first and last line of every pin group, with its timing groups."""
    pins = []
    stack = []
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.endswith("{"):
            found = re.match(r'pin\("(.+)"\)\s*\{$', stripped)
            if found:
                stack.append({"kind": "pin", "start": index, "name": found.group(1), "timings": []})
            elif stripped.startswith("timing()"):
                stack.append({"kind": "timing", "start": index})
            else:
                stack.append({"kind": "other", "start": index})
        elif stripped == "}":
            if not stack:
                sys.exit(f"handoff_bound: unbalanced brace at line {index + 1}")
            group = stack.pop()
            if group["kind"] == "pin":
                pins.append((group["name"], group["start"], index, group["timings"]))
            elif group["kind"] == "timing":
                owners = [outer for outer in stack if outer["kind"] == "pin"]
                if not owners:
                    sys.exit(f"handoff_bound: timing group outside a pin at line {group['start'] + 1}")
                owners[-1]["timings"].append((group["start"], index))
        elif ("{" in stripped or "}" in stripped) and not re.search(r"\{.*\}", stripped):
            sys.exit(f"handoff_bound: unread line {index + 1}: {stripped}")
    if stack:
        sys.exit("handoff_bound: the library ends inside a group")
    return pins


def attribute(lines, first, last, name):
    for line in lines[first:last]:
        found = re.match(rf"\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", line)
        if found:
            return found.group(1)
    return None


def shift_values(text, amount):
    found = re.match(r'(\s*values\(")(.*)("\);\s*)$', text, re.S)
    if not found:
        sys.exit(f"handoff_bound: unread values line: {text.strip()}")
    numbers = [float(value) + amount for value in found.group(2).split(",")]
    return found.group(1) + ",".join(f"{value:.5f}" for value in numbers) + found.group(3)


def tables(lines, first, last, names):
    """Line index of the values line of each named table in a timing group."""
    found = []
    current = None
    for index in range(first + 1, last):
        stripped = lines[index].strip()
        table = re.match(r"(\w+)\(.*\)\s*\{$", stripped)
        if table:
            current = table.group(1)
        elif stripped.startswith("values(") and current in names:
            found.append(index)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--library", required=True, help="the late view")
    parser.add_argument("--early", help="the early view; without it a copy of the late one")
    parser.add_argument("--flat", required=True, help="the hand-off session's ports table of the mode")
    parser.add_argument("--view", required=True, help="the view's port slacks under the wrapper")
    parser.add_argument("--sdc", required=True,
                        help="the mode's hand-off SDC, for the chip's derates and the ports it holds constant")
    parser.add_argument("--margin", type=float, default=0.5, help="ps below the flat slack")
    parser.add_argument("--header", required=True, help="first line of the views, {view} naming the early one")
    parser.add_argument("--output", required=True, help="the late view written")
    parser.add_argument("--early-output", required=True, help="the early view written")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    flat = read_slacks(arguments.flat)
    view = read_slacks(arguments.view)
    derates, constants = read_sdc(arguments.sdc)
    late = read_library(arguments.library)
    if arguments.early:
        early = read_library(arguments.early)
    else:
        early = list(late)
        if not re.match(r"library \((\w+)\) \{", early[1]):
            sys.exit(f"handoff_bound: line 2 of {arguments.library} names no library")
        early[1] = re.sub(r"library \((\w+)\)", r"library (\1_early)", early[1])

    late_pins = parse_groups(late)
    early_pins = parse_groups(early)
    if [pin[0] for pin in late_pins] != [pin[0] for pin in early_pins]:
        sys.exit("handoff_bound: the late and the early view have different pins")
    moved = []
    for (name, start, end, timings), (_, early_start, early_end, early_timings) in zip(late_pins, early_pins):
        # Clock pins keep their tree arcs; ports without a flat slack, and
        # those that the mode holds constant, have no budget.
        if attribute(late, start, end, "clock") == "true" or name not in flat or name not in view \
                or name in constants:
            continue
        if len(timings) != len(early_timings):
            sys.exit(f"handoff_bound: {name} has different arcs in the late and the early view")
        direction = attribute(late, start, end, "direction")
        flat_setup, flat_hold = flat[name]
        view_setup, view_hold = view[name]
        setup = difference(name, "setup", view_setup, flat_setup, arguments.margin)
        hold = difference(name, "hold", view_hold, flat_hold, arguments.margin)
        constraints = ("rise_constraint", "fall_constraint")
        delays = ("cell_rise", "cell_fall")
        for (first, last), (early_first, early_last) in zip(timings, early_timings):
            kind = attribute(late, first, last, "timing_type")
            if kind != attribute(early, early_first, early_last, "timing_type"):
                sys.exit(f"handoff_bound: {name} has different arcs in the late and the early view")
            if direction == "input" and kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                amount = setup if kind.startswith("setup") else hold
                for lines, low, high in ((late, first, last), (early, early_first, early_last)):
                    for index in tables(lines, low, high, constraints):
                        lines[index] = shift_values(lines[index], amount)
            elif direction == "output" and kind in ("rising_edge", "falling_edge"):
                late_values = tables(late, first, last, delays)
                early_values = tables(early, early_first, early_last, delays)
                for index in late_values:
                    late[index] = shift_values(late[index], setup / derates["late"])
                for index, late_index in zip(early_values, late_values):
                    early[index] = clamp(shift_values(early[index], -hold / derates["early"]), late[late_index])
            else:
                sys.exit(f"handoff_bound: {direction} {name} has an arc of type {kind}")
        if direction == "output":
            moved.append((name, direction, setup / derates["late"], -hold / derates["early"]))
        else:
            moved.append((name, direction, setup, hold))

    for lines, path, suffix in ((late, arguments.output, ""), (early, arguments.early_output, ", early arcs")):
        lines[0] = arguments.header.rstrip("\n").replace("{view}", suffix) + "\n"
        with open(path, "w") as stream:
            stream.writelines(lines)
    with open(arguments.table, "w") as stream:
        stream.write("port\tdirection\tsetup_shift_ps\thold_shift_ps\n")
        for name, direction, setup, hold in moved:
            stream.write(f"{name}\t{direction}\t{setup:.3f}\t{hold:.3f}\n")
    if UNBOUND:
        print(f"handoff_bound: {len(UNBOUND)} port sides timed in the flat block have no arc in the view: "
              + ", ".join(UNBOUND))
    print(f"handoff_bound: {len(moved)} ports moved, derates early {derates['early']} and late "
          f"{derates['late']}, margin {arguments.margin} ps")


def read_library(path):
    with open(path) as stream:
        lines = stream.readlines()
    if not lines or not lines[0].startswith("/*"):
        sys.exit(f"handoff_bound: {path} starts with no header comment")
    return lines


def difference(name, side, view, flat, margin):
    """How far the view reads kinder than the flat block, plus the margin.

    A side that the flat block does not time (reset hold, and scan hold in
    mode func) keeps the view's arc, which can only be stricter. A side that the
    view does not time has no arc to move; it is counted and listed."""
    if math.isinf(flat):
        return 0.0
    if math.isinf(view):
        UNBOUND.append(f"{name} {side}")
        return 0.0
    return view - flat + margin


UNBOUND = []


def clamp(early, late):
    """The early arc's values, none above the late arc's."""
    pattern = r'(\s*values\(")(.*)("\);\s*)$'
    early_found = re.match(pattern, early, re.S)
    late_found = re.match(pattern, late, re.S)
    values = [min(float(first), float(second)) for first, second in
              zip(early_found.group(2).split(","), late_found.group(2).split(","))]
    return early_found.group(1) + ",".join(f"{value:.5f}" for value in values) + early_found.group(3)


if __name__ == "__main__":
    main()
