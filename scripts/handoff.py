#!/usr/bin/env python3
# ============================================================================
# handoff.py: hand-off views of both levels, with their checks
# ============================================================================
"""Collect and write the hand-off views of mlse_tile and mlse_top in one folder, then check it."""

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

OPENROAD = ["openroad", "-no_init", "-exit"]
TILE_VIEWS = "build/mlse_tile/views"
BITSLICE_LIMIT_UM = 2.0

# The top's M8 carries its power mesh, so it is obstructed like the signal
# layers, and supplies are reached only at the M9 pins.
TOP_OBSTRUCTIONS = [f"M{index}" for index in range(1, 9)]
TOP_POWER_LAYER = "M9"

# ------------------------------------------------------------------- views
# Path in the hand-off folder, level, view, corner, mode and origin. An
# origin is a file to copy, or "run" for a view that this script writes.
VIEWS = [
    ("gds/mlse_tile.gds",            "mlse_tile", "GDS, filled",                 "-",  "-",     "build/mlse_tile/final.gds"),
    ("gds/mlse_top.gds",             "mlse_top",  "GDS, filled, tiles merged",   "-",  "-",     "build/mlse_top/final.gds"),
    ("lef/mlse_tile.lef",            "mlse_tile", "LEF abstract",                "-",  "-",     f"{TILE_VIEWS}/mlse_tile.lef"),
    ("lef/mlse_top.lef",             "mlse_top",  "LEF abstract",                "-",  "-",     "run"),
    ("liberty/mlse_tile_ss.lib",     "mlse_tile", "Liberty",                     "SS", "func",  f"{TILE_VIEWS}/mlse_tile_ss.lib"),
    ("liberty/mlse_tile_tt.lib",     "mlse_tile", "Liberty",                     "TT", "func",  f"{TILE_VIEWS}/mlse_tile_tt.lib"),
    ("liberty/mlse_tile_ff.lib",     "mlse_tile", "Liberty",                     "FF", "func",  f"{TILE_VIEWS}/mlse_tile_ff.lib"),
    ("liberty/mlse_tile_ss.latency", "mlse_tile", "mean clock latency, ns",      "SS", "func",  f"{TILE_VIEWS}/mlse_tile_ss.latency"),
    ("liberty/mlse_tile_tt.latency", "mlse_tile", "mean clock latency, ns",      "TT", "func",  f"{TILE_VIEWS}/mlse_tile_tt.latency"),
    ("liberty/mlse_tile_ff.latency", "mlse_tile", "mean clock latency, ns",      "FF", "func",  f"{TILE_VIEWS}/mlse_tile_ff.latency"),
    ("liberty/mlse_top_ss.lib",      "mlse_top",  "Liberty",                     "SS", "func",  "run"),
    ("liberty/mlse_top_ff.lib",      "mlse_top",  "Liberty",                     "FF", "func",  "run"),
    ("netlist/mlse_tile.v",          "mlse_tile", "netlist",                     "-",  "-",     "build/mlse_tile/final.v"),
    ("netlist/mlse_tile.pg.v",       "mlse_tile", "netlist with supply pins",    "-",  "-",     "run"),
    ("netlist/mlse_top.v",           "mlse_top",  "netlist over mlse_tile",      "-",  "-",     "run"),
    ("spef/mlse_tile_SS.spef",       "mlse_tile", "SPEF",                        "SS", "-",     "build/signoff/mlse_tile/parasitics/SS.spef"),
    ("spef/mlse_tile_TT.spef",       "mlse_tile", "SPEF",                        "TT", "-",     "build/signoff/mlse_tile/parasitics/TT.spef"),
    ("spef/mlse_tile_FF.spef",       "mlse_tile", "SPEF",                        "FF", "-",     "build/signoff/mlse_tile/parasitics/FF.spef"),
    ("spef/mlse_top_SS.spef",        "mlse_top",  "SPEF",                        "SS", "-",     "build/signoff/mlse_top/parasitics/SS.spef"),
    ("spef/mlse_top_TT.spef",        "mlse_top",  "SPEF",                        "TT", "-",     "build/signoff/mlse_top/parasitics/TT.spef"),
    ("spef/mlse_top_FF.spef",        "mlse_top",  "SPEF",                        "FF", "-",     "build/signoff/mlse_top/parasitics/FF.spef"),
    ("sdc/mlse_grade.sdc",           "both",      "SDC, period of the grade",    "-",  "func",  "constraints/mlse_grade.sdc"),
    ("sdc/mlse_tile.sdc",            "mlse_tile", "SDC, sourced by both modes",  "-",  "-",     "constraints/mlse_tile.sdc"),
    ("sdc/mlse_tile.func.sdc",       "mlse_tile", "SDC",                         "-",  "func",  "constraints/mlse_tile.func.sdc"),
    ("sdc/mlse_tile.shift.sdc",      "mlse_tile", "SDC",                         "-",  "shift", "constraints/mlse_tile.shift.sdc"),
    ("sdc/mlse_top.sdc",             "mlse_top",  "SDC, sourced by both modes",  "-",  "-",     "constraints/mlse_top.sdc"),
    ("sdc/mlse_top.func.sdc",        "mlse_top",  "SDC",                         "-",  "func",  "constraints/mlse_top.func.sdc"),
    ("sdc/mlse_top.shift.sdc",       "mlse_top",  "SDC",                         "-",  "shift", "constraints/mlse_top.shift.sdc"),
    ("placement/bitslice.tcl",       "mlse_tile", "bit-slice placement script",  "-",  "-",     "flow/mlse_tile/bitslice.tcl"),
    ("placement/bitslice_sites.tsv", "mlse_tile", "bit-slice planned sites",     "-",  "-",     "build/mlse_tile/bitslice_sites.tsv"),
    ("placement/bitslice.rpt",       "mlse_tile", "bit-slice report, final",     "-",  "-",     "build/mlse_tile/bitslice_final/bitslice.rpt"),
]

# The stage that leaves each built origin, for the manifest.
STAGES = {
    "build/mlse_tile/final.gds":                  ("mlse_tile", "gds"),
    "build/mlse_top/final.gds":                   ("mlse_top", "gds"),
    "build/mlse_tile/final.v":                    ("mlse_tile", "final"),
    f"{TILE_VIEWS}/mlse_tile.lef":                ("mlse_tile", "views_ss"),
    f"{TILE_VIEWS}/mlse_tile_ss.lib":             ("mlse_tile", "views_ss"),
    f"{TILE_VIEWS}/mlse_tile_tt.lib":             ("mlse_tile", "views_tt"),
    f"{TILE_VIEWS}/mlse_tile_ff.lib":             ("mlse_tile", "views_ff"),
    f"{TILE_VIEWS}/mlse_tile_ss.latency":         ("mlse_tile", "views_ss"),
    f"{TILE_VIEWS}/mlse_tile_tt.latency":         ("mlse_tile", "views_tt"),
    f"{TILE_VIEWS}/mlse_tile_ff.latency":         ("mlse_tile", "views_ff"),
    "build/mlse_tile/bitslice_sites.tsv":         ("mlse_tile", "bitslice"),
    "build/mlse_tile/bitslice_final/bitslice.rpt": ("mlse_tile", "bitslice_final"),
}

# Files whose sign-off run must have read exactly the bytes handed off,
# since the SPEF comes from that run.
SIGNED = {
    "mlse_tile": ["build/mlse_tile/final.odb", "build/mlse_tile/final.gds",
                  "constraints/mlse_tile.func.sdc", "constraints/mlse_tile.shift.sdc"],
    "mlse_top":  ["build/mlse_top/final.odb", "build/mlse_top/final.gds", "build/mlse_tile/final.gds",
                  f"{TILE_VIEWS}/mlse_tile.lef", f"{TILE_VIEWS}/mlse_tile_ss.lib",
                  f"{TILE_VIEWS}/mlse_tile_tt.lib", f"{TILE_VIEWS}/mlse_tile_ff.lib",
                  "constraints/mlse_top.func.sdc", "constraints/mlse_top.shift.sdc"],
}

# The mode files source constraints/mlse_grade.sdc, which sign-off therefore
# does not list among its inputs. Its period is held to the clk period that
# each sign-off run timed instead.
PERIOD_TOLERANCE_NS = 0.00005


LAYOUTS = ["build/mlse_tile/final.gds", "build/mlse_tile/final.def", "build/mlse_top/final.gds", "build/mlse_top/final.def"]


class Failed(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ================================================================== sources
def signoff_runs(signoff):
    """Return {level: verdict} when each level's sign-off run read the files handed off."""
    problems = []
    verdicts = {}
    for level, names in SIGNED.items():
        report = Path(signoff) / level / "report.json"
        if not report.is_file():
            problems.append(f"{level}: no sign-off run ({report} is missing)")
            continue
        try:
            run = json.loads(report.read_text())
        except json.JSONDecodeError as error:
            problems.append(f"{report} is not JSON: {error}")
            continue
        verdicts[level] = run.get("verdict", "unknown")
        period = run.get("figures", {}).get("period_clk_ns")
        if not isinstance(period, (int, float)):
            problems.append(f"{level}: the sign-off run gives no period_clk_ns figure")
        elif abs(period - grade_period() / 1000.0) > PERIOD_TOLERANCE_NS:
            problems.append(f"{level}: the sign-off run timed clk at {period} ns, and "
                            f"constraints/mlse_grade.sdc sets {grade_period() / 1000.0:.4f} ns")
        inputs = run.get("inputs", {})
        for name in names:
            if name not in inputs:
                problems.append(f"{level}: the sign-off run did not read {name}")
            elif not Path(name).is_file():
                problems.append(f"{level}: {name} is missing")
            elif digest(name) != inputs[name]:
                problems.append(f"{level}: {name} has changed since the sign-off run in {report.parent}")
        for corner in ("SS", "TT", "FF"):
            spef = Path(signoff) / level / "parasitics" / f"{corner}.spef"
            if not spef.is_file() or spef.stat().st_size == 0:
                problems.append(f"{level}: sign-off extraction {spef} is missing or empty")
    if problems:
        raise Failed("\n".join(problems))
    return verdicts


def origins(signoff):
    """Map the folder's paths to their origins, with the sign-off folder applied."""
    mapped = {}
    for path, level, view, corner, mode, origin in VIEWS:
        if origin.startswith("build/signoff/"):
            origin = str(Path(signoff) / Path(origin).relative_to("build/signoff"))
        mapped[path] = origin
    return mapped


# ================================================================== writers
def openroad(name, script, environment, threads, logs):
    log = logs / f"{name}.log"
    start = time.monotonic()
    with open(log, "w") as sink:
        status = subprocess.run([*OPENROAD, "-threads", str(threads), script],
                                env={**os.environ, **environment}, stdout=sink, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    if status != 0:
        raise Failed(f"{name}: OpenROAD stopped with status {status}, see {log}")
    print(f"handoff: {name} done in {seconds:.0f} s")
    return seconds


def trim_abstract(raw, lef):
    """Keep the obstructions of TOP_OBSTRUCTIONS and check that the supplies are M9 pins."""
    lines = raw.read_text().splitlines()
    kept = []
    in_obstruction = False
    keep_layer = True
    supplies = {}
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supplies[pin] = set()
        elif pin in supplies and words[:1] == ["LAYER"]:
            supplies[pin].add(words[1])

        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            keep_layer = True
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
            keep_layer = layer in TOP_OBSTRUCTIONS or not re.fullmatch(r"M\d+", layer)
        if in_obstruction and not keep_layer:
            continue
        kept.append(line)

    if set(supplies) != {"VDD", "VSS"} or any(layers != {TOP_POWER_LAYER} for layers in supplies.values()):
        raise Failed(f"{raw}: supply pins {supplies}, expected VDD and VSS on {TOP_POWER_LAYER} only")
    note = (f"# Obstructions cover {TOP_OBSTRUCTIONS[0]} to {TOP_OBSTRUCTIONS[-1]}, where M8 holds the power mesh. "
            f"Supplies connect at the {TOP_POWER_LAYER} pins.")
    lef.write_text("\n".join([kept[0], note, *kept[1:]]) + "\n")
    raw.unlink()


def hierarchical_netlist(tile, top, netlist):
    """Write the tile's module ahead of the top's, which instantiates it."""
    tile_text = Path(tile).read_text()
    top_text = Path(top).read_text()
    modules = re.findall(r"^module\s+(\w+)", tile_text + top_text, re.MULTILINE)
    if modules != ["mlse_tile", "mlse_top"]:
        raise Failed(f"{netlist}: expected the modules mlse_tile and mlse_top, found {modules}")
    copies = len(re.findall(r"^\s*mlse_tile\s+\S+\s*\(", top_text, re.MULTILINE))
    if copies != 8:
        raise Failed(f"{top}: {copies} instances of mlse_tile, expected 8")
    netlist.write_text(tile_text.rstrip("\n") + "\n\n" + top_text)


# ================================================================= manifest
def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return commit or "unknown", "clean" if not changes else "modified"


def stage_origin(origin):
    """Name the stage that left a built file, with its key and its OpenROAD thread count."""
    level, stage = STAGES[origin]
    key_file = Path("build") / level / f"{stage}.key"
    key = key_file.read_text().strip()[:12] if key_file.is_file() else "no key"
    log = Path("build") / level / "logs" / f"{stage}.log"
    threads = "-"
    if log.is_file():
        found = re.search(r"Using (\d+) thread", log.read_text(errors="replace"))
        threads = found[1] if found else "-"
    return f"stage {level} {stage} ({key})", threads


def grade_period():
    """The clk period in ps that constraints/mlse_grade.sdc sets."""
    text = Path("constraints/mlse_grade.sdc").read_text()
    found = re.search(r"^set core_period\s+([\d.]+)\s*$", text, re.MULTILINE)
    if not found:
        raise Failed("constraints/mlse_grade.sdc: no 'set core_period' line")
    return float(found[1])


def grade_text():
    """The clk period of constraints/mlse_grade.sdc and its speed grade."""
    period = grade_period()
    return (f"clk {period:.1f} ps ({1e6 / period:.1f} MHz) in constraints/mlse_grade.sdc; "
            "MLSE_CLK_PERIOD=1129.4 times the 885.4 MHz grade on these views")


def write_manifest(out, origin_of, verdicts, threads):
    commit, tree = git_state()
    rows = []
    for path, level, view, corner, mode, origin in VIEWS:
        source = origin_of[path]
        if origin == "run":
            built, count = "scripts/handoff.py", str(threads)
        elif origin in STAGES:
            built, count = stage_origin(origin)
        elif origin.startswith("build/signoff/"):
            built, count = f"sign-off extraction, {Path(source).parent}", "-"
        else:
            built, count = f"commit {commit[:10]}", "-"
        rows.append((path, level, view, corner, mode, str((out / path).stat().st_size), count, built))

    header = ("file", "level", "view", "corner", "mode", "bytes", "threads", "built by")
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header) - 1)]
    verdict_text = ", ".join(f"{level} {verdict}" for level, verdict in verdicts.items())
    lines = [
        "Carnforth-MLSE hand-off views, written by scripts/handoff.py",
        "",
        f"Commit:    {commit} (tracked files {tree})",
        f"Threads:   {threads} for the OpenROAD sessions of scripts/handoff.py",
        f"Sign-off:  {verdict_text} (the runs that extracted the SPEF)",
        f"Grade:     {grade_text()}",
        "Stages:    built files are copied as their flow stages left them, and a stage key names the content of its inputs",
        "SDC:       each mode file reads its level's common file, which sources /opt/signoff/sdc.tcl for at_mean_arrival",
        "",
    ]
    for row in [header, *rows]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])

    # A rebuild of the frozen commit, an ECO's included, is compared with
    # these.
    lines += ["", "SHA-256 of each level's GDS and final DEF as built:", ""]
    for layout in LAYOUTS:
        if not Path(layout).is_file():
            raise Failed(f"{layout} is missing, so the manifest cannot give its checksum")
        lines.append(f"{digest(layout)}  {layout}")
    (out / "manifest.txt").write_text("\n".join(line.rstrip() for line in lines) + "\n")


# ==================================================================== checks
ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s*(FAIL)?$")
MISSING_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+-\s+-\s+missing\s+FAIL$")
SUMMARY = re.compile(r"^(\d+) registers, worst ([\d.]+) um, (\d+) beyond ([\d.]+) um or missing$")


def check_bitslice(report):
    """Every register of the final bit-slice report within BITSLICE_LIMIT_UM of its planned site."""
    problems = []
    registers = 0
    summary = None
    verdict = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip() or line.startswith(("Bit-slice registers of ", "Planned sites: ", "Limit: ", "register ")):
            continue
        if line in ("BITSLICE PASS", "BITSLICE FAIL"):
            verdict = line
            continue
        if match := SUMMARY.match(line):
            summary = int(match[1])
            continue
        if match := MISSING_ROW.match(line):
            registers += 1
            problems.append(f"{report}:{number}: {match[1]} is not in the layout")
            continue
        match = ROW.match(line)
        if not match:
            problems.append(f"{report}:{number}: unread line '{line}'")
            continue
        registers += 1
        name = match[1]
        planned_x, planned_y, placed_x, placed_y, distance = map(float, match.group(2, 3, 4, 5, 6))
        if abs(math.hypot(placed_x - planned_x, placed_y - planned_y) - distance) > 0.002:
            problems.append(f"{report}:{number}: {name} gives {distance:.3f} um, which its sites contradict")
        if distance > BITSLICE_LIMIT_UM:
            problems.append(f"{report}:{number}: {name} is {distance:.3f} um from its planned site "
                            f"(limit {BITSLICE_LIMIT_UM} um)")
    if registers == 0:
        problems.append(f"{report}: no register rows")
    if summary != registers:
        problems.append(f"{report}: summary gives {summary} registers, rows give {registers}")
    if verdict != "BITSLICE PASS":
        problems.append(f"{report}: verdict is {verdict or 'missing'}")
    return problems


def check_clock_tree_paths(library):
    """The clk pin of a tile model carries both clock tree paths, which the top's tree balances to."""
    text = library.read_text()
    start = text.find('pin("clk")')
    if start < 0:
        return [f"{library}: no clk pin"]
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[start:end]
    return [f"{library}: clk has no {kind}" for kind in ("min_clock_tree_path", "max_clock_tree_path")
            if not re.search(rf"timing_type\s*:\s*{kind}\s*;", group)]


def check(out):
    problems = []
    for path, *_ in VIEWS:
        file = out / path
        if not file.is_file():
            problems.append(f"{file} is missing")
        elif file.stat().st_size == 0:
            problems.append(f"{file} is empty")
    manifest = out / "manifest.txt"
    if not manifest.is_file():
        problems.append(f"{manifest} is missing")
    else:
        listed = {line.split()[0] for line in manifest.read_text().splitlines() if line.strip()}
        problems += [f"{manifest} does not name {path}" for path, *_ in VIEWS if path not in listed]

    report = out / "placement/bitslice.rpt"
    if report.is_file() and report.stat().st_size:
        problems += check_bitslice(report)
    for corner in ("ss", "tt", "ff"):
        library = out / f"liberty/mlse_tile_{corner}.lib"
        if library.is_file() and library.stat().st_size:
            problems += check_clock_tree_paths(library)
    return problems


# ====================================================================== main
def build(out, signoff, threads):
    out_root = out.resolve()
    build_root = Path("build").resolve()
    if build_root not in out_root.parents or not out.name.startswith("handoff"):
        raise Failed(f"{out}: the hand-off folder must be build/handoff* (it is emptied first)")

    start = time.monotonic()
    verdicts = signoff_runs(signoff)
    odb_digests = {level: digest(f"build/{level}/final.odb") for level in SIGNED}
    origin_of = origins(signoff)
    for path, origin in origin_of.items():
        if origin != "run" and not Path(origin).is_file():
            raise Failed(f"{origin} is missing")
    print(f"handoff: sign-off runs match the databases ({time.monotonic() - start:.0f} s)")

    shutil.rmtree(out, ignore_errors=True)
    logs = out / "logs"
    for folder in ("gds", "lef", "liberty", "netlist", "spef", "sdc", "placement", "logs"):
        (out / folder).mkdir(parents=True)

    # ------------------------------------------------------------ copies
    copy_start = time.monotonic()
    for path, origin in origin_of.items():
        if origin != "run":
            shutil.copyfile(origin, out / path)
    print(f"handoff: views copied in {time.monotonic() - copy_start:.0f} s")

    # ---------------------------------------------------- written views
    handoff = {"HANDOFF_DIR": str(out), "TILE_VIEWS": TILE_VIEWS}
    openroad("tile_netlist", "flow/common/handoff_netlist.tcl",
             {"BUILD_DIR": "build/mlse_tile", "FLOW_CORNERS": "slow", "HANDOFF_NETLIST": str(out / "netlist/mlse_tile.pg.v")}, threads, logs)
    for corner, flow_corner in (("SS", "slow"), ("FF", "fast")):
        openroad(f"top_{corner.lower()}", "flow/common/handoff_top.tcl",
                 {**handoff, "BUILD_DIR": "build/mlse_top", "FLOW_CORNERS": flow_corner,
                  "HANDOFF_SPEF": str(Path(signoff) / "mlse_top/parasitics" / f"{corner}.spef")}, threads, logs)
    trim_abstract(out / "lef/mlse_top.abstract.lef", out / "lef/mlse_top.lef")
    hierarchical_netlist("build/mlse_tile/final.v", "build/mlse_top/final.v", out / "netlist/mlse_top.v")

    # The flow may rewrite a database while this runs.
    for level, before in odb_digests.items():
        if digest(f"build/{level}/final.odb") != before:
            raise Failed(f"build/{level}/final.odb changed while the hand-off was written")

    write_manifest(out, origin_of, verdicts, threads)
    print(f"handoff: {out} written in {time.monotonic() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/handoff"), help="hand-off folder (build/handoff)")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs (build/signoff)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--check-only", action="store_true", help="check an existing hand-off folder")
    args = parser.parse_args()

    try:
        if not args.check_only:
            build(args.out, args.signoff, args.threads)
    except Failed as error:
        print(f"handoff: {error}")
        print("HANDOFF FAIL")
        return 1

    problems = check(args.out)
    for problem in problems:
        print(f"handoff: {problem}")
    print("HANDOFF FAIL" if problems else f"HANDOFF PASS: {len(VIEWS)} views in {args.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
