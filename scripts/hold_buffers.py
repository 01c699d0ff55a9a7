#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py: hold buffers of a database by endpoint class
# ============================================================================
"""Count the hold buffers (instances named hold*) of a database by the
endpoints that they delay. Run under OpenROAD:

    openroad -no_init -exit -python scripts/hold_buffers.py DATABASE
"""

import collections
import sys

from openroad import Design, Tech

REGISTER_FILES = {"fakeregfile_64x64", "fakeregfile_128x64"}
TILE = "mlse_tile"
DEPTH = 12


def endpoints(inst):
    """Endpoint classes in the fan-out cone of an instance, through logic."""
    found = set()
    frontier = [inst]
    seen = {inst.getName()}
    for _ in range(DEPTH):
        following = []
        for driver in frontier:
            for iterm in driver.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                net = iterm.getNet()
                if net.getBTerms():
                    found.add("output port")
                for load in net.getITerms():
                    if not load.isInputSignal():
                        continue
                    cell = load.getInst()
                    master = cell.getMaster()
                    if master.getName() in REGISTER_FILES:
                        found.add("register-file input")
                    elif master.getName() == TILE:
                        found.add("tile input")
                    elif master.isSequential():
                        found.add("shift path (SI)" if load.getMTerm().getName() == "SI" else "top flop")
                    elif cell.getName() not in seen:
                        seen.add(cell.getName())
                        following.append(cell)
        frontier = following
    return found


def source(inst):
    """Where the chain of hold buffers that holds an instance starts,
    through the port buffers and other plain buffers that split it."""
    for _ in range(64):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if not inputs:
            return "?"
        net = inputs[0].getNet()
        driver = net.getFirstOutput()
        if driver is None:
            return "input port" if net.getBTerms() else "?"
        inst = driver.getInst()
        if not inst.getName().startswith("hold") and not inst.getMaster().getName().startswith("BUF"):
            master = inst.getMaster().getName()
            if master == TILE:
                return "tile output"
            if master in REGISTER_FILES:
                return "register-file output"
            return "top logic"
    return "?"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_buffers.py DATABASE")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    counts = collections.Counter()
    for inst in block.getInsts():
        if not inst.getName().startswith("hold"):
            continue
        reached = endpoints(inst)
        for kind in ("register-file input", "tile input", "top flop", "output port", "shift path (SI)"):
            if kind in reached:
                break
        else:
            kind = "none reached"
        counts[(kind, source(inst))] += 1
    print(f"hold buffers of {sys.argv[1]}, by the first endpoint class that each reaches")
    print(f"{'endpoint class':22s} {'chain starts at':22s} {'buffers':>8s}")
    for (kind, start), count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{kind:22s} {start:22s} {count:8d}")
    print(f"{'all':45s} {sum(counts.values()):8d}")


main()
