#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SHIFT_HALF_PERIOD_NS = 2.5
ENABLE_LOW_CYCLES = 4
CHAIN_END_MARGIN = 8
WALKING_OFFSET = 3

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
CHAIN_LINE = re.compile(r"^(\d+)\s+(\d+|in|out)\s+([01])\s+(\S+)$")
PARTITION_OUTPUT = re.compile(r"^(\w+)/scan_out\[(\d+)\]$")
SAMPLE_LINE = re.compile(r"^scan_shift: (sample|enable_low_start|enable_low_end) (\d+) ([01xXzZ]+)$")


class CheckError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def read_chain_file(path):
    """Return {chain: (flops, inversion_at_end, end_name, start_name)} from a chain file."""
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    flops = {}
    ends = {}
    starts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line[:60]}'")
        chain, position, inversion, name = int(match.group(1)), match.group(2), int(match.group(3)), match.group(4)
        if chain in ends:
            raise CheckError(f"{path}:{number}: chain {chain} continues after its end")
        if position == "in":
            if chain in flops or chain in starts or inversion != 0:
                raise CheckError(f"{path}:{number}: chain {chain} has a start line after its first flop")
            starts[chain] = name
            continue
        if position == "out":
            ends[chain] = (inversion, name)
            continue
        members = flops.setdefault(chain, [])
        if int(position) != len(members):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} follows {len(members) - 1}")
        if inversion != int(position) % 2:
            raise CheckError(f"{path}:{number}: chain {chain} flop {position} has inversion {inversion}")
        members.append(name)
    if not ends:
        raise CheckError(f"{path}: no chain")
    chains = {}
    for chain in sorted(set(flops) | set(ends) | set(starts)):
        if chain not in ends:
            raise CheckError(f"{path}: chain {chain} has no end line")
        count = len(flops.get(chain, []))
        if ends[chain][0] != count % 2:
            raise CheckError(f"{path}: chain {chain} ends with inversion {ends[chain][0]} after {count} flops")
        chains[chain] = (count, ends[chain][0], ends[chain][1], starts.get(chain, ""))
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def full_chains(top_chains, partition_chains, partitions):
    """Put the partition segments ahead of the top chains that start at the last partition's scan output."""
    result = {}
    for chain, (count, inversion, end, start) in top_chains.items():
        segments = []
        if start:
            match = PARTITION_OUTPUT.match(start)
            if not match or not partitions or match.group(1) != partitions[-1] or int(match.group(2)) != chain:
                raise CheckError(f"chain {chain} starts at {start}, not at "
                                 f"{partitions[-1] if partitions else '?'}/scan_out[{chain}]")
            if partition_chains is None:
                raise CheckError(f"chain {chain} starts at {start}, and no partition chain file is given")
            if chain not in partition_chains:
                raise CheckError(f"the partition has no chain {chain}")
            part_count, part_inversion, _, _ = partition_chains[chain]
            for partition in partitions:
                count += part_count
                inversion ^= part_inversion
                segments.append(f"{partition} {part_count}")
        segments.append(f"top {top_chains[chain][0]}")
        result[chain] = (count, inversion, ", ".join(segments))
    return result


def module_ports(netlist, top):
    text = netlist.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise CheckError(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, name in PORT_DECLARATION.findall(text[start.end():end]):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise CheckError(f"{netlist}: module {top} declares no ports")
    return ports


def netlist_masters(netlists):
    """Return {master: connected} over every instance of the netlists, and their own modules."""
    masters = {}
    defined = set()
    for netlist in netlists:
        text = re.sub(r"//[^\n]*", " ", netlist.read_text())
        defined.update(MODULE.findall(text))
        for master, _, connections in INSTANCE.findall(text):
            if master in ("module", "assign", "input", "output", "wire", "inout"):
                continue
            masters[master] = masters.get(master, False) or bool(connections.strip())
    return masters, defined


def write_cell_models(liberty, models, masters, defined, folder, yosys):
    """Write Liberty cell models, clock gate wrappers and stubs for the physical cells."""
    modeled = set()
    for model in models:
        if not model.is_file():
            raise CheckError(f"no model {model}")
        modeled.update(MODULE.findall(model.read_text()))
    missing_libs = [str(lib) for lib in liberty if not lib.is_file()]
    if missing_libs:
        raise CheckError(f"no Liberty file {missing_libs[0]}")

    # Convert the Liberty functions to Verilog
    cells_file = folder / "liberty_cells.v"
    commands = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty]
    commands += ["delete ICG*", f"write_verilog -noattr {cells_file}"]
    result = subprocess.run([yosys, "-q", "-p", "; ".join(commands)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not cells_file.is_file():
        raise CheckError(f"the Liberty conversion failed: {result.stderr.strip()[-300:]}")
    modeled.update(MODULE.findall(cells_file.read_text()))

    # Wrap each clock gate size around the gate model
    gate_models = sorted(name for name in modeled if name.startswith("ICG"))
    extra = []
    for master, connected in sorted(masters.items()):
        if master in modeled or master in defined:
            continue
        if master.startswith("ICG") and gate_models:
            extra.append(f"module {master} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                         f"  {gate_models[0]} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
        elif not connected:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for the cell {master}")
    extra_file = folder / "cell_wrappers.v"
    extra_file.write_text("// Generated by checks/scan_shift.py\n\n" + "\n".join(extra))
    return [cells_file, extra_file]


def write_harness(folder, top, ports, cycles, clocks, stimulus_file):
    width = ports["scan_in"][1]
    lines = [
        "// Generated by checks/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_harness;",
        "  reg shift_clock = 1'b0;",
        "  reg scan_enable = 1'b0;",
        f"  reg [{width - 1}:0] scan_input = {{{width}{{1'b0}}}};",
        f"  wire [{width - 1}:0] scan_output;",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
    ]
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name == "scan_en":
            connections.append(".scan_en(scan_enable)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_input)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_output)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  task shift_edge;",
        "    begin",
        f"      #{SHIFT_HALF_PERIOD_NS} shift_clock = 1'b1;",
        f"      #{SHIFT_HALF_PERIOD_NS} shift_clock = 1'b0;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus_file}\", stimulus);",
        f"    repeat ({ENABLE_LOW_CYCLES}) shift_edge;",
        "    $display(\"scan_shift: enable_low_start 0 %b\", scan_output);",
        "    scan_enable = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_input = stimulus[cycle];",
        "      shift_edge;",
        "      $display(\"scan_shift: sample %0d %b\", cycle, scan_output);",
        "    end",
        "    scan_enable = 1'b0;",
        "    #1 $display(\"scan_shift: enable_low_end 0 %b\", scan_output);",
        "    $display(\"scan_shift: harness done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    harness = folder / "scan_shift_harness.v"
    harness.write_text("\n".join(lines) + "\n")
    return harness


def chain_pattern(length, cycles):
    """Alternating bits through one chain length, then a walking one in zeros."""
    bits = [cycle % 2 for cycle in range(length)]
    bits += [0] * (cycles - length)
    bits[length + WALKING_OFFSET] = 1
    return bits


def judge(log_file, chains, patterns, cycles, width):
    samples = {}
    enable_low = {}
    done = False
    for number, line in enumerate(log_file.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("scan_shift:"):
            continue
        if line == "scan_shift: harness done":
            done = True
            continue
        match = SAMPLE_LINE.match(line)
        if not match or len(match.group(3)) != width:
            raise CheckError(f"{log_file}:{number}: unparsed line '{line[:80]}'")
        kind, index, bits = match.group(1), int(match.group(2)), match.group(3).lower()
        bits = bits[::-1]
        if kind == "sample":
            samples[index] = bits
        else:
            enable_low[kind] = bits
    if not done:
        raise CheckError(f"the harness did not finish, see {log_file}")
    if len(samples) != cycles or set(enable_low) != {"enable_low_start", "enable_low_end"}:
        raise CheckError(f"{len(samples)} of {cycles} samples read from {log_file}")

    failed = 0
    for chain, (length, inversion, segments) in sorted(chains.items()):
        pattern = patterns[chain]
        observed = [samples[cycle][chain] for cycle in range(cycles)]
        expected = {cycle: str(pattern[cycle - length + 1] ^ inversion) for cycle in range(length - 1, cycles)}
        mismatches = [cycle for cycle, bit in expected.items() if observed[cycle] != bit]

        # Measure length and polarity at the walking one, the last bit that
        # differs from the flushed zeros at the end
        rest = observed[cycles - 1]
        measured = "none"
        if rest in "01":
            differing = [cycle for cycle in range(cycles) if observed[cycle] != rest]
            if differing:
                measured = f"{differing[-1] - (length + WALKING_OFFSET) + 1} with inversion {rest}"

        low_start = enable_low["enable_low_start"][chain]
        low_end = enable_low["enable_low_end"][chain]
        problems = []
        if mismatches:
            first = mismatches[0]
            problems.append(f"{len(mismatches)} wrong bits, first at cycle {first} ({observed[first]} for {expected[first]})")
        if low_start != "0" or low_end != "0":
            problems.append(f"scan_out is {low_start} and {low_end} with scan_en low")
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{verdict} chain {chain}: length {length} ({segments}), inversion {inversion}, "
              f"measured {measured}" + (": " + "; ".join(problems) if problems else ""), flush=True)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", type=Path, required=True, help="netlist, once a file")
    parser.add_argument("--chains", type=Path, required=True, help="chain file of the top module")
    parser.add_argument("--partition-chains", type=Path, help="chain file of the partition")
    parser.add_argument("--partitions", default="", help="partition instances in chain order, comma separated")
    parser.add_argument("--clocks", default="lookup_clk", help="clock ports that carry the shift clock, comma separated")
    parser.add_argument("--liberty", action="append", type=Path, default=[], help="Liberty file for cell models")
    parser.add_argument("--model", action="append", type=Path, default=[], help="Verilog model of a cell or macro")
    parser.add_argument("--work", type=Path, required=True, help="folder for the harness and the log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {log} to fill in")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    start = time.time()
    try:
        for netlist in args.netlist:
            if not netlist.is_file():
                raise CheckError(f"no netlist {netlist}")
        args.work.mkdir(parents=True, exist_ok=True)

        # Read the chains
        partitions = [name for name in args.partitions.split(",") if name]
        top_chains = read_chain_file(args.chains)
        partition_chains = read_chain_file(args.partition_chains) if args.partition_chains else None
        chains = full_chains(top_chains, partition_chains, partitions)
        log(f"{len(chains)} chains from {args.chains}" + (f" and {args.partition_chains}" if partition_chains else ""))

        # Check the ports against the chains
        ports = module_ports(args.netlist[0], args.top)
        clocks = [name for name in args.clocks.split(",") if name]
        for name in clocks + ["scan_en", "scan_in", "scan_out"]:
            if name not in ports:
                raise CheckError(f"{args.top} has no port {name}")
        width = ports["scan_in"][1]
        if ports["scan_out"][1] != width or len(chains) != width:
            raise CheckError(f"{len(chains)} chains in the chain file, {width} scan inputs and "
                             f"{ports['scan_out'][1]} scan outputs on {args.top}")

        # Write the models, stimulus and harness
        masters, defined = netlist_masters(args.netlist)
        cell_files = write_cell_models(args.liberty, args.model, masters, defined, args.work, args.yosys)
        cycles = 2 * max(length for length, _, _ in chains.values()) + CHAIN_END_MARGIN
        patterns = {chain: chain_pattern(length, cycles) for chain, (length, _, _) in chains.items()}
        stimulus = args.work / "stimulus.mem"
        stimulus.write_text("".join(
            "".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n" for cycle in range(cycles)))
        harness = write_harness(args.work, args.top, ports, cycles, clocks, stimulus.resolve())
        files = args.work / "files.f"
        files.write_text("".join(f"{path.resolve()}\n" for path in [*args.model, *cell_files, *args.netlist, harness]))
        log(f"harness {harness} shifts {cycles} cycles")

        # Simulate
        log_file = args.work / "simulation.log"
        command = args.simulate.format(files=shlex.quote(str(files.resolve())), top="scan_shift_harness",
                                       log=shlex.quote(str(log_file.resolve())))
        log(f"simulating, log in {log_file}")
        sim_start = time.time()
        with open(log_file, "w") as output:
            result = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.work)
        log(f"simulation took {time.time() - sim_start:.0f} s, exit {result.returncode}")
        if result.returncode != 0:
            tail = log_file.read_text(errors="replace").strip().splitlines()[-5:]
            raise CheckError(f"the simulator exited with {result.returncode}: " + " | ".join(tail))

        failed = judge(log_file, chains, patterns, cycles, width)
    except subprocess.TimeoutExpired:
        print(f"FAIL scan shift: the simulation ran past {args.timeout} s")
        return 1
    except (CheckError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    log(f"{len(chains) - failed} of {len(chains)} chains passed in {time.time() - start:.0f} s")
    if failed:
        print(f"FAIL scan shift: {failed} chains")
        return 1
    print("PASS scan shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
