"""Print one mode's worst slack at one corner, in ps, from a sign-off report.

Usage: python3 scripts/signoff_slack.py REPORT.json setup|hold MODE SS|FF

The slack check of the sign-off command names its items SIDE/MODE/CORNER and
starts each item's text with the slack in ns. The read-back of the hand-off
views compares its own figure of one mode with this one. A missing report,
check or item, or a text that does not start with a number, is an error.
"""
import json
import re
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    path, side, mode, corner = argv[1:]
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("slack")
    if check is None:
        sys.exit(f"signoff_slack: {path} holds no slack check")
    name = f"{side}/{mode}/{corner}"
    for item in check.get("items", []):
        if item.get("name") == name:
            match = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item.get("text", ""))
            if not match:
                sys.exit(f"signoff_slack: item {name} has no slack in ns: {item.get('text')!r}")
            print(f"{float(match.group(1)) * 1000:.3f}")
            return
    sys.exit(f"signoff_slack: {path} has no item {name}")


if __name__ == "__main__":
    main(sys.argv)
