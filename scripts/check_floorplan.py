# ============================================================================
# check_floorplan.py: placed or routed level against floorplan targets
# ============================================================================
"""Hold a placed or routed level and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

import odb

# ------------------------------------------------------------------ targets
TARGETS = {
    "mlse_tile": {
        "start_utilization": (0.61, 0.63),
        "square": True,
        "pin_sides": [("*", "north")],
        "pin_layers": {"M4", "M5", "M6"},
        "engine_buses": {"smp_data": 56, "srv_data": 16, "srv_best": 2},
        "plain_flops": [],
        "scan_chains": 4,
        "spares": {"groups": 12, "bound_um": 47.0},
    },
    "mlse_top": {
        "aspect": (1.4, 1.6),
        "pin_sides": [("smp_*", "west"), ("dec_*", "east"), ("VDD", None), ("VSS", None), ("*", "south")],
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "tiles": {f"u_tile{index}": ("R0" if index < 4 else "MX") for index in range(8)},
        "channel_um": 10.0,
        "upright": {"R0", "MX", "MY", "R180"},
        "plain_flops": ["u_reset_sync.*", "u_fabric.u_hresetn_sync.*", "scan_lockup_*"],
        "scan_chains": 17,
        "spares": {"groups": 25, "bound_um": 47.0},
    },
}
SLVT_SHARE = 0.32
PLAIN_FLOP = re.compile(r"^(ASYNC_DFF|DFF|DHL|DLL|SDFL)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
LOCKUP_LATCH = re.compile(r"^DLLx\d")
SPARE = re.compile(r"^spare_(\w+?)_(flop|inv|nand|nor|xor|aoi|oai|select|tie)(?:_\d+)?$")
SPARE_MIX = {"flop": ("SDFHx1_ASAP7_75t_L", 1), "inv": ("INVx1_ASAP7_75t_L", 2), "nand": ("NAND2x1_ASAP7_75t_L", 2),
             "nor": ("NOR2x1_ASAP7_75t_L", 2), "xor": ("XOR2x1_ASAP7_75t_L", 1), "aoi": ("AOI21x1_ASAP7_75t_L", 1),
             "oai": ("OAI21x1_ASAP7_75t_L", 1), "select": ("AO22x1_ASAP7_75t_L", 1), "tie": ("TIELOx1_ASAP7_75t_L", 1)}


class Findings:
    def __init__(self):
        self.lines, self.failed = [], 0

    def judge(self, ok, item, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        self.failed += not ok


def open_block(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def plain_name(inst):
    return inst.getName().replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_utilization(block, outside_macros=False):
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() == "CORE")
    core = block.getCoreArea()
    room = core.dx() * core.dy()
    if outside_macros:
        room -= sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in block.getInsts() if inst.getMaster().isBlock())
    return area / room


def edge_of(box, die):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


# -------------------------------------------------------------------- outline
def check_outline(block, target, findings, floorplan):
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    if target.get("square"):
        findings.judge(die.dx() == die.dy() and core.dx() == core.dy(), "square",
                       f"die {width:.2f} x {height:.2f} um, core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um")
    if "aspect" in target:
        low, high = target["aspect"]
        findings.judge(low <= width / height <= high, "aspect", f"die {width:.1f} x {height:.1f} um, {width / height:.2f} (from {low} to {high})")
    if "start_utilization" in target:
        low, high = target["start_utilization"]
        if floorplan is None:
            findings.judge(False, "start utilization", "no floorplan database given")
        else:
            start = cell_utilization(floorplan)
            findings.judge(low <= start <= high, "start utilization", f"{start:.3%} of the core after scan insertion and spares (from {low:.0%} to {high:.0%})")
    detail = f"{cell_utilization(block):.1%} of the core at this stage"
    if any(inst.getMaster().isBlock() for inst in block.getInsts()):
        detail += f", {cell_utilization(block, outside_macros=True):.1%} of the core outside macros and tiles"
    findings.judge(True, "utilization", detail)


# ----------------------------------------------------------------------- pins
def check_pins(block, target, limits, findings):
    die = block.getDieArea()
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    misplaced, wrong_layer, supply_wrong = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {supply_layer}:
                supply_wrong.append(f"{name} on {sorted(layers) or 'no layer'}")
            continue
        side = next(side for pattern, side in target["pin_sides"] if fnmatch(name, pattern))
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        for box in boxes:
            if edge_of(box, die) != side:
                misplaced.append(f"{name} on the {edge_of(box, die)} edge")
            if box.getTechLayer().getName() not in target["pin_layers"]:
                wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
    sides = ", ".join(f"{pattern} {side}" for pattern, side in target["pin_sides"] if side)
    findings.judge(not misplaced, "pin sides", f"{sides}; " + (", ".join(misplaced[:8]) or "all in place"))
    findings.judge(not wrong_layer, "pin layers", f"{', '.join(sorted(target['pin_layers']))}; " + (", ".join(wrong_layer[:8]) or "all on them"))
    findings.judge(not supply_wrong, "supply pins", f"on {supply_layer}; " + (", ".join(supply_wrong) or "all on it"))

    buses = target.get("engine_buses", {})
    if buses:
        engines = len([term for term in block.getBTerms() if term.getName().startswith("smp_data[")]) // buses["smp_data"]
        width = die.dx() / engines
        astray = []
        for bterm in block.getBTerms():
            match = re.match(r"(\w+)\[(\d+)\]$", bterm.getName())
            if match and match[1] in buses:
                engine = int(match[2]) // buses[match[1]]
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        centre = (box.xMin() + box.xMax()) / 2
                        if not engine * width <= centre - die.xMin() <= (engine + 1) * width:
                            astray.append(bterm.getName())
        findings.judge(not astray, "engine pins", f"above their own engine's part of the edge ({engines} engine{'s' if engines > 1 else ''}); " + (", ".join(astray[:8]) or "all are"))

    level = block.getMaxRoutingLayer()
    tech_layer = block.getDataBase().getTech().findRoutingLayer(level) if level > 0 else None
    found = tech_layer.getName() if tech_layer else "unset"
    findings.judge(found == top_layer, "routing layers", f"top signal layer {found} (target {top_layer})")


# --------------------------------------------------------------------- macros
def check_macros(block, target, findings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    tiles = target.get("tiles", {})
    wrong = [f"{plain_name(inst)} {inst.getOrient()}" for inst in macros
             if plain_name(inst) in tiles and inst.getOrient() != tiles[plain_name(inst)]]
    missing = sorted(set(tiles) - {plain_name(inst) for inst in macros})
    if tiles:
        findings.judge(not wrong and not missing, "tile orientation",
                       "u_tile0-3 R0, u_tile4-7 MX; " + (", ".join(wrong + [f"{name} missing" for name in missing]) or "all so"))
        placed = sorted((inst for inst in macros if plain_name(inst) in tiles), key=lambda inst: (inst.getOrient(), inst.getBBox().xMin()))
        gaps = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(placed, placed[1:])
                if left.getOrient() == right.getOrient()]
        findings.judge(bool(gaps) and max(gaps) <= target["channel_um"] + 0.001, "tile channels",
                       f"widest {max(gaps, default=0):.3f} um (at most {target['channel_um']} um)")
    others = [inst for inst in macros if plain_name(inst) not in tiles]
    if "upright" in target:
        turned = [f"{plain_name(inst)} {inst.getOrient()}" for inst in others if inst.getOrient() not in target["upright"]]
        findings.judge(bool(others) and not turned, "macro orientation",
                       f"{len(others)} macros upright; " + (", ".join(turned[:8]) or "none turned"))
    elif macros:
        findings.judge(False, "macros", f"{len(macros)} macros where none are planned")


# ----------------------------------------------------------------------- scan
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_chain(block, scan_out, scan_in):
    """Walk back from scan_out to scan_in; return the scan flops and the inversions, or a fault."""
    bterm = block.findBTerm(scan_out)
    net = bterm.getNet() if bterm else None
    flops, inversions, seen = [], 0, set()
    while net is not None:
        if any(term.getName() == scan_in for term in net.getBTerms()):
            return flops, inversions, None
        driver = driver_of(net)
        if driver is None:
            return flops, inversions, f"net {net.getName()} has no driver"
        inst, pin = driver.getInst(), driver.getMTerm().getName()
        if (inst.getName(), pin) in seen:
            return flops, inversions, f"loop at {plain_name(inst)}/{pin}"
        seen.add((inst.getName(), pin))
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(inst)
            inversions += 1
            sink = inst.findITerm("SI")
        elif inst.getMaster().isBlock() and pin.startswith("scan_out"):
            sink = inst.findITerm(pin.replace("scan_out", "scan_in"))
        elif LOCKUP_LATCH.match(master) and pin == "Q":
            sink = inst.findITerm("D")
        elif PASS_THROUGH.match(master):
            inversions += master.startswith("INV")
            sink = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())
        else:
            return flops, inversions, f"{plain_name(inst)}/{pin} ({master}) drives the chain"
        net = sink.getNet()
        if net is None:
            return flops, inversions, f"{plain_name(inst)}/{sink.getMTerm().getName()} is on no net"
    return flops, inversions, f"{scan_out} is on no net"


def check_scan(block, target, findings):
    chains = target["scan_chains"]
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if SCAN_FLOP.match(inst.getMaster().getName()) and not SPARE.match(plain_name(inst))}
    covered, faults, lengths = [], [], []
    for index in range(chains):
        flops, inversions, fault = trace_chain(block, f"scan_out[{index}]", f"scan_in[{index}]")
        lengths.append(f"{len(flops)}{'' if inversions % 2 == 0 else ' (inverting)'}")
        covered += [inst.getName() for inst in flops]
        if fault:
            faults.append(f"chain {index}: {fault}")
    twice = len(covered) - len(set(covered))
    left = len(scan_flops - set(covered))
    findings.judge(not faults and not twice and not left, "scan chains",
                   f"{chains} chains of {', '.join(lengths)} flops; {left} scan flops on no chain, {twice} on two; "
                   + ("; ".join(faults[:4]) or "each runs scan_in to scan_out"))

    plain = [plain_name(inst) for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    stray = [name for name in plain if not any(fnmatch(name, pattern) for pattern in target["plain_flops"])]
    allowed = ", ".join(target["plain_flops"]) or "none"
    findings.judge(not stray, "non-scan flops", f"{len(plain)} allowed ({allowed}); " + (", ".join(stray[:8]) or "no others"))


# --------------------------------------------------------------------- spares
def spare_cells(block):
    spares = {}
    for inst in block.getInsts():
        match = SPARE.match(plain_name(inst))
        if match:
            spares[plain_name(inst)] = (inst, match.group(1), match.group(2))
    return spares


# The distance from each row site, taken every micron along a row, to the
# centre of the nearest spare of a kind, in Manhattan measure.
def farthest_site(block, points):
    farthest, where = 0.0, None
    for row in block.getRows():
        box = row.getBBox()
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        low, high = microns(block, box.xMin()), microns(block, box.xMax())
        count = max(1, int(high - low))
        near = sorted(points, key=lambda point: abs(point[1] - y))
        for step in range(count + 1):
            x = low + (high - low) * step / count
            best = min(abs(x - px) + abs(y - py) for px, py in near)
            if best > farthest:
                farthest, where = best, (x, y)
    return farthest, where


def check_spares(block, target, findings, table, report):
    wanted = target["spares"]
    spares = spare_cells(block)
    groups = sorted({group for _inst, group, _kind in spares.values()})
    by_kind = {kind: [] for kind in SPARE_MIX}
    for inst, _group, kind in spares.values():
        by_kind[kind].append(inst)
    counts = ", ".join(f"{len(by_kind[kind])} {kind}" for kind in SPARE_MIX)
    short = [kind for kind, (_master, each) in SPARE_MIX.items() if len(by_kind[kind]) != each * wanted["groups"]]
    findings.judge(len(groups) == wanted["groups"] and not short, "spare count",
                   f"{len(groups)} groups of {wanted['groups']}: {counts}" + (f"; wrong count of {', '.join(short)}" if short else ""))

    # Kind, fixed site, ties and open outputs; the flops are held once the
    # tree is built.
    tree_built = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    faults = []
    if table is not None:
        rows = [line.split("\t") for line in Path(table).read_text().splitlines()[1:]]
        for fields in rows:
            entry = spares.get(fields[0])
            if entry is None:
                faults.append(f"{fields[0]} of {table} is gone")
                continue
            x, y = entry[0].getLocation()
            if abs(microns(block, x) - float(fields[3])) > 0.0005 or abs(microns(block, y) - float(fields[4])) > 0.0005:
                faults.append(f"{fields[0]} moved from {fields[3]}, {fields[4]}")
        if len(rows) != len(spares):
            faults.append(f"{len(spares)} spare cells against {len(rows)} in {table}")
    for name, (inst, group, kind) in sorted(spares.items()):
        master = inst.getMaster().getName()
        if master != SPARE_MIX[kind][0]:
            faults.append(f"{name} is {master}")
        if not inst.isFixed():
            faults.append(f"{name} is {inst.getPlacementStatus()}")
        if not inst.isDoNotTouch() and (kind != "flop" or tree_built):
            faults.append(f"{name} is not held")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin, net = iterm.getMTerm().getName(), iterm.getNet()
            if iterm.isOutputSignal():
                loads = [other for other in (net.getITerms() if net else []) if other != iterm]
                if kind == "tie" and not loads:
                    faults.append(f"{name}/{pin} ties nothing")
                if kind != "tie" and (loads or (net and net.getBTerms())):
                    faults.append(f"{name}/{pin} drives {net.getName()}")
            elif kind == "flop" and pin == "CLK":
                driver = driver_of(net) if net else None
                if net is None or (driver is None and not net.getBTerms()):
                    faults.append(f"{name}/CLK is not clocked")
            else:
                driver = driver_of(net) if net else None
                tie = driver.getInst() if driver else None
                if tie is None or not (tie.getMaster().getType() == "CORE_TIELOW" and SPARE.match(plain_name(tie))):
                    faults.append(f"{name}/{pin} is not on a spare tie cell")
    state = "fixed, tied and unloaded" + (", flops held" if tree_built else "")
    findings.judge(bool(spares) and not faults, "spare cells",
                   f"{len(spares)} cells, " + (f"{len(faults)} faults: " + "; ".join(faults[:6]) if faults else state))

    # Largest distance from a row site to each kind
    lines = ["instance\tcell\tx_um\ty_um"]
    for name, (inst, _group, _kind) in sorted(spares.items()):
        x, y = inst.getLocation()
        lines.append(f"{name}\t{inst.getMaster().getName()}\t{microns(block, x):.3f}\t{microns(block, y):.3f}")
    lines.append("")
    lines.append("kind\tcells\tfarthest_site_um\tat_x_um\tat_y_um")
    worst = []
    for kind in SPARE_MIX:
        if kind == "tie":
            continue
        points = []
        for inst in by_kind[kind]:
            box = inst.getBBox()
            points.append((microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)))
        if not points:
            worst.append((float("inf"), kind))
            lines.append(f"{kind}\t0\t-\t-\t-")
            continue
        farthest, (x, y) = farthest_site(block, points)
        worst.append((farthest, kind))
        lines.append(f"{kind}\t{len(points)}\t{farthest:.1f}\t{x:.1f}\t{y:.1f}")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    farthest, kind = max(worst)
    findings.judge(farthest <= wanted["bound_um"], "spare reach",
                   f"every row site within {farthest:.1f} um of a spare of each kind, {kind} the farthest "
                   f"(at most {wanted['bound_um']:.0f} um); table in {report}")


# Fill, decap (CORE_SPACER) and tap cells (CORE_WELLTAP) carry no logic and
# stay out of the count, as do macros and tiles.
def check_vt(block, findings):
    masters = [inst.getMaster() for inst in block.getInsts()]
    cells = [master.getName() for master in masters if master.getType() == "CORE"]
    physical = sum(master.getType() in ("CORE_SPACER", "CORE_WELLTAP") for master in masters)
    share = sum(name.endswith("_SL") for name in cells) / max(len(cells), 1)
    findings.judge(bool(cells) and share <= SLVT_SHARE, "SLVT share",
                   f"{share:.1%} of {len(cells)} cells (at most {SLVT_SHARE:.0%}); {physical} fill, decap and tap cells left out")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Run from the project's root under OpenROAD's Python: openroad -no_init -exit -python "
               "scripts/check_floorplan.py LEVEL DATABASE [--floorplan DATABASE]")
    parser.add_argument("level", choices=TARGETS)
    parser.add_argument("database")
    parser.add_argument("--floorplan", help="the level's database after floorplan, for the starting utilization")
    parser.add_argument("--report", help="default: build/LEVEL/check_floorplan.rpt")
    parser.add_argument("--spares", help="the spares stage's table (spares.tsv), whose sites the spares must keep")
    parser.add_argument("--spares-report", help="default: spares.rpt beside the report")
    args = parser.parse_args()

    target = TARGETS[args.level]
    limits = tomllib.loads(Path(f"signoff/{args.level}.limits.toml").read_text())
    _db, block = open_block(args.database)
    floorplan = open_block(args.floorplan)[1] if args.floorplan else None

    findings = Findings()
    check_outline(block, target, findings, floorplan)
    check_pins(block, target, limits, findings)
    check_macros(block, target, findings)
    check_scan(block, target, findings)
    report = Path(args.report or f"build/{args.level}/check_floorplan.rpt")
    check_spares(block, target, findings, args.spares, Path(args.spares_report or report.with_name(f"spares_{args.level}.rpt")))
    check_vt(block, findings)

    verdict = "FLOORPLAN CHECK FAIL" if findings.failed else "FLOORPLAN CHECK PASS"
    text = "\n".join([f"{args.level}: {args.database}", *findings.lines, verdict]) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
