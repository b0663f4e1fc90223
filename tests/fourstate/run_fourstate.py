#!/usr/bin/env python3
"""Icarus four-state run of the RTL from an all-unknown start through reset."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TIMEOUT_S = 600


def fail(message):
    print(f"fourstate: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, **options)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} timed out, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} stopped with {result.returncode}, see {log}")


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL first")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/fourstate")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not arguments.design.is_file():
        fail(f"{arguments.design} is missing")
    design = json.loads(arguments.design.read_text())
    files = [ROOT / name for name in design["files"]]
    includes = [ROOT / name for name in design.get("inc") or []]
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")

    # A patched run works on a copy, so rtl/ stays as it is.
    if arguments.patch:
        if not arguments.patch.is_file():
            fail(f"{arguments.patch} is missing")
        copy = work / "source"
        if copy.exists():
            shutil.rmtree(copy)
        for path in files:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        with open(arguments.patch) as patch:
            run([tool("patch"), "-p1", "-d", str(copy)], work / "patch.log", stdin=patch)
        files = [copy / path.relative_to(ROOT) for path in files]

    models = sorted((ROOT / "sim").glob("*.sv")) + sorted((ROOT / "sim").glob("*.v"))
    if not models:
        fail("sim/ holds no model")

    image = work / "fourstate.vvp"
    # Icarus has no concurrent assertions. They are left to the testbench
    # runs, and the immediate ones stay in.
    command = [tool("iverilog"), "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "fourstate_bench"]
    command += [f"-I{path}" for path in includes]
    command += [str(path) for path in files + models] + [str(HERE / "fourstate_bench.sv")]
    run(command, work / "compile.log")
    log = work / "simulate.log"
    run([tool("vvp"), "-n", str(image)], log)

    output = log.read_text()
    print(output, end="")
    result = re.search(r"^(\d+) passed, (\d+) failed$", output, re.M)
    if result is None:
        fail("the simulation printed no result")
    if result.group(1) != "1" or result.group(2) != "0":
        sys.exit(1)


if __name__ == "__main__":
    main()
