# Carnforth-MLSE

Carnforth-MLSE is the joint two-lane PAM4 maximum-likelihood sequence detector
of an 800G eight-wavelength receive DSP, built in ASAP7 at 885.4 MHz. Eight
tiles of one detector engine each sit in two rows around a spine of 20 SRAM
macros that holds the corner-turn, the survivor memories, eight traceback
units, the reorder buffer and the AHB-Lite registers. The block takes 12 joint
samples in at most every second cycle and returns 12 Gray-coded symbol pairs
for each of them, 6 decisions per cycle at full rate.

![Routed top level](runs/top_routed.png)

The routed top level: tiles `u_tile0` to `u_tile3` in the south row, `u_tile4`
to `u_tile7` mirrored in the north row, and the macro spine between them.

## Targets and results

The tile's figures come from the first whole sign-off run of both levels
(runs/08, `make signoff` on commit `28c0ec5`). The top's come from its
rebuild with the power-grid and slew fixes of that run (runs/09, sign-off
and own checks on commit `1764b6f`). Timing is at SS (0.63 V, 100 C) with 5%
OCV and extracted parasitics unless a corner is named. The tile signs off.
The top does not: it misses VSS IR drop, slew on about ten pins, hold by
2.3 ps on one endpoint, port-register skew and one RTL comparison, each in
`signoff/pending`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 1129.4 ps | setup +21.9 ps tile, +167.1 ps top; flat timing of both levels +21.9 ps | runs/08, runs/09 |
| Hold | 0 ps or more | tile +9.9 ps SS, +0.8 ps FF; top -2.3 ps FF on one endpoint (miss); flat timing +0.7 ps FF | runs/08, runs/09 |
| Port-register skew at the top | 56.5 ps | 98.8 ps at SS, 51 of 233 registers over (miss) | runs/09 |
| Scan shift (100 MHz) | met | setup +3,296 ps tile, +4,609 ps top | runs/08, runs/09 |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine | bench `workload` |
| Block throughput | | 6 decisions per cycle, 12 per accepted cycle | bench `workload` |
| Tile size | plan 24,000 cells | 28,856 logic cells, one engine | runs/01 |
| Top's own size | plan 14,000 cells | 10,213 logic cells; 241,061 cells in all levels | runs/03, runs/09 |
| Tile outline | square, 62% start | die 81.27 x 81.27 um, core 79.11 x 79.11 um, 61.9% at start, 64.5% routed | runs/08 |
| Top outline | about 3:2 | 365.09 x 237.87 um, 1.53 | runs/09 |
| Channels between tiles | at most 10 um | 9.88 um | runs/09 |
| SLVT share | at most 32% per level | tile 6.1%, top 3.7% | runs/08, runs/09 |
| Bit-slice registers | within 2 um of plan | 644 registers, worst 0.81 um on the routed tile | runs/08 |
| Line and branch coverage | 90% | 100%, 100% at both levels | runs/08, runs/09 |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 16 of 20, tile 29 of 30 and 15 of 20 | runs/08, runs/09 |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.36%; top 2.06% VDD, 2.60% VSS (miss); together 2.33% VDD, 2.95% VSS | runs/08, runs/09 |
| Clock-pin slew at TT | 60 ps | tile 39.2 ps, top 37.7 ps | runs/08, runs/09 |
| Slew | 320 ps | tile met; top 12 pins up to 331 ps at FF (miss) | runs/09 |
| DRC, LVS, routing | clean | both levels pass | runs/08, runs/09 |
| Power in the workload | | tile 11.64 mW, block 230 mW | runs/08, runs/09 |

## Status

The RTL is frozen as of commit `2cc619b` (specification section 12.1).
Any later change to `rtl/` needs a reason from a report, a review or a
failing test, given in its commit message.

Closed: the specification, register interface, integration notes and review
table (`doc/`); the bit-exact model with its schedule proofs and vectors
(`model/`, `tests/cases/`); the RTL of both levels at full size with one
engine per tile (runs/01); the self-checking testbench with twelve runs,
including `SEGMENT` changed in mid-traffic; constraints by level and mode;
both levels routed to GDS with the tile's SS, TT and FF views (runs/05,
runs/09); the tile's whole sign-off (SIGNOFF PASS); and `make signoff`, which
builds both levels, runs the sign-off command on each and then the
project's own checks. Flat timing of both levels in both modes, the bit-slice report, the outline,
channel and SLVT checks, the IR-drop sum of both levels, the scan shift
simulation of both levels and the four-state reset check pass.

Open (each in `signoff/pending` with its figure): at the top, VSS IR drop,
slew on about ten scheduler pins, hold on one register-file input, the skew
of port registers, which comes from a tree that balances its gated branches
coarsely (170.5 ps of register skew, 4,482 hold buffers), and the `rtl`
comparison of twelve scheduler registers whose inputs synthesis made
constant. Three top mutants survive and are equivalent at the ports by
reasoning and simulation, not by proof (runs/08). The top's hold ECO
reroutes the whole top, so a clean build routes it twice. `make signoff`
has not been run from a clean checkout; runs 08 and 09 reused built stages
of unchanged inputs. The design is not signed off.

## Use

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, schedule proof, function, coverage and mutants at both levels, the tile through global placement with its checks, early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, flat timing and the project's own checks |
| `make tile` | the tile from synthesis through detailed placement, reports and picture |
| `make handoff-tile` | the tile's clock tree, routing, fill, GDS and SS, TT and FF views |
| `make top` | the top level likewise, with the routed tile's views when they exist |
| `make handoff-top` | the top's clock tree, routing, hold ECO, fill, GDS and picture |
| `make rebuild` | every stage from a clean build folder |

Builds go to `build/`. A stage is run again when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, review table |
| `rtl/` | SystemVerilog of both levels, SRAM models in `rtl/sim/` |
| `tb/` | top-level testbench, scan shift and reset benches of the own checks |
| `model/` | reference model, schedule proofs, vector generator |
| `tests/cases/` | generated test vectors, and the bad inputs on which each own check was seen to fail |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own stages |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run records, pictures and the table of runs |
