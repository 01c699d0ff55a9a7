#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation through every chain
# ============================================================================
"""Shift a pattern through every scan chain of a level's netlist and check
each chain's length, inversion and flop order against the chain report.
A lock-up latch on a chain holds no position of its own."""

import argparse
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

# ------------------------------------------------------------------ levels
LEVELS = {
    "mlse_tile": {
        "netlist": "build/mlse_tile/final.v",
        "report":  "build/mlse_tile/scan_chains.rpt",
    },
    "mlse_top": {
        "netlist":      "build/mlse_top/final.v",
        "report":       "build/mlse_top/reports/scan_chains_cts.txt",
        "tile_netlist": "build/mlse_tile/final.v",
        "tile_report":  "build/mlse_tile/scan_chains.rpt",
        "macros":       ["rtl/sim/fakeregfile_64x64.v", "rtl/sim/fakeregfile_128x64.v"],
    },
}
BENCH      = Path("tb/scan_shift_tb.sv")
SCAN_FLOP  = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_S?L$")
SPARE_FLOP = re.compile(r"^spare_\w+_flop$")
SCAN_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_S?L$")
TILE       = "mlse_tile"

# ---------------------------------------------------------------- pattern
MARGIN     = 48
PRBS_BITS  = 256
SLACK      = 64
SNAPSHOTS  = 16
FLOP_DELAY = 0.01
TIME_LIMIT = 10800


class CheckError(Exception):
    pass


@dataclass
class Chain:
    scan_in:   str
    scan_out:  str
    flops:     int
    inversion: str
    segments:  list = field(default_factory=list)


# ------------------------------------------------------------------ report
def read_report(path):
    """Chains of a scan_stitch report, in report order."""
    if not path.exists():
        raise CheckError(f"missing chain report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["in", "out", "flops", "inversion"]:
        raise CheckError(f"{path}:1: not a chain report header")

    chains = {}
    number = 1
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or fields[3] not in ("even", "odd"):
            raise CheckError(f"{path}:{number}: unparsed summary line: {line}")
        if fields[0] in chains:
            raise CheckError(f"{path}:{number}: chain {fields[0]} is listed twice")
        chains[fields[0]] = Chain(fields[0], fields[1], int(fields[2]), fields[3])

    current = None
    for number, line in enumerate(lines[number:], start=number + 1):
        if not line.strip():
            current = None
            continue
        if match := re.fullmatch(r"chain (\S+) -> (\S+)", line):
            current = chains.get(match.group(1))
            if current is None or current.scan_out != match.group(2) or current.segments:
                raise CheckError(f"{path}:{number}: chain {match.group(1)} is not in the summary or listed twice")
            continue
        fields = line.split()
        if current is None or not line.startswith("  ") or len(fields) != 3:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        current.segments.append(tuple(fields))

    for chain in chains.values():
        flops = sum(1 for segment in chain.segments if segment[1:] == ("SI", "QN"))
        if not chain.segments:
            raise CheckError(f"{path}: chain {chain.scan_in} lists no segment")
        if flops != chain.flops or ("odd" if flops % 2 else "even") != chain.inversion:
            raise CheckError(f"{path}: chain {chain.scan_in} lists {flops} flops, its summary "
                             f"{chain.flops} {chain.inversion}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    return list(chains.values())


# ----------------------------------------------------------------- netlist
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")
PORT     = re.compile(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module"}


def read_netlist(path):
    """Instances of each module, verilog name to cell, and port widths."""
    if not path.exists():
        raise CheckError(f"missing netlist {path}")
    modules = {}
    ports = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            current = modules.setdefault(name, {})
            widths = ports.setdefault(name, {})
        elif current is None:
            continue
        elif match := PORT.match(line):
            widths[match.group(2)] = int(match.group(1) or 0) + 1
        elif (match := INSTANCE.match(line)) and match.group(1) not in KEYWORDS:
            current[match.group(2).lstrip("\\")] = match.group(1)
    return modules, ports


def verilog_name(odb_name):
    return odb_name.replace("\\", "")


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


# ---------------------------------------------------------------- expansion
def port_bits(chains, ports):
    """The scan_in and scan_out bit of each chain, each bit used once."""
    bits = []
    for chain in chains:
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", chain.scan_in)
        scan_out = re.fullmatch(r"scan_out\[(\d+)\]", chain.scan_out)
        if not scan_in or not scan_out:
            raise CheckError(f"chain {chain.scan_in} -> {chain.scan_out} does not run between scan ports")
        bits.append((int(scan_in.group(1)), int(scan_out.group(1))))
    for side, name in enumerate(("scan_in", "scan_out")):
        if sorted(pair[side] for pair in bits) != list(range(ports.get(name, 0))):
            raise CheckError(f"the report's chains do not use each of the netlist's {ports.get(name, 0)} "
                             f"{name} bits once")
    return bits


def expand(level, chains, netlist, tile_chains, tile_netlist):
    """Flop paths of each chain from scan_in, and the expected inversion."""
    instances = netlist[0].get(level)
    if instances is None:
        raise CheckError(f"the netlist has no module {level}")
    bits = port_bits(chains, netlist[1][level])
    tile_instances = tile_netlist[0].get(TILE, {}) if tile_netlist else {}
    tile_by_pin = {chain.scan_in: chain for chain in tile_chains}
    if tile_netlist:
        if TILE not in tile_netlist[0]:
            raise CheckError(f"the tile netlist has no module {TILE}")
        port_bits(tile_chains, tile_netlist[1][TILE])

    expanded = []
    seen = {}
    latches = set()
    used_tile_chains = set()
    for chain in chains:
        paths = []
        inversion = chain.inversion == "odd"
        for instance, pin_in, pin_out in chain.segments:
            name = verilog_name(instance)
            cell = instances.get(name)
            if cell is None:
                raise CheckError(f"chain {chain.scan_in}: {instance} is in the report but not in the netlist")
            if (pin_in, pin_out) == ("SI", "QN"):
                if not SCAN_FLOP.match(cell):
                    raise CheckError(f"chain {chain.scan_in}: {instance} is a {cell}, not a scan flop")
                paths.append((name,))
            elif (pin_in, pin_out) == ("D", "Q"):
                if not SCAN_LATCH.match(cell):
                    raise CheckError(f"chain {chain.scan_in}: {instance} is a {cell}, not a lock-up latch")
                if not paths or (name,) in latches:
                    raise CheckError(f"chain {chain.scan_in}: lock-up latch {instance} follows no flop or is "
                                     "listed twice")
                latches.add((name,))
            elif cell == TILE and pin_in in tile_by_pin:
                tile_chain = tile_by_pin[pin_in]
                if tile_chain.scan_out != pin_out or (name, pin_in) in used_tile_chains:
                    raise CheckError(f"chain {chain.scan_in}: {instance} {pin_in} {pin_out} does not match "
                                     "the tile report or is used twice")
                used_tile_chains.add((name, pin_in))
                inversion ^= tile_chain.inversion == "odd"
                for tile_instance, _, _ in tile_chain.segments:
                    tile_name = verilog_name(tile_instance)
                    tile_cell = tile_instances.get(tile_name)
                    if tile_cell is None or not SCAN_FLOP.match(tile_cell):
                        raise CheckError(f"chain {chain.scan_in}: {tile_instance} of {instance} is in the "
                                         "tile report but is no scan flop of the tile netlist")
                    paths.append((name, tile_name))
            else:
                raise CheckError(f"chain {chain.scan_in}: unknown segment {instance} {pin_in} {pin_out}")
        for position, path in enumerate(paths):
            if path in seen:
                raise CheckError(f"{'.'.join(path)} is in chain {seen[path]} and chain {chain.scan_in}")
            seen[path] = chain.scan_in
        expanded.append((chain, paths, int(inversion), *bits[len(expanded)]))

    # Scan flops that no chain reaches. The spare flops stand outside the
    # chains with SI and SE tied low.
    unchained = [name for name, cell in instances.items()
                 if SCAN_FLOP.match(cell) and (name,) not in seen and not SPARE_FLOP.match(name)]
    for name, cell in instances.items():
        if cell == TILE:
            unchained += [f"{name}.{flop}" for flop, flop_cell in tile_instances.items()
                          if SCAN_FLOP.match(flop_cell) and (name, flop) not in seen and not SPARE_FLOP.match(flop)]
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")
    stray = [name for name, cell in instances.items() if SCAN_LATCH.match(cell) and (name,) not in latches]
    if stray:
        raise CheckError(f"{len(stray)} lock-up latches of the netlist are in no chain, first {stray[0]}")
    return expanded


# ----------------------------------------------------------------- stimulus
def prbs(seed, count):
    """Bits of the maximal 16-bit LFSR x^16 + x^14 + x^13 + x^11 + 1."""
    state = seed & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | bit) & 0xFFFF
        bits.append(bit)
    return bits


def streams(chain_count, cycles):
    """Per chain: walking one, walking zero, then PRBS, with the markers of
    each chain at its own offset so that crossed chains are told apart."""
    result = []
    heads = []
    for index in range(chain_count):
        head = [0] * (MARGIN + index) + [1] + [0] * MARGIN + [1] * MARGIN + [0] + [1] * MARGIN
        result.append(head + prbs(0xACE1 + 7919 * index, cycles - len(head)))
        heads.append(len(head) + PRBS_BITS)
    return result, heads


# ------------------------------------------------------------------- bench
def write_state_include(path, expanded):
    with path.open("w") as handle:
        for index, (_, paths, *_) in enumerate(expanded):
            references = [".".join(["dut"] + [reference(part) for part in flop]) + ".QN" for flop in paths]
            handle.write(f"wire [0:{len(paths) - 1}] chain_state_{index} = {{\n  ")
            handle.write(",\n  ".join(references))
            handle.write("\n};\n")
        handle.write("\ntask automatic show_state(input int cycle);\n")
        for index in range(len(expanded)):
            handle.write(f"  $display(\"STATE %0d {index} %b\", cycle, chain_state_{index});\n")
        handle.write("endtask\n")


def run(command):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {TIME_LIMIT} s") from None


def simulate(level, simulator, out, sources, chain_count, cycles, stimulus):
    defines = [f"-DSCAN_CHAINS={chain_count}", f"-DSCAN_CYCLES={cycles}", f"-DSCAN_SNAPSHOTS={SNAPSHOTS}"]
    if level == "mlse_top":
        defines.append("-DSCAN_TOP")
    if simulator == "icarus":
        build_command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-I", str(out), *defines,
                         str(BENCH), *map(str, sources)]
        run_command = ["vvp", "-n", str(out / "scan_shift.vvp"), f"+stimulus={stimulus}"]
    else:
        # Two jobs, and every flop starts from a random value
        build_command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                         "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
                         "--Mdir", str(out / "verilator"), "-I" + str(out), *defines, str(BENCH),
                         *map(str, sources)]
        run_command = [str(out / "verilator" / "Vscan_shift_tb"), f"+stimulus={stimulus}",
                       "+verilator+rand+reset+2", "+verilator+seed+7"]
    (out / "commands.txt").write_text(" ".join(build_command) + "\n" + " ".join(run_command) + "\n")

    result = run(build_command)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{simulator} failed to build the bench (exit {result.returncode}), see "
                         f"{out / 'build.log'}:\n" + "\n".join(result.stderr.splitlines()[:10]))
    result = run(run_command)
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        raise CheckError(f"the simulation did not finish (exit {result.returncode}), see {out / 'simulation.log'}")
    return result.stdout


def parse_simulation(text, chain_count, cycles):
    outputs = [None] * cycles
    states = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 3:
            outputs[int(fields[1])] = fields[2]
        elif fields[:1] == ["STATE"] and len(fields) == 4:
            states[(int(fields[1]), int(fields[2]))] = fields[3]
    if None in outputs or any(len(bits) != chain_count for bits in outputs):
        raise CheckError("the simulation log lacks scan_out samples")
    if len(states) != SNAPSHOTS * chain_count:
        raise CheckError("the simulation log lacks chain snapshots")
    # scan_out is printed with its highest bit first
    per_bit = ["".join(bits[chain_count - 1 - index] for bits in outputs) for index in range(chain_count)]
    return per_bit, states


# ------------------------------------------------------------------- check
def judge(index, chain, paths, inversion, stream, head, observed, states, cycles):
    expected_length = len(paths)
    found = {}
    for parity in (0, 1):
        data = "".join(str(bit ^ parity) for bit in stream[:head])
        position = observed.find(data)
        if position >= 0:
            found[parity] = position + 1
    problems = []
    if inversion in found:
        length, measured_inversion = found[inversion], inversion
    elif found:
        measured_inversion, length = next(iter(found.items()))
    else:
        length, measured_inversion = None, None
        problems.append("the pattern never appears at scan_out")

    if length is not None:
        tail = "".join(str(bit ^ measured_inversion) for bit in stream[:cycles - length + 1])
        differing = sum(1 for have, want in zip(observed[length - 1:], tail) if have != want)
        if differing:
            problems.append(f"{differing} bits differ after the head")
        if length != expected_length:
            problems.append("length differs")
        if measured_inversion != inversion:
            problems.append("inversion differs")

    misplaced = set()
    for cycle in range(cycles - SNAPSHOTS, cycles):
        bits = states[(cycle, index)]
        for position in range(len(paths)):
            if bits[position] != str(stream[cycle - position] ^ ((position + 1) & 1)):
                misplaced.add(position)
    if misplaced:
        first = min(misplaced)
        problems.append(f"{len(misplaced)} flops hold values of other positions, first {'.'.join(paths[first])} "
                        f"at position {first}")

    parity_name = {0: "even", 1: "odd", None: "none"}
    line = (f"{chain.scan_in:<12} -> {chain.scan_out:<13} length {str(length):>5} expected {expected_length:>5}  "
            f"inversion {parity_name[measured_inversion]:<4} expected {parity_name[inversion]:<4}  "
            f"{'PASS' if not problems else 'FAIL'}")
    if problems:
        line += ": " + "; ".join(problems)
    return line, not problems


# -------------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--tile-report", type=Path)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--out", type=Path, help="work folder, build/LEVEL/scan_shift by default")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    out = args.out or Path("build") / args.level / "scan_shift"
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        netlist_path = args.netlist or Path(settings["netlist"])
        report_path = args.report or Path(settings["report"])
        chains = read_report(report_path)
        netlist = read_netlist(netlist_path)
        sources = [netlist_path]
        tile_chains, tile_netlist = [], None
        if args.level == "mlse_top":
            tile_netlist_path = args.tile_netlist or Path(settings["tile_netlist"])
            tile_chains = read_report(args.tile_report or Path(settings["tile_report"]))
            tile_netlist = read_netlist(tile_netlist_path)
            sources = [tile_netlist_path, *map(Path, settings["macros"]), netlist_path]
        for source in sources + [BENCH]:
            if not source.exists():
                raise CheckError(f"missing {source}")

        expanded = expand(args.level, chains, netlist, tile_chains, tile_netlist)
        longest = max(len(entry[1]) for entry in expanded)
        cycles = longest + MARGIN * 4 + len(expanded) + 2 + PRBS_BITS + SLACK
        stream_bits, heads = streams(len(expanded), cycles)

        # One line per cycle, scan_in's highest bit first
        by_input = {entry[3]: stream_bits[index] for index, entry in enumerate(expanded)}
        stimulus = out / "stimulus.mem"
        with stimulus.open("w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(by_input[bit][cycle]) for bit in reversed(range(len(expanded)))))
                handle.write("\n")
        write_state_include(out / "scan_shift_state.svh", expanded)
        cell_models.write_models(out / "cells.v", FLOP_DELAY if args.simulator == "icarus" else None)

        text = simulate(args.level, args.simulator, out, [out / "cells.v", *sources], len(expanded), cycles,
                        stimulus)
        observed, states = parse_simulation(text, len(expanded), cycles)
    except (CheckError, cell_models.ModelError) as error:
        print(f"scan shift {args.level}: FAIL: {error}")
        return 1

    lines = []
    passed = 0
    for index, (chain, paths, inversion, _, out_bit) in enumerate(expanded):
        line, good = judge(index, chain, paths, inversion, stream_bits[index], heads[index],
                           observed[out_bit], states, cycles)
        lines.append(line)
        passed += good
    verdict = "PASS" if passed == len(expanded) else "FAIL"
    latches = sum(segment[1:] == ("D", "Q") for chain in chains for segment in chain.segments)
    lines.append(f"scan shift {args.level}: {passed} of {len(expanded)} chains pass, {latches} lock-up latches, "
                 f"{cycles} shift cycles in {args.simulator}, {time.monotonic() - started:.0f} s: {verdict}")
    (out / "scan_shift.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
