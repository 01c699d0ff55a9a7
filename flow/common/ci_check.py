#!/usr/bin/env python3
# ============================================================================
# ci_check.py: constraints, supplies and macros of a placed level
# ============================================================================
"""Fail on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply."""

import argparse
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# OpenSTA stops the clock behind a clock gate whose SE is held at 1, so in
# shift its registers look unclocked. Such findings fail only when every
# mode shows them.
EVERY_MODE = {"unconstrained", "unclocked"}


def facts_of(level, stage, mode, threads, log):
    environment = dict(os.environ, LEVEL=level, CI_STAGE=stage, MODE=mode)
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), "flow/common/ci_checks.tcl"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    found = defaultdict(set)
    for line in result.stdout.splitlines():
        if line.startswith("ci-fact "):
            kind, _, text = line[len("ci-fact "):].partition(" ")
            found[kind].add(text)
    if result.returncode != 0 or mode not in found["done"]:
        found["run"].add(f"the {mode} session failed (exit {result.returncode}), see {log}")
    found.pop("done", None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("stage", help="database under build/LEVEL, without .odb")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    build = Path("build") / args.level
    (build / "logs").mkdir(parents=True, exist_ok=True)
    by_mode = {mode: facts_of(args.level, args.stage, mode, args.threads, build / "logs" / f"ci_{mode}.log")
               for mode in args.modes + ["layout"]}

    failures = []
    for kind in sorted({kind for found in by_mode.values() for kind in found}):
        if kind in EVERY_MODE:
            common = set.intersection(*(by_mode[mode].get(kind, set()) for mode in args.modes))
            failures += [f"{kind} in every mode: {name}" for name in sorted(common)]
            for mode in args.modes:
                if elsewhere := by_mode[mode].get(kind, set()) - common:
                    print(f"note: {len(elsewhere)} {kind} in {mode}, timed in another mode")
        else:
            failures += [f"{kind} ({mode}): {text}" for mode, found in by_mode.items() for text in sorted(found.get(kind, ()))]

    report = build / "ci_checks.rpt"
    lines = failures or ["no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply"]
    verdict = "CI CHECKS FAIL" if failures else "CI CHECKS PASS"
    report.write_text("\n".join(lines + [verdict]) + "\n")
    for line in lines[:40]:
        print(line)
    if len(lines) > 40:
        print(f"... {len(lines) - 40} more in {report}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
