#!/usr/bin/env python3
"""Verilator runs of the power-up and early lane reset tests from random start states."""

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD_TIMEOUT_S = 150
RUN_TIMEOUT_S = 30
SHOWN = 10

# Constructed starts, each run with every ring reset length from 3 to 6.
CONSTRUCTED = ["settle", "zero", "freeze", "run"]

# Stale acknowledge starts and the clock phase that puts the acknowledge
# just after the end of a 4-cycle flush wait, for each FIFO.
STALE = {"ack_second": 8000, "ack_third": 300}
FIFOS = ["request", "response"]


def fail(message):
    print(f"powerup: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def build(rtl, design, work, jobs):
    files = []
    for name in design["files"]:
        path = rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
        if not path.is_file():
            fail(f"{path} is missing")
        files.append(path)
    models = sorted((ROOT / "sim").glob("*.sv")) + sorted((ROOT / "sim").glob("*.v"))
    if not models:
        fail("sim/ holds no model")

    # The bench sets some flops of a constructed start by hierarchical
    # assignment at time 0, beside their own always_ff blocks.
    command = [tool("verilator"), "--binary", "--timing", "-j", str(jobs),
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ENUMVALUE",
               "-Wno-INITIALDLY", "-Wno-ZERODLY",
               "--top-module", "powerup_bench", "-Mdir", str(work / "obj"), "-o", "powerup"]
    command += [f"-I{ROOT / path}" for path in design.get("inc") or []]
    command += [str(path) for path in files + models] + [str(HERE / "powerup_bench.sv")]
    log = work / "build.log"
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"verilator timed out, see {log}")
    if result.returncode != 0:
        fail(f"verilator stopped with {result.returncode}, see {log}")
    return work / "obj" / "powerup"


def starts(power_up, lane_reset, swept, base):
    runs = []
    for index in range(power_up):
        seed = base + index
        draw = random.Random(seed)
        runs.append(("power-up", seed, [
            "+test=power_up", f"+ring_phase_ps={draw.randint(1, 10000)}",
            f"+ring_reset_cycles={draw.randint(3, 6)}", f"+ring_id={draw.randint(0, 63)}"]))
    for index, start in enumerate(CONSTRUCTED):
        for cycles in range(3, 7):
            runs.append(("power-up constructed", base + 4 * index + cycles - 3, [
                "+test=power_up", f"+start={start}", "+ring_phase_ps=8000",
                f"+ring_reset_cycles={cycles}", "+ring_id=5"]))
    for index, (start, phase) in enumerate(STALE.items()):
        for fifo_index, fifo in enumerate(FIFOS):
            for cycles in range(3, 7):
                runs.append(("power-up stale acknowledge", base + 8 * index + 4 * fifo_index + cycles - 3, [
                    "+test=power_up", f"+start={start}", f"+fifo={fifo}", f"+ring_phase_ps={phase}",
                    "+lane_reset_cycles=3", f"+ring_reset_cycles={cycles}", "+ring_id=5"]))
    for index in range(lane_reset):
        seed = base + 100000 + index
        draw = random.Random(seed)
        runs.append(("early lane reset", seed, [
            "+test=lane_reset", "+ring_phase_ps=5500", "+lane_reset_cycles=8", "+ring_reset_cycles=3",
            f"+ring_id={draw.randint(0, 63)}"]))

    # The early lane reset again, with the clock phase, both power-up lengths
    # and the edge of the second lane reset drawn at random.
    for index in range(swept):
        seed = base + 200000 + index
        draw = random.Random(seed)
        runs.append(("early lane reset swept", seed, [
            "+test=lane_reset", f"+ring_phase_ps={draw.randint(1, 10000)}", f"+lane_reset_cycles={draw.randint(3, 12)}",
            f"+ring_reset_cycles={draw.randint(3, 6)}", f"+second_reset_edge={draw.randint(0, 25)}",
            f"+ring_id={draw.randint(0, 63)}"]))
    return runs


def simulate(image, run):
    name, seed, options = run
    command = [str(image), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + options
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return run, command, "timed out", ""
    output = result.stdout + result.stderr
    if result.returncode != 0:
        return run, command, f"stopped with {result.returncode}", output
    if not re.search(r"^1 passed, 0 failed$", output, re.M):
        return run, command, "failed", output
    return run, command, None, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to test")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build/powerup")
    parser.add_argument("--power-up", type=int, default=4000, help="random starts of the power-up test")
    parser.add_argument("--lane-reset", type=int, default=600, help="random starts of the early lane reset test")
    parser.add_argument("--swept", type=int, default=1000, help="random starts of the early lane reset, timing swept")
    parser.add_argument("--seed", type=int, default=1, help="first seed")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--budget", type=float, default=170.0, help="seconds for build and simulations")
    arguments = parser.parse_args()

    began = time.monotonic()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not arguments.design.is_file():
        fail(f"{arguments.design} is missing")
    if not arguments.rtl.is_dir():
        fail(f"{arguments.rtl} is missing")
    design = json.loads(arguments.design.read_text())
    image = build(arguments.rtl.resolve(), design, work, arguments.jobs)
    built = time.monotonic()

    runs = starts(arguments.power_up, arguments.lane_reset, arguments.swept, arguments.seed)
    results = []
    late = False
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = {pool.submit(simulate, image, run) for run in runs}
        while pending:
            done, pending = wait(pending, timeout=5, return_when=FIRST_COMPLETED)
            results += [future.result() for future in done]
            if pending and time.monotonic() - began > arguments.budget:
                for future in pending:
                    future.cancel()
                late = True
                break

    # failures in seed order, the first ones with their errors
    passed = {}
    failed = {}
    for run, command, problem, output in sorted(results, key=lambda result: (result[0][0], result[0][1])):
        name = run[0]
        if problem is None:
            passed[name] = passed.get(name, 0) + 1
            continue
        failed[name] = failed.get(name, 0) + 1
        print(f"FAIL {name}, seed {run[1]}, {' '.join(run[2])}: {problem}")
        if failed[name] <= SHOWN:
            for line in output.splitlines():
                if line.startswith("powerup:"):
                    print(f"  {line}")
            print(f"  rerun: {' '.join(command)}")

    for name in sorted(set(passed) | set(failed)):
        print(f"powerup {name}: {passed.get(name, 0)} starts passed, {failed.get(name, 0)} failed")
    print(f"powerup: build {built - began:.0f} s, simulations {time.monotonic() - built:.0f} s")
    total_failed = sum(failed.values())
    if late:
        unrun = len(runs) - sum(passed.values()) - total_failed
        print(f"powerup: out of time after {arguments.budget:.0f} s with {unrun} starts not run")
        total_failed += unrun
    print(f"{sum(passed.values())} passed, {total_failed} failed")
    if total_failed or not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
