# Carnforth-MLSE

Carnforth-MLSE is the joint two-lane PAM4 maximum-likelihood sequence detector
of an 800G eight-wavelength receive DSP, built in ASAP7 at 885.4 MHz. Eight
tiles of one detector engine each sit in two rows around a spine of 20 SRAM
macros that holds the corner-turn, the survivor memories, eight traceback
units, the reorder buffer and the AHB-Lite registers. The block takes 12 joint
samples in at most every second cycle and returns 12 Gray-coded symbol pairs
for each of them, 6 decisions per cycle at full rate.

![Placed top level](runs/top_placed.png)

The placed top level: tiles `u_tile0` to `u_tile3` in the south row, `u_tile4`
to `u_tile7` mirrored in the north row, and the macro spine between them.

## Targets and results

The placement figures come from commit `15bafae`, rebuilt from a clean
checkout, and the later figures from the runs named (runs/05 and runs/06 on
the same RTL). Timing is at SS (0.63 V, 100 C) with 5% OCV, scan flops and
clock gates. The tile is routed and checked; the top has reached global
route.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 1129.4 ps | tile routed +21.9 ps; top at global route +132.9 ps | runs/05, runs/06 |
| Hold | 0 ps or more | tile routed +9.9 ps at SS, +0.8 ps at FF; top +9.4 ps | runs/05, runs/06 |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine | bench workload |
| Block throughput | | 6 decisions per cycle, 12 per accepted cycle | bench workload |
| Tile size | plan 24,000 cells | 28,856 logic cells, one engine | runs/01 |
| Top's own size | plan 14,000 cells | 10,213 logic cells | runs/03 |
| Tile start utilization | 62% | 61.9% in a 79.11 um square core | runs/02 |
| Top outline | about 3:2 | 365.09 x 237.87 um, 1.53 | runs/03 |
| Channels between tiles | at most 10 um | 9.88 um | runs/03 |
| SLVT share | at most 32% per level | tile 6.1%, top 4.0% | runs/02, runs/03 |
| Bit-slice registers | within 2 um of plan | 644 registers, worst 0.81 um on the routed tile | runs/05 |
| Line and branch coverage | 90% | 100%, 100% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | top 26 of 30 and 16 of 20, tile 28 of 30 and 15 of 20 | signoff mutants |
| Static IR drop | 0.5% tile, 2.5% top | not measured | |
| Clock-pin slew at TT | 60 ps | tile 39.2 ps, top 59.1 ps | runs/05, runs/06 |
| DRC, LVS, routing | clean | tile passes; top not routed | runs/05 |

## Status

Closed: the specification, register interface, integration notes and review
table (`doc/`); the bit-exact model with its schedule proofs and vectors
(`model/`, `tests/cases/`); the RTL of both levels at full size with one
engine per tile, chosen by the first synthesis count (runs/01); the
self-checking testbench with ten runs, 100% line and branch coverage and the
mutant bars met at both levels (runs/04); constraints by level and mode; and
both levels placed at 885.4 MHz with positive setup and hold slack at SS
(runs/02, runs/03). The tile is also routed to zero violations with a GDS
and SS, TT and FF views, and passes every sign-off check of its layout and
timing that was run (runs/05). `make ci` passed from a clean checkout of `1dfd505` in 27 minutes, with
mutants at 12 jobs.

Open: the top's detailed route, fill and GDS; balancing of the top's tree
against the tiles' insertion delay (tile registers run 29 to 70 ps early,
runs/06); IR drop, power, gate-level simulation, equivalence, crossings on
the final netlist, flat timing of both levels and the scan shift
simulation; and `make signoff`. The routed tile keeps only 0.8 ps of hold at
FF. Four top-level mutants survive and may be equivalent at the ports
(runs/04). A commit that changes `SEGMENT` in mid-traffic is not covered by
the vectors. The design is not signed off.

## Use

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, schedule proof, sign-off of function at both levels, the tile through global placement with its checks, early sign-off of both levels |
| `make tile` | the tile from synthesis through detailed placement, reports and picture |
| `make handoff-tile` | the tile's clock tree, routing, fill, GDS and SS, TT and FF views |
| `make top` | the top level likewise, with the routed tile's views when they exist |
| `make cts-top route-global-top` | the top's clock tree and global route |
| `make rebuild` | every stage from a clean build folder |

Builds go to `build/`. A stage is run again when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, review table |
| `rtl/` | SystemVerilog of both levels, SRAM models in `rtl/sim/` |
| `tb/` | top-level testbench |
| `model/` | reference model, schedule proofs, vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own stages |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run records, pictures and the table of runs |
