#!/usr/bin/env python3
# ============================================================================
# synth_summary.py: cell, flop and area counts of a Yosys report
# ============================================================================
"""Count the cells of a synthesized level from its Yosys stat report."""

import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)")


def main():
    counts = {}
    for line in Path(sys.argv[1]).read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\w+_ASAP7_75t_\w+)$", line)
        if match:
            count, area, cell = int(match[1]), float(match[2]), match[3]
            previous = counts.get(cell, (0, 0.0))
            counts[cell] = (previous[0] + count, previous[1] + area)
    if not counts:
        sys.exit(f"synth_summary: no cells found in {sys.argv[1]}")

    def total(select):
        return sum(count for cell, (count, _) in counts.items() if select(cell))

    cells = total(lambda cell: True)
    logic = total(lambda cell: not BUFFER.match(cell) and not TIE.match(cell))
    flops = total(lambda cell: FLOP.match(cell))
    gates = total(lambda cell: cell.startswith("ICG"))
    slvt = total(lambda cell: cell.endswith("_SL"))
    area = sum(area for _, area in counts.values())
    print(f"cells          {cells}")
    print(f"logic cells    {logic}  (without buffers and ties)")
    print(f"flops          {flops}")
    print(f"clock gates    {gates}")
    print(f"cell area      {area:.1f} um2")
    print(f"SLVT share     {slvt / cells:.1%}")


if __name__ == "__main__":
    main()
