# Carnforth-MLSE

Carnforth-MLSE is the joint two-lane PAM4 maximum-likelihood sequence detector
of an 800G eight-wavelength receive DSP, built in ASAP7. Its core clock is
the lane rate over 60, and one layout serves two speed grades: 937.5 MHz for
56.25 GBd lanes and 885.4 MHz for 53.125 GBd lanes. Eight tiles of one
detector engine each sit in two rows around a spine of 20 SRAM macros that
holds the corner-turn, the survivor memories, eight traceback units, the
reorder buffer and the AHB-Lite registers. The block takes 12 joint samples
in at most every second cycle and returns 12 Gray-coded symbol pairs for
each of them, 6 decisions per cycle at full rate.

![Routed top level](runs/22_top_routed.png)

The routed top level: tiles `u_tile0` to `u_tile3` in the south row, `u_tile4`
to `u_tile7` mirrored in the north row, and the macro spine between them.

## Status

Version 1.2, the 937.5 MHz grade, is released as commit `b4912eb`. Run 22
built it with `make signoff THREADS=8` from a clean checkout beside the
locked limits, with an empty `build/` folder and an empty HOME
(runs/22_release_1_2.rst). Both levels gave SIGNOFF PASS at 1066.7 ps, the
tile with 28 checks and the top with 30, `lock` and `record` among them,
and so did `signoff run --release` at both levels. Every own check of
`make signoff` passed, and `make handoff` wrote the 31 views listed in
runs/22_handoff_manifest.txt. The layout's inputs are those of commit
`c4e9fe5`, and the two later commits in that run changed a testbench and
the hand-off script only. The commits after `b4912eb` add testbench cases
(runs 23 and 24) and documents, and change no input of a flow stage. Run 24
moved the minimum cases into the main testbench, which a release runs, and
no release run has been made on it.

The same layout meets the 885.4 MHz grade (`make base-grade`). Version
1.1 (commit `c42b5d4`, runs 18 and 19) and version 1.0 (commit `27546b8`)
remain the released builds of that grade at their own commits. A released
version is not changed, and each release builds from its own commit.

The table gives run 22's figures at 1066.7 ps (937.5 MHz) and at 1129.4 ps
(885.4 MHz) on the same layout, beside release 1.1's (run 18). Timing is at
SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a corner is
named. Figures marked *est.* rest on the tile's abstract and timing views or
on the register files' typical-only models: timing through the
register-file pins, macro power and the IR drop that follows from it.

| Target | Limit | 937.5 MHz, 1066.7 ps (run 22) | 885.4 MHz, 1129.4 ps (run 22, same layout) | Release 1.1 (run 18) |
| --- | --- | --- | --- | --- |
| Core clock | 1066.7 ps goal; 1129.4 ps longest | setup +53.8 ps tile, +119.9 ps top (*est.*); flat timing of both levels +53.8 ps | setup +116.5 ps tile, +151.2 ps top (*est.*), `make base-grade` | +21.9 ps tile, +111.1 ps top at 1129.4 ps |
| Hold | 0 ps or more | tile +21.9 ps SS, +7.2 ps FF; top +24.5 ps SS, +3.7 ps FF (*est.*); flat timing +23.1 ps SS, +3.7 ps FF | tile and top as at 1066.7 ps (flat timing not run) | tile +0.8 ps FF, top +9.2 ps FF |
| Port-register skew at the top | 5% of the period | 40.1 ps of 53.3 ps | 40.1 ps of 56.5 ps | 45.8 ps of 56.5 ps |
| Clock-pin slew at TT | 60 ps | tile 29.6 ps, top 39.5 ps | the same | tile 39.2 ps, top 35.1 ps |
| Slew | 320 ps | met at both levels; no repair round after the first detailed route | the same | one repair round, 12 pins over 320 ps |
| Scan shift (100 MHz) | met | setup +3,261 ps tile, +4,587 ps top; every chain flushed, tile 4 of 4, top 17 of 17 through 281 lock-up latches | | every chain flushed |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine (bench `workload`) | | 0.75 |
| Tile outline | at most 6,610 um2 | die 81.27 x 81.27 um (6,604.8 um2); 62.7% start utilization, 66.5% routed | | the same die; 61.9% and 65.0% |
| Top outline | at most 86,900 um2 | die 365.09 x 237.87 um (86,844.9 um2), 9.88 um channels | | the same |
| SLVT share | at most 32% per level | tile 6.9%, top 4.0% | | tile 6.1%, top 4.0% |
| Bit-slice registers | within 2 um of plan | 644 registers, worst 0.56 um | | worst 0.81 um |
| Line and branch coverage | 90% | 100%, 100% at both levels | | 100% |
| Mutants caught | 26 of 30, 14 of 20 control | at a release (run 22): top 26 of 30 and 16 of 20, three of its four survivors proved equivalent at the ports; tile 29 of 30 and 15 of 20. With both minimum tests in `tb/mlse_tb.sv` (run 24, `--only`): top 27 of 30 and 16 of 20, tile 30 of 30 and 15 of 20 | | top 27 and 16, tile 29 and 15 |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.29%, top 1.72%, together 1.995% on VSS (*est.*) | | together 1.93% on VSS |
| Hold buffers at the top | at most 1,000, 100 on shift paths | 955, 15 of them on shift paths | | 865, 18 on shift paths |
| DRC, LVS, routing | clean | both levels pass | | both pass |
| Power in the workload | | tile 12.97 mW, block 247.0 mW (*est.*); top logic 11.85 mW, register files 103.7 mW | tile 12.24 mW, block 234.7 mW (*est.*, `make base-grade` of `3c4287b` on run 22's build); top logic 11.19 mW, register files 98.0 mW | tile 11.64 mW, block 229.7 mW; top logic 11.04 mW, register files 98.0 mW |

What version 1.2 changes, with the report behind each change:
- Release 1.1's routed tile timed at 1066.7 ps failed its branch-metric
  paths by 40.8 ps at 270 endpoints, and its add-compare-select loop kept
  +10.3 ps (`scripts/path_classes.tcl`, runs/20_grade_937.rst). The
  minimum of the four branch sums now compares them pairwise side by side,
  and the loop's candidate sum uses a carry tree with kept nets
  (`rtl/mlse_carry_lookahead.sv`). Both modules are proved equal to
  release 1.1's by SAT miters, and the testbench passes unchanged (review
  R57).
- The error and branch-metric registers hang below clock gates whose paths
  part at the tile's root, and OCV took 38.5 ps between them. Two delay
  buffers ahead of the branch-metric gate clock those registers about
  36 ps later (review R58).
- The tile's repairs work to 20 ps of setup and 10 ps of hold (reviews R59
  and R60), and its floorplan holds the frozen outline (review R61): 62.7%
  start utilization against release 1.1's 61.9%.
- The top's repair before routing keeps a 25% slew margin (review R56).
  The first detailed route of runs 21 and 22 left no slew violation, so
  no repair round ran.
- The core period comes from one file, `constraints/mlse_grade.sdc`, and
  `MLSE_CLK_PERIOD` sets another one; `make base-grade` times the
  885.4 MHz grade on the built layout. Each level's sign-off has a goal of
  at most 1.0667 ns on the `clk` period.

Still open:
- Release 1.2's testbench lacks the two minimum tests, so two mutants of
  the new minimum survive its release run: the tile's mutant 4
  (`rtl/mlse_engine_minimum.sv:48`, 29 of 30) and the top's mutant 26
  (line 57, 26 of 30, which is the top's bar). The main testbench now
  carries both tests and catches both (runs/24_testbench_fold.rst), but
  no release run has counted it, because `signoff run --release` refuses
  `--only` and needs the built layout. The top's other survivors, 9, 14
  and 25, are proved equivalent at the ports (`make mutant-proofs`). Run
  21's record had named three top survivors from a trial commit, which run
  22's record corrects.
- The tile's five control survivors (91, 92, 93, 105 and 107 in
  `rtl/mlse_tile.sv`) changed no port of the top in 12 random runs of
  300 us each against the unchanged top, because the scheduler starts a
  window in each tile every 128 steps. No proof was run
  (runs/22_release_1_2.rst).
- 673 of the top's 955 hold buffers sit behind the sample inputs, 147 more
  than in run 18. The input stage stays two delay buffers early, because a
  third would move its registers out of the 53.3 ps port-register window,
  and its lead on the balanced groups fell from 36.3 ps (run 18) to
  24.2 ps at SS (run 22). The tile's mean latency, which the delayed
  branch-metric registers raised by 10.3 ps, sets the tree's target, so
  each input-stage gate took one whole delay buffer more. No count of
  whole buffers does better inside the window (runs/25_clock_groups.rst).
- The top's route does not repeat exactly: run 22's placer mirrored one
  instance more than run 21's in the same stage with the same inputs, and
  its top hold at FF reads +3.7 ps against +3.4 ps.
- Sign-off adds the limits' macro power (1.1 and 1.8 mW) to the register
  files' Liberty power, so the top's power and IR drop err high (review
  R40).
- The balanced groups spread over 48.9 ps at SS on run 22's final
  database, against 39.2 ps in run 18 and the flow's 70 ps. Extraction
  reads the corner-turn's clock gates up to 17.5 ps later than the
  placement estimate on which the tree is balanced
  (runs/25_clock_groups.rst).
- `scripts/model_hold.tcl` repeats about eight lines of
  `scripts/flat_timing.tcl`'s netlist reading.
- 14 hold buffers on shift paths sit behind `scan_in` ports, whose first
  flop is taken by placement whatever its clock arrival.
- No repair round ran after the top's first detailed route in runs 21 and
  22, so the second detailed route's time after a repair, 32.1 minutes for
  478 nets in run 18, was not measured again.

## Use

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, schedule proof, function, coverage and mutants at both levels, the tile through global placement with its checks, early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, the 885.4 MHz grade's timing and power (`make base-grade`), flat timing and the project's own checks; it names its thread count (8 by default, `THREADS=`) |
| `make record` | renews `runs/signoff.csv` from a sign-off run of both built levels, by hand after a change that moves the figures |
| `make handoff` | every hand-off view of both levels in `build/handoff/` with a manifest, after `make signoff`; `SIGNOFF_OUT=` names the sign-off runs whose extraction it hands off (`build/signoff`) |
| `make base-grade` | the timing checks and power of both built levels at 1129.4 ps (885.4 MHz), into `build/signoff-base/`, with each tile counted at the power of the tile's run there; `MLSE_CLK_PERIOD` (ps) sets the period of the constraints |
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
| `tests/` | generated test vectors, and the bad inputs on which each own check was seen to fail |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own stages |
| `formal/` | equivalence proofs of the top's surviving mutants |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run records, pictures and the table of runs |
