#!/usr/bin/env python3
import argparse
import random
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

CHAINS = 32
LENGTH_LIMIT = 450
PERIOD_NS = 10


class CheckError(Exception):
    pass


def source_of(connectivity, cells, net):
    """Input port or cell that drives net through buffers and inverters, with the inversion parity."""
    parity = 0
    for _ in range(256):
        ports = [bit for bit, direction in connectivity.port_of.get(net, []) if direction == "input"]
        if ports:
            return ports[0], parity
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net}", parity
        instance, _ = drivers[0]
        cell = cells[instance.cell]
        if cell.kind is None:
            return f"{instance.cell} {instance.name}", parity
        parity ^= cell.kind == "inverter"
        net = connectivity.net(instance.pins["A"][0])
    return f"a buffer loop at {net}", parity


def clock_of(connectivity, cells, net, memo):
    """clk or aclk for a flop clock net, through buffers, inverter pairs and clock gates."""
    path = []
    result = None
    parity = 0
    for _ in range(256):
        if (net, parity) in memo:
            result = memo[(net, parity)]
            break
        path.append((net, parity))
        if any(bit == "clk" and direction == "input" for bit, direction in connectivity.port_of.get(net, [])):
            result = None if parity else "clk"
            break
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance, _ = drivers[0]
        cell = cells[instance.cell]
        if cell.clock_gate:
            if instance.name == "\\u_aclk_gate.u_icg":
                result = None if parity else "aclk"
                break
            net = connectivity.net(instance.pins["CLK"][0])
        elif cell.kind is not None:
            parity ^= cell.kind == "inverter"
            net = connectivity.net(instance.pins["A"][0])
        else:
            break
    for step in path:
        memo[step] = result
    return result


def next_stages(connectivity, cells, net):
    """Scan inputs and scan outputs that net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in connectivity.port_of.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, parity))
        for instance, pin in connectivity.loads.get(net, []):
            cell = cells[instance.cell]
            if cell.kind is not None and pin == "A" and instance.pins.get("Y"):
                pending.append((connectivity.net(instance.pins["Y"][0]), parity ^ (cell.kind == "inverter")))
            elif cell.scan_flop and pin == "SI":
                found.append(("flop", instance, parity))
    return found


def trace_chains(netlist, connectivity, cells):
    chains = []
    owner = {}
    scan_flops = [i for i in netlist.instances.values() if cells[i.cell].scan_flop]
    for chain in range(CHAINS):
        net = connectivity.net(f"scan_in[{chain}]")
        parity = 0
        flops = []
        while True:
            stages = next_stages(connectivity, cells, net)
            if len(stages) != 1:
                where = flops[-1].name if flops else f"scan_in[{chain}]"
                described = ", ".join(s[1] if s[0] == "port" else f"{s[1].name}.SI" for s in stages) or "nothing"
                raise CheckError(f"chain {chain} after {where} reaches {described}")
            kind, target, inversion = stages[0]
            parity ^= inversion
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {target}")
                break
            if target.name in owner:
                raise CheckError(f"{target.name} is on chain {owner[target.name]} and chain {chain}")
            owner[target.name] = chain
            flops.append(target)
            parity ^= 1
            if not target.pins.get("QN"):
                raise CheckError(f"{target.name} has no QN connection")
            net = connectivity.net(target.pins["QN"][0])
        chains.append((flops, parity))
    off_chain = [f.name for f in scan_flops if f.name not in owner]
    if off_chain:
        raise CheckError(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    return chains, len(scan_flops)


def check_scan_enable(netlist, connectivity, cells):
    gates = 0
    for instance in netlist.instances.values():
        cell = cells[instance.cell]
        if not (cell.scan_flop or cell.clock_gate):
            continue
        if not instance.pins.get("SE"):
            raise CheckError(f"{instance.name} has no SE connection")
        source, parity = source_of(connectivity, cells, connectivity.net(instance.pins["SE"][0]))
        if source != "scan_en" or parity:
            raise CheckError(f"SE of {instance.name} comes from {'inverted ' if parity else ''}{source}")
        gates += cell.clock_gate
    aclk_gate = netlist.instances.get("\\u_aclk_gate.u_icg")
    if aclk_gate is None or not cells[aclk_gate.cell].clock_gate:
        raise CheckError("clock gate u_aclk_gate.u_icg not found")
    clock, parity = source_of(connectivity, cells, connectivity.net(aclk_gate.pins["CLK"][0]))
    if clock != "clk" or parity:
        raise CheckError(f"u_aclk_gate.u_icg is clocked from {clock}")
    return gates


def write_bench(netlist, path, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_bench;", "  reg [31:0] pattern [0:%d];" % (cycles - 1), "  integer cycle;"]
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
    lines.append('    $readmemh("pattern.hex", pattern);')
    for name in netlist.port_order:
        if netlist.ports[name] == "input":
            value = "1" if name == "scan_en" else "0"
            lines.append(f"    {name} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS // 2 - 1} $display(\"sample %0d %b\", cycle, scan_out);",
        "      #1 clk = 1;",
        f"      #{PERIOD_NS // 2} clk = 0;",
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
    for number, line in enumerate(Path(log).read_text().splitlines(), 1):
        match = re.fullmatch(r"sample (\d+) ([01xzXZ]{%d})" % CHAINS, line)
        if match and int(match.group(1)) == len(samples) and not finished:
            # bit 31 is printed first
            samples.append(match.group(2).lower()[::-1])
            continue
        if re.fullmatch(r"end %d" % cycles, line) and len(samples) == cycles:
            finished = True
            continue
        raise CheckError(f"{log}:{number}: cannot read '{line[:80]}'")
    if not finished:
        raise CheckError(f"{log}: simulation stopped after {len(samples)} of {cycles} cycles")
    return samples


def compare(bits, observed, length, parity, extra):
    """Number of wrong samples at the expected delay, and the delay and parity that match if any."""
    cycles = len(bits)
    wrong = sum(observed[t] != str(bits[t - length] ^ parity) for t in range(length, cycles))
    if wrong == 0:
        return 0, None
    for delay in range(0, cycles - extra + 1):
        for inversion in (0, 1):
            if all(observed[t] == str(bits[t - delay] ^ inversion) for t in range(delay, cycles)):
                return wrong, (delay, inversion)
    return wrong, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/own_sim/scan")
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    started = time.time()

    simulator = cell_library.check_simulator()
    path = Path(arguments.netlist)
    if not path.is_file():
        raise CheckError(f"no netlist at {path}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist and chains
    netlist = gate_netlist.Netlist(path)
    for port, width in (("scan_in", CHAINS), ("scan_out", CHAINS), ("scan_en", 1), ("clk", 1)):
        declared = netlist.widths.get(port)
        if port not in netlist.ports or (declared[0] - declared[1] + 1 if declared else 1) != width:
            raise CheckError(f"port {port} of width {width} not found")
    cells = cell_library.write(netlist.cell_types(), work / "cells.v")
    connectivity = gate_netlist.Connectivity(netlist, cells)
    problems = []
    conflicts = connectivity.conflicts()
    if conflicts:
        problems.append(f"{len(conflicts)} nets with more than one driver, first {conflicts[0]}")
        print(f"nets with more than one driver: {', '.join(conflicts[:8])}{' ...' if len(conflicts) > 8 else ''}")
    gates = check_scan_enable(netlist, connectivity, cells)
    chains, flops = trace_chains(netlist, connectivity, cells)
    lengths = [len(flops_on_chain) for flops_on_chain, _ in chains]
    memo = {}
    clocks = []
    for chain, (flops_on_chain, _) in enumerate(chains):
        roots = {clock_of(connectivity, cells, connectivity.net(f.pins["CLK"][0]), memo) if f.pins.get("CLK") else None
                 for f in flops_on_chain}
        if None in roots:
            problems.append(f"chain {chain} holds a flop whose clock is not clk through buffers and clock gates")
        clocks.append("+".join(sorted(r or "other" for r in roots)))
    print(f"{path}: {len(netlist.instances)} cells, {flops} scan flops and {gates} clock gates with SE on scan_en")
    traced = time.time()

    # shift
    cycles = max(lengths) + arguments.extra
    generator = random.Random(arguments.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(work / "pattern.hex", "w") as out:
        for t in range(cycles):
            out.write("%08x\n" % sum(pattern[c][t] << c for c in range(CHAINS)))
    write_bench(netlist, work / "scan_bench.v", cycles)
    run(["iverilog", "-o", "scan_bench.vvp", "-s", "scan_bench", "scan_bench.v", "cells.v", str(path.resolve())],
        work / "compile.log", arguments.timeout, work)
    compiled = time.time()
    run(["vvp", "-n", "scan_bench.vvp"], work / "simulation.log", arguments.timeout, work)
    samples = read_samples(work / "simulation.log", cycles)
    simulated = time.time()

    # per chain
    failed = 0
    print("chain  clock     length  parity  result")
    for chain, (flops_on_chain, parity) in enumerate(chains):
        observed = [sample[chain] for sample in samples]
        wrong, matched = compare(pattern[chain], observed, lengths[chain], parity, arguments.extra)
        if wrong == 0:
            result = "pass"
        else:
            failed += 1
            seen = f"output matches delay {matched[0]} parity {matched[1]}" if matched else "no delay matches"
            result = f"FAIL {wrong} of {cycles - lengths[chain]} samples wrong, {seen}"
        print(f"{chain:5d}  {clocks[chain]:8s}  {lengths[chain]:6d}  {parity:6d}  {result}")
    longest = max(lengths)
    print(f"longest chain {longest} on chain {lengths.index(longest)}, {sum(l > LENGTH_LIMIT for l in lengths)} "
          f"chains above {LENGTH_LIMIT} (reported, not checked here)")
    print(f"{simulator}, time: trace {traced - started:.0f} s, compile {compiled - traced:.0f} s, "
          f"simulate {simulated - compiled:.0f} s")
    if failed:
        problems.append(f"{failed} of {CHAINS} chains failed the shift of {cycles} cycles")
    if problems:
        raise CheckError(", ".join(problems))
    print(f"scan-sim PASS: {CHAINS} chains, {flops} flops, lengths {min(lengths)} to {longest}, {cycles} cycles shifted")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, cell_library.LibraryError, gate_netlist.NetlistError, OSError) as error:
        print(f"scan-sim FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"scan-sim FAIL: {type(error).__name__} {error}")
        sys.exit(1)
