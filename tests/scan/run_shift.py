#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed purslane_lane."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"
SHIFT_PERIOD_NS = 10
EXTRA_BITS = 64
TIMEOUT_S = 1800


def fail(message):
    print(f"FAIL shift: {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, **options)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with {result.returncode}, see {log}")


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def write_netlist(database, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\n"
                      f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {{{netlist}}}\n")
    run([tool("openroad"), "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log")


def write_cell_models(netlist_text, models, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"
    flavors = sorted(set(re.findall(r"\b\w+_ASAP7_75t_(R|L|SL)\b", netlist_text)))
    if not flavors:
        fail("the netlist holds no ASAP7 cell")
    files = []
    for flavor in flavors:
        for group in LIBRARY_GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{FLAVORS[flavor]}_SS_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {FLAVORS[flavor]} Liberty in {library}")
            files.append(found[0])
    commands = [f"read_liberty -ignore_miss_func {path}" for path in files]
    commands.append(f"write_verilog -noattr {models}")
    script = work / "cell_models.ys"
    script.write_text("\n".join(commands) + "\n")
    run([tool("yosys"), "-q", "-s", str(script)], work / "cell_models.log",
        env=dict(os.environ, TMPDIR="/tmp"))


def top_ports(netlist_text, top):
    match = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", netlist_text, re.S | re.M)
    if match is None:
        fail(f"module {top} is not in the netlist")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;",
                                             match.group(2), re.M):
        ports.append((direction, width, name))
    if not ports:
        fail(f"no ports found on {top}")
    return ports


def escaped(name):
    return "\\" + name + " "


def read_table(path):
    """Domain, length and inversion of each chain from the scan chain table."""
    rows = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(as shifted in|inverted)\s*$", line)
        if found:
            rows[int(found.group(1))] = {"domain": found.group(2), "length": int(found.group(3)),
                                         "inverted": found.group(4) == "inverted"}
    return rows


def write_bench(chains, table, ports, bench, seed):
    generator = random.Random(seed)
    longest = max(max(chain["length"], table[chain["index"]]["length"]) for chain in chains)
    cycles = longest + EXTRA_BITS
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]

    # ports
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        initial = " = 0" if direction == "input" else ""
        width = f"{width} " if width else ""
        lines.append(f"  {kind} {width}{name}{initial};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += ["  purslane_lane dut (", connections, "  );", ""]

    # patterns
    for chain in chains:
        bits = "".join(generator.choice("01") for _ in range(cycles))
        # bit t of the vector is the bit shifted in before edge t + 1
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain['index']} = {cycles}'b{bits[::-1]};")
        lines.append(f"  integer errors_{chain['index']} = 0;")
    lines += ["  integer shift;", "  integer failed;", ""]

    # flop contents once each chain is full, in the stitch's order
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        lines.append(f"  task check_flops_{index};")
        lines.append("    begin")
        for position, flop in enumerate(chain["flops"], start=1):
            inversion = "1'b1" if flop["inverted"] else "1'b0"
            lines.append(f"      if (dut.{escaped(flop['name'])}.QN !== "
                         f"(pattern_{index}[{length - position}] ^ {inversion})) begin")
            lines.append(f"        if (errors_{index} < 5) $display(\"chain {index}: flop {position} "
                         f"{flop['name']} holds %b\", dut.{escaped(flop['name'])}.QN);")
            lines.append(f"        errors_{index} = errors_{index} + 1;")
            lines.append("      end")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    # shift
    lines += [
        f"  always #{SHIFT_PERIOD_NS / 2} clk_lane = ~clk_lane;",
        "",
        "  initial begin",
        "    scan_mode = 1;",
        "    scan_en = 1;",
        f"    for (shift = 0; shift < {cycles}; shift = shift + 1) begin",
    ]
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = pattern_{chain['index']}[shift];")
    lines += ["      @(posedge clk_lane);", "      #1;"]
    # scan_out after as many shifts as the table gives flops, inverted as it says
    for chain in chains:
        index = chain["index"]
        length = table[index]["length"]
        inversion = "1'b1" if table[index]["inverted"] else "1'b0"
        lines += [
            f"      if (shift + 1 < {length}) begin",
            f"        if (scan_out[{index}] !== 1'bx) begin",
            f"          if (errors_{index} < 5) $display(\"chain {index}: scan_out %b after %0d shifts, "
            f"before the chain is full\", scan_out[{index}], shift + 1);",
            f"          errors_{index} = errors_{index} + 1;",
            "        end",
            f"      end else if (scan_out[{index}] !== (pattern_{index}[shift + 1 - {length}] ^ {inversion})) begin",
            f"        if (errors_{index} < 5) $display(\"chain {index}: scan_out %b after %0d shifts\", "
            f"scan_out[{index}], shift + 1);",
            f"        errors_{index} = errors_{index} + 1;",
            "      end",
            f"      if (shift + 1 == {chain['length']}) check_flops_{index};",
        ]
    lines += ["    end", "    failed = 0;"]
    for chain in chains:
        index = chain["index"]
        row = table[index]
        lines += [
            f"    if (errors_{index} == 0) $display(\"PASS shift chain {index}: {row['length']} flops in "
            f"{row['domain']}, output {'inverted' if row['inverted'] else 'as shifted in'}, as in the table\");",
            f"    else begin",
            f"      $display(\"FAIL shift chain {index}: %0d errors against the table\", errors_{index});",
            "      failed = failed + 1;",
            "    end",
        ]
    lines += [
        f"    $display(\"%0d passed, %0d failed\", {len(chains)} - failed, failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="placed or routed database")
    source.add_argument("--netlist", type=Path, help="netlist written from such a database")
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.json from the stitch")
    parser.add_argument("--table", type=Path, required=True, help="the scan chain table")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in [arguments.chains, arguments.table, arguments.odb or arguments.netlist]:
        if not path.is_file():
            fail(f"{path} is missing")

    chains = json.loads(arguments.chains.read_text())["chains"]
    if len(chains) != 16:
        fail(f"{arguments.chains} lists {len(chains)} chains, not 16")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"chain {chain['index']} has a length of {chain['length']} "
                 f"and {len(chain['flops'])} flops")
    table = read_table(arguments.table)
    if sorted(table) != sorted(chain["index"] for chain in chains):
        fail(f"{arguments.table} lists chains {sorted(table)}, not those of {arguments.chains}")

    if arguments.odb:
        netlist = work / "netlist.v"
        write_netlist(arguments.odb.resolve(), netlist, work)
    else:
        netlist = arguments.netlist.resolve()
    netlist_text = netlist.read_text()
    models = work / "cell_models.v"
    write_cell_models(netlist_text, models, work)

    bench = work / "scan_shift_bench.v"
    write_bench(chains, table, top_ports(netlist_text, "purslane_lane"), bench, arguments.seed)

    memory = ROOT / "sim/fakeram7_128x64.sv"
    if not memory.is_file():
        fail(f"{memory} is missing")
    image = work / "scan_shift.vvp"
    run([tool("iverilog"), "-g2012", "-o", str(image), "-s", "scan_shift_bench", str(bench), str(netlist),
         str(models), str(HERE / "clock_gates.v"), str(memory)], work / "compile.log")
    log = work / "simulate.log"
    run([tool("vvp"), "-n", str(image)], log)

    output = log.read_text()
    print(output, end="")
    result = re.search(r"^(\d+) passed, (\d+) failed$", output, re.M)
    if result is None:
        fail("the simulation printed no result")
    if int(result.group(2)) > 0 or int(result.group(1)) != len(chains):
        print(f"FAIL shift: {result.group(2)} of {len(chains)} chains failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
