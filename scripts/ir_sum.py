# ============================================================================
# ir_sum.py: static IR drop of both levels summed per rail
# ============================================================================
"""Add the tile's and the top's worst static IR drop on each rail and hold the sum to the block limit."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# ------------------------------------------------------------------ targets
BLOCK_LIMIT_PCT = 3.0
RAILS           = ("VDD", "VSS")
LEVELS          = ("mlse_tile", "mlse_top")
DROP            = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")


class Missing(Exception):
    pass


def level_drops(folder):
    """Return {rail: (percent, millivolts, place)} from a level's sign-off report."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    if check.get("status") not in ("pass", "fail"):
        raise Missing(f"{path}: the ir check ended '{check.get('status')}'")

    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Missing(f"{path}: {item['name']} reads '{item.get('text')}'")
        drops[rail] = (float(match[1]), float(match[3]), match[4])
    absent = [rail for rail in RAILS if rail not in drops]
    if absent:
        raise Missing(f"{path}: no drop for {', '.join(absent)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/signoff/mlse_tile", help="the tile's sign-off output folder")
    parser.add_argument("--top", default="build/signoff/mlse_top", help="the top's sign-off output folder")
    args = parser.parse_args()

    shares, drops, faults = {}, {}, []
    for level, folder in zip(LEVELS, (args.tile, args.top)):
        limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
        shares[level] = limits["limits"]["ir_drop_pct"]
        try:
            drops[level] = level_drops(folder)
        except Missing as error:
            faults.append(str(error))

    lines = [f"Static IR drop, tile {args.tile} and top {args.top}"]
    total_share = sum(shares.values())
    lines.append(f"shares: tile {shares['mlse_tile']}%, top {shares['mlse_top']}%, "
                 f"sum {total_share:.2f}% against the block limit of {BLOCK_LIMIT_PCT}%")
    if total_share > BLOCK_LIMIT_PCT + 1e-9:
        faults.append(f"the levels' shares add to {total_share:.2f}%, over {BLOCK_LIMIT_PCT}%")

    if len(drops) == len(LEVELS):
        lines.append(f"{'rail':<5} {'tile_%':>8} {'tile_mV':>8} {'top_%':>8} {'top_mV':>8} {'sum_%':>8} {'sum_mV':>8} {'limit_%':>8}")
        for rail in RAILS:
            tile_pct, tile_mv, tile_place = drops["mlse_tile"][rail]
            top_pct, top_mv, top_place = drops["mlse_top"][rail]
            total = tile_pct + top_pct
            verdict = "" if total <= BLOCK_LIMIT_PCT else "  FAIL"
            lines.append(f"{rail:<5} {tile_pct:8.3f} {tile_mv:8.2f} {top_pct:8.3f} {top_mv:8.2f} "
                         f"{total:8.3f} {tile_mv + top_mv:8.2f} {BLOCK_LIMIT_PCT:8.2f}{verdict}")
            lines.append(f"      worst in the tile at {tile_place}, at the top at {top_place}")
            if verdict:
                faults.append(f"{rail} drops {total:.3f}% over both levels")

    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("IR SUM FAIL" if faults else "IR SUM PASS")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
