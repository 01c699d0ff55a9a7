#!/usr/bin/env python3
# ============================================================================
# cell_classes.py: cells, area and power of a level by class
# ============================================================================
"""Count the standard cells of a database and their area by class, and, with
--power, sum sign-off's per-instance power table by the same classes. Run
under OpenROAD:

    openroad -no_init -exit -python scripts/cell_classes.py DATABASE \\
        [--power build/signoff/mlse_top/power/instances.tsv]

Classes follow the names that the flow gives: hold* (hold repair),
clkdelay* (the top's delay buffers), scan_lockup* (lock-up latches). Taps,
fill, decap and tie cells are left out of the standard cells; register files
and tiles are classes of their own. Any unread line or missing column stops
the script with exit status 1.
"""

import argparse
import collections
import csv
import sys

from openroad import Design, Tech

LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")
REGISTER_FILES = ("fakeregfile_",)
TILE = "mlse_tile"
CLASSES = ("hold buffers", "delay buffers", "lock-up latches", "other logic",
           "register files", "tiles")


def cell_class(name, master):
    """The class of one instance by its name and master."""
    if master.startswith(REGISTER_FILES):
        return "register files"
    if master == TILE:
        return "tiles"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("clkdelay"):
        return "delay buffers"
    if name.startswith("scan_lockup"):
        return "lock-up latches"
    return "other logic"


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def database_classes(path):
    """Counts and area (um2) by class; standard cells only for area."""
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        fail(f"{path}: no block")
    dbu = block.getDbUnitsPerMicron()
    counts = collections.Counter()
    area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(LEFT_OUT) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        kind = cell_class(inst.getName(), name)
        counts[kind] += 1
        if kind not in ("register files", "tiles"):
            area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
    if not counts:
        fail(f"{path}: no instance")
    return counts, area


def power_classes(path):
    """Total power (mW) by class from sign-off's power/instances.tsv."""
    power = collections.Counter()
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        rows = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if rows.fieldnames is None or not needed <= set(rows.fieldnames):
            fail(f"{path}: columns {sorted(needed)} expected, read {rows.fieldnames}")
        lines = 0
        for row in rows:
            lines += 1
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{path}: line {lines + 1}: unread power {row['total_w']!r}")
            power[cell_class(row["instance"], row["cell"])] += watts * 1e3
    if lines == 0:
        fail(f"{path}: no instance")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    args = parser.parse_args()

    counts, area = database_classes(args.database)
    power = power_classes(args.power) if args.power else None

    print(f"cell classes of {args.database}")
    header = f"{'class':<16} {'cells':>7} {'area um2':>10}"
    if power is not None:
        header += f" {'power mW':>10}"
    print(header)
    for kind in CLASSES:
        line = f"{kind:<16} {counts[kind]:>7} "
        line += f"{area[kind]:>10.1f}" if kind not in ("register files", "tiles") else f"{'':>10}"
        if power is not None:
            line += f" {power[kind]:>10.3f}"
        print(line)
    standard = [k for k in CLASSES if k not in ("register files", "tiles")]
    line = f"{'standard cells':<16} {sum(counts[k] for k in standard):>7} {sum(area[k] for k in standard):>10.1f}"
    if power is not None:
        line += f" {sum(power[k] for k in standard):>10.3f}"
    print(line)
    if power is not None:
        print(f"{'power table':<16} {'':>7} {'':>10} {sum(power.values()):>10.3f}")


if __name__ == "__main__":
    main()
