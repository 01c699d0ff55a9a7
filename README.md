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

## Status

Release 1.0 is commit `27546b8`. Run 13 built it with `make signoff
THREADS=8` from a clean checkout with an empty HOME: SIGNOFF PASS at both
levels, and every own check passed (runs/13). Commit `6eca10e` then
changed the top's clock tree under the same version, so that each tile is
balanced against the top registers that feed it (review R48). A released
version must not change, and that change belongs to version 1.1 (review
R53). The table below gives the figures of that changed flow: run 14 built
`6eca10e` clean, and run 15 built `5b24d24` clean on a new machine with
equal figures (runs/14 and runs/15). `signoff run --release` and `make
handoff` passed on run 14's build. Timing is at SS (0.63 V, 100 C) with 5%
OCV and extracted parasitics unless a corner is named. Figures marked
*est.* rest on the tile's abstract and timing views or on the register
files' typical-only models: timing through the register-file pins, macro
power and the IR drop that follows from it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 1129.4 ps | setup +21.9 ps tile, +111.9 ps top (*est.*); flat timing of both levels +21.9 ps | run 14 |
| Hold | 0 ps or more | tile +9.9 ps SS, +0.8 ps FF; top +17.6 ps SS, +10.0 ps FF (*est.*); flat timing of both levels +17.6 ps SS, +5.2 ps FF in both modes | run 14 |
| Port-register skew at the top | 56.5 ps | 10.4 ps SS, 10.0 ps TT, 10.1 ps FF, no register over | run 14 |
| Top register skew (flow's report) | under 70 ps | 33.8 ps SS, 26.0 ps TT, 30.3 ps FF | run 14 |
| Tile against the top registers that feed it | within 20 ps | -12.1 ps SS, -9.2 ps TT, -7.3 ps FF (largest, mean register arrival; -10.2, 6.7 and 9.9 ps in `shift`) | run 14 |
| Clock-pin slew at TT | 60 ps | tile 39.2 ps, top 32.7 ps | run 14 |
| Slew | 320 ps | tile met; top 302.2 ps worst | run 14 |
| Scan shift (100 MHz) | met | setup +3,296 ps tile, +4,547 ps top; every chain flushed at both levels | run 14 |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine | bench `workload` |
| Block throughput | | 6 decisions per cycle, 12 per accepted cycle | bench `workload` |
| Tile size | plan 24,000 cells | 28,856 logic cells, one engine | run 14 |
| Top's own size | plan 14,000 cells | 10,202 logic cells; 241,050 logic cells in all levels | run 14 |
| Tile outline | at most 6,610 um2 | die 81.27 x 81.27 um (6,604.8 um2), core 79.11 x 79.11 um, 65.0% routed | run 14 |
| Top outline | at most 86,900 um2 | die 365.09 x 237.87 um (86,844.9 um2), aspect ratio 1.53 | run 14 |
| Channels between tiles | at most 10 um | 9.88 um | run 14 |
| SLVT share | at most 32% per level | tile 6.1%, top 3.5% | run 14 |
| Bit-slice registers | within 2 um of plan | 644 registers, worst 0.81 um on the routed tile | run 14 |
| Line and branch coverage | 90% | 100%, 100% at both levels | run 14 |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 16 of 20, the three survivors of the first draw proved equivalent at the ports; tile 29 of 30 and 15 of 20 | run 14; `make mutant-proofs` in run 14 (6 of 6 cases) |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.36%; top 1.44% VDD, 1.56% VSS; together 1.71% VDD, 1.92% VSS (*est.*) | run 14 |
| Hold buffers at the top | | 3,228 (3,102 in run 12), section 4 of runs/14 | run 14 |
| DRC, LVS, routing | clean | both levels pass | run 14 |
| Power in the workload | | tile 11.64 mW, block 230.2 mW (*est.*) | run 14 |

The RTL was frozen at commit `2cc619b` (specification section 12.1). One
change followed, with its sign-off line as the reason: the scheduler
registers only the upper bits of each window base (`1bfcfff`).

Release 1.0 contains RTL and testbench, constraints by level and mode, the
flow that builds both levels to GDS, the sign-off configurations, the
documents in `doc/`, and `make handoff`, which writes the 30 hand-off views
of both levels with a manifest (runs/14).

Version 1.1 recovers the top's hold buffers, 3,228 in run 14 and run 15,
at their causes (runs/16, review R49 to R52):
- The register files and the input stage are clocked five and two delay
  buffers ahead of the tree's target (`flow/mlse_top/schedule.tcl`,
  specification section 10.3).
- The scan chains are ordered again after the clock tree, with lock-up
  latches where a chain crosses between clock branches
  (`flow/mlse_top/scan_order.tcl`, specification section 9).
- The tile's TT and FF views time each output at every load and read hold
  no better than flat timing at any tile pin (`scripts/model_hold.tcl`,
  a step of `make signoff`), so the routed repair runs only on negative
  hold (specification section 11.5).

Preview 4 of run 16 built commit `f76df4b` at 8 threads on run 15's tile
with its new views: 787 hold buffers on the top's final database instead
of 3,228 (14 on shift paths, none on register-file inputs), 276 lock-up
latches, 438 delay buffers instead of 594, 2,392.1 um2 of standard cells
instead of 2,521.5, and no repair after the detailed route (runs/16). The
top's sign-off on it passed 27 checks, with `levels` failing only because
no run of the tile's own had judged the tile in that build folder, and
flat timing of both levels passed (hold +5.4 ps at SS and +0.7 ps at FF).
Version 1.1 is not yet released: the renewed record, the clean `make
signoff` of its flow, `signoff run --release` and `make handoff` are still
to run.

Still open:
- Sign-off adds the limits' macro power (1.1 and 1.8 mW) to the 4.9 mW that
  each register file's Liberty gives, so the top's power and IR drop count
  98 mW of macro power beyond the requirements' assumption and err high
  (review R40).
- The second detailed route after a hold repair assigns tracks to every
  wire again and walks every region: 35.8 and 31.6 minutes for two rounds
  of 153 and 13 cells in run 15. Version 1.1 runs it only on negative
  hold.

## Use

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, schedule proof, function, coverage and mutants at both levels, the tile through global placement with its checks, early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, flat timing and the project's own checks; it names its thread count (8 by default, `THREADS=`) |
| `make record` | renews `runs/signoff.csv` from a sign-off run of both built levels, by hand after a change that moves the figures |
| `make handoff` | every hand-off view of both levels in `build/handoff/` with a manifest, after `make signoff`; `SIGNOFF_OUT=` names the sign-off runs whose extraction it hands off (`build/signoff`) |
| `make mutant-proofs` | the SBY proofs that the top's surviving mutants are equivalent at the ports, and their counterexample cases |
| `make tile` | the tile from synthesis through detailed placement, reports and picture |
| `make handoff-tile` | the tile's clock tree, routing, fill, GDS and SS, TT and FF views |
| `make top` | the top level likewise, with the routed tile's views when they exist |
| `make handoff-top` | the top's clock tree, routing with its extracted repair, fill, GDS and picture |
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
| `formal/` | equivalence proofs of the top's surviving mutants |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run records, pictures and the table of runs |
