#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_library  # noqa: E402
import gate_netlist  # noqa: E402

# link valid and credit outputs and the AXI handshake outputs; headers, data, responses and scan_out are data
CONTROL_OUTPUTS = [
    "p0_m2s_hdr_valid",
    "p0_m2s_data_valid",
    "p0_s2m_hdr_credit",
    "p0_s2m_data_credit",
    "p1_m2s_hdr_valid",
    "p1_m2s_data_valid",
    "p1_s2m_hdr_credit",
    "p1_s2m_data_credit",
    "axi_awready",
    "axi_wready",
    "axi_bvalid",
    "axi_arready",
    "axi_rvalid",
]

# two synchronizer stages and the region register on clk, two stages on aclk at half rate, with margin
SETTLE_CYCLES = 8
PERIOD_NS = 1.0


class CheckError(Exception):
    pass


def write_bench(netlist, path, reset_cycles, run_cycles):
    lines = ["`timescale 1ns/10ps", "module xcheck_bench;", "  integer cycle;"]
    connections = []
    for name in netlist.port_order:
        width = netlist.widths.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if netlist.ports[name] == "input" else "wire"
        lines.append(f"  {kind} {declared}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {netlist.module} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    for name in netlist.port_order:
        if netlist.ports[name] == "input":
            lines.append(f"    {name} = 0;")
    half = PERIOD_NS / 2
    # inputs change on the falling edge, outputs are sampled just ahead of the rising edge
    lines += [
        f"    for (cycle = 0; cycle < {reset_cycles + run_cycles}; cycle = cycle + 1) begin",
        f"      #{half - 0.1:.1f} $display(\"sample %0d %b\", cycle, {{{', '.join(CONTROL_OUTPUTS)}}});",
        "      #0.1 clk = 1;",
        f"      #{half:.1f} clk = 0;",
        "      aclk_en = ~aclk_en;",
        f"      if (cycle == {reset_cycles - 1}) begin",
        "        rst_n = 1;",
        "        axi_aresetn = 1;",
        "      end",
        "    end",
        '    $display("end %0d", cycle);',
        "    $finish(0);",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout, cwd):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"{command[0]} returned {result.returncode}, see {log}: " + " | ".join(tail))


def read_samples(log, cycles):
    samples = []
    finished = False
    width = len(CONTROL_OUTPUTS)
    for number, line in enumerate(Path(log).read_text().splitlines(), 1):
        match = re.fullmatch(r"sample (\d+) ([01xzXZ]{%d})" % width, line)
        if match and int(match.group(1)) == len(samples) and not finished:
            samples.append(match.group(2).lower())
            continue
        if re.fullmatch(r"end %d" % cycles, line) and len(samples) == cycles:
            finished = True
            continue
        raise CheckError(f"{log}:{number}: cannot read '{line[:80]}'")
    if not finished:
        raise CheckError(f"{log}: simulation stopped after {len(samples)} of {cycles} cycles")
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/own_sim/xcheck")
    parser.add_argument("--reset-cycles", type=int, default=32)
    parser.add_argument("--run-cycles", type=int, default=600)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    started = time.time()

    simulator = cell_library.check_simulator()
    path = Path(arguments.netlist)
    if not path.is_file():
        raise CheckError(f"no netlist at {path}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # ports
    netlist = gate_netlist.Netlist(path)
    for name in CONTROL_OUTPUTS + ["clk", "rst_n", "axi_aresetn", "aclk_en", "scan_en"]:
        if name not in netlist.ports or netlist.widths.get(name) is not None:
            raise CheckError(f"one-bit port {name} not found in {path}")
    unlisted = [n for n in netlist.port_order if netlist.ports[n] == "output" and netlist.widths.get(n) is None
                and n not in CONTROL_OUTPUTS]
    if unlisted:
        raise CheckError(f"one-bit outputs not classified: {', '.join(unlisted)}")
    cells = cell_library.write(netlist.cell_types(), work / "cells.v")
    gate_netlist.Connectivity(netlist, cells)
    print(f"{path}: {len(netlist.instances)} cells, {len(CONTROL_OUTPUTS)} control outputs")

    # simulation
    cycles = arguments.reset_cycles + arguments.run_cycles
    write_bench(netlist, work / "xcheck_bench.v", arguments.reset_cycles, arguments.run_cycles)
    run(["iverilog", "-o", "xcheck_bench.vvp", "-s", "xcheck_bench", "xcheck_bench.v", "cells.v",
         str(path.resolve())], work / "compile.log", arguments.timeout, work)
    compiled = time.time()
    run(["vvp", "-n", "xcheck_bench.vvp"], work / "simulation.log", arguments.timeout, work)
    samples = read_samples(work / "simulation.log", cycles)
    simulated = time.time()

    # outputs
    first_checked = arguments.reset_cycles + SETTLE_CYCLES
    failed = 0
    print(f"resets released after cycle {arguments.reset_cycles - 1}, checked from cycle {first_checked} to {cycles - 1}")
    print("output               known from  cycles high  result")
    for index, name in enumerate(CONTROL_OUTPUTS):
        values = [sample[index] for sample in samples]
        unknown = [t for t in range(first_checked, cycles) if values[t] not in "01"]
        known_from = next((t for t in range(cycles) if all(v in "01" for v in values[t:])), None)
        high = values[first_checked:].count("1")
        if unknown:
            failed += 1
            result = f"FAIL {len(unknown)} cycles unknown, first cycle {unknown[0]} ({values[unknown[0]]})"
        else:
            result = "pass"
        known = "never" if known_from is None else str(known_from)
        print(f"{name:20s} {known:>10s}  {high:11d}  {result}")
    print(f"{simulator}, time: compile {compiled - started:.0f} s, simulate {simulated - compiled:.0f} s")
    if failed:
        raise CheckError(f"{failed} of {len(CONTROL_OUTPUTS)} control outputs unknown after reset")
    print(f"xcheck PASS: {len(CONTROL_OUTPUTS)} control outputs known in all {cycles - first_checked} cycles "
          f"from {SETTLE_CYCLES} cycles after reset")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, cell_library.LibraryError, gate_netlist.NetlistError, OSError) as error:
        print(f"xcheck FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"xcheck FAIL: {type(error).__name__} {error}")
        sys.exit(1)
