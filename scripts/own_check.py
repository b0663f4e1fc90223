#!/usr/bin/env python3
"""Run one own check, or one bad-input test of it, and give its verdict line.

A check passes when it exits with 0, prints at least one PASS line and no
FAIL line. A bad-input test passes when the check exits with a non-zero code
and prints a line that matches the expected error. Anything else fails: an
exit without a verdict, a crash, a time-out or a missing tool. The check's
PASS, FAIL and LIST lines and then the verdict line are printed, and with
--file also appended to the own-check file.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

DETAIL = re.compile(r"^(PASS|FAIL|LIST) ")


def shown(path):
    """A path as the reports give it: relative to the working folder."""
    text = os.path.relpath(os.path.abspath(path))
    return path if text.startswith("..") else text


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return None, f"could not start {command[0]}: {error.strerror}"
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None, f"no result after {timeout} s"
    if code < 0:
        return code, f"killed by {signal.Signals(-code).name}"
    return code, None


def verdict(arguments, code, problem, lines):
    log = shown(arguments.log)
    if problem:
        return False, f"{problem}, log {log}"
    if arguments.fails:
        expected = " and ".join(repr(pattern) for pattern in arguments.fails)
        if code == 0:
            return False, f"exit 0 on its bad input, which must fail with {expected}, log {log}"
        matched = []
        for pattern in arguments.fails:
            found = [line for line in lines if re.search(pattern, line)]
            if not found:
                return False, f"exit {code} without the expected error {pattern!r}, log {log}"
            matched.append(found[0])
        return True, "failed as it must: " + "; ".join(matched)
    failures = sum(1 for line in lines if re.match(r"FAIL\b", line))
    passes = sum(1 for line in lines if re.match(r"PASS\b", line))
    if arguments.step:
        return code == 0, f"exit {code}, log {log}"
    if code != 0:
        return False, f"exit {code} with {failures} FAIL lines, log {log}"
    if failures:
        return False, f"exit 0 but {failures} FAIL lines, log {log}"
    if passes == 0:
        return False, f"exit 0 without a PASS line, log {log}"
    return True, f"{passes} PASS lines"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="the check's name in the verdict line")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--file", type=Path, help="own-check file to append to")
    parser.add_argument("--fails", metavar="PATTERN", action="append",
                        help="bad input: an error that the check must print; each one given must be found")
    parser.add_argument("--step", action="store_true", help="a step that prepares a check: only its exit counts")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    arguments.log.parent.mkdir(parents=True, exist_ok=True)
    code, problem = run(command, arguments.log, arguments.timeout)
    text = arguments.log.read_text(errors="replace") if arguments.log.is_file() else ""
    lines = text.splitlines()
    passed, reason = verdict(arguments, code, problem, lines)

    # A bad input's own FAIL lines are expected, so only its verdict is shown.
    output = [] if arguments.fails or arguments.step else [line for line in lines if DETAIL.match(line)]
    if not (arguments.step and passed):
        output.append(f"{'PASS' if passed else 'FAIL'} {arguments.name}: {reason}")
    for line in output:
        print(line)
    if arguments.file:
        arguments.file.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.file, "a") as stream:
            stream.writelines(line + "\n" for line in output)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
