# Carnforth-MLSE

Carnforth-MLSE is the joint two-lane PAM4 maximum-likelihood sequence detector
of an 800G eight-wavelength receive DSP, built in ASAP7 at 885.4 MHz. Eight
tiles of one detector engine each sit in two rows around a spine of 20 SRAM
macros that holds the corner-turn, the survivor memories, eight traceback
units, the reorder buffer and the AHB-Lite registers. The block takes 12 joint
samples in at most every second cycle and returns 12 Gray-coded symbol pairs
for each of them, 6 decisions per cycle at full rate.

![Routed top level](runs/18_top_routed.png)

The routed top level: tiles `u_tile0` to `u_tile3` in the south row, `u_tile4`
to `u_tile7` mirrored in the north row, and the macro spine between them.

## Status

Version 1.1 is released at commit `c42b5d4`. Run 18 built it with `make
signoff THREADS=8` from a fresh clone of `2a3538f` with an empty `build/`
and an empty HOME, moved on to `c42b5d4` (a renewed `runs/signoff.csv`
only) before its sign-off steps: SIGNOFF PASS at both levels. That run was
stopped in its scan shift step of the top by a machine shutdown, and its
last four own checks had passed when run by hand on the same build
(runs/18_release_1_1.rst). Run 19 repeated `make signoff THREADS=8` on a
new machine, from a fresh clone of `e3fb269` (release 1.1 with documents
only) with an empty `build/` and an empty HOME, and every step passed:
SIGNOFF PASS at both levels and every own check (`signoff at 8 threads: 16
passed, 0 failed`), with every sign-off figure equal to run 18's. `signoff
run --release` passed at both levels in both runs, and `make handoff`
wrote the views listed in `runs/19_handoff_manifest.txt`
(runs/19_clean_release.rst). The commits after `c42b5d4` change only
documents, run records and pictures. The table gives run 18's figures,
which run 19 repeated. Timing is at SS (0.63 V, 100 C) with 5% OCV and
extracted parasitics unless a corner is named. Figures marked *est.* rest
on the tile's abstract and timing views or on the register files'
typical-only models: timing through the register-file pins, macro power
and the IR drop that follows from it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 1129.4 ps | setup +21.9 ps tile, +111.1 ps top (*est.*); flat timing of both levels +21.9 ps in `func`, +4,572.9 ps in `shift` | run 18 |
| Hold | 0 ps or more | tile +9.9 ps SS, +0.8 ps FF; top +12.8 ps SS, +9.2 ps FF (*est.*); flat timing of both levels +12.3 ps SS, +5.2 ps FF in both modes | run 18 |
| Port-register skew at the top | 56.5 ps | 45.8 ps SS, 32.8 ps TT, 25.5 ps FF, no register over; the input stage is clocked 36 ps early by plan (specification 10.3) | run 18 |
| Top register skew (flow's report, balanced groups) | under 70 ps | 39.2 ps SS, 26.8 ps TT, 31.2 ps FF | run 18 |
| Tile against the top registers that feed it | within 20 ps | `func`: -15.6 ps SS, -11.5 ps TT, -8.9 ps FF; `shift`, against the last top flops of its chains: -19.1 ps SS, -11.7 ps TT, 10.5 ps FF (largest, mean register arrival) | run 18 |
| Clock-pin slew at TT | 60 ps | tile 39.2 ps, top 35.1 ps | run 18 |
| Slew | 320 ps | tile met; top 298.3 ps worst | run 18 |
| Scan shift (100 MHz) | met | setup +3,296 ps tile, +4,546.2 ps top; every chain flushed at both levels, the top's through its 279 lock-up latches | run 18 |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine | bench `workload` |
| Block throughput | | 6 decisions per cycle, 12 per accepted cycle | bench `workload` |
| Tile size | plan 24,000 cells | 28,856 logic cells, one engine | run 18 |
| Top's own size | plan 14,000 cells | 10,202 logic cells; 241,050 logic cells in all levels | run 18 |
| Tile outline | at most 6,610 um2 | die 81.27 x 81.27 um (6,604.8 um2), core 79.11 x 79.11 um, 65.0% routed | run 18 |
| Top outline | at most 86,900 um2 | die 365.09 x 237.87 um (86,844.9 um2), aspect ratio 1.53 | run 18 |
| Channels between tiles | at most 10 um | 9.88 um | run 18 |
| SLVT share | at most 32% per level | tile 6.1%, top 4.0% | run 18 |
| Bit-slice registers | within 2 um of plan | 644 registers, worst 0.81 um on the routed tile | run 18 |
| Line and branch coverage | 90% | 100%, 100% at both levels | run 18 |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 16 of 20, the three survivors of the first draw proved equivalent at the ports; tile 29 of 30 and 15 of 20 | run 18 |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.27% VDD, 0.36% VSS; top 1.39% VDD, 1.58% VSS; together 1.65% VDD, 1.93% VSS (*est.*) | run 18 |
| Hold buffers at the top | at most 1,600, 100 on shift paths | 865, 18 of them on shift paths (3,228 and 969 in run 15) | run 18 |
| DRC, LVS, routing | clean | both levels pass | run 18 |
| Power in the workload | | tile 11.64 mW, block 229.7 mW (*est.*); top logic 11.04 mW, register files 98.0 mW | run 18 |

Version 1.1 recovers the top's hold buffers at their causes (runs/16,
review R49 to R52), from 3,228 in run 15 to 865 in run 18:
- The register files and the input stage are clocked five and two delay
  buffers ahead of the tree's target (`flow/mlse_top/schedule.tcl`,
  specification section 10.3). No register-file input has a hold buffer.
- The scan chains are ordered again after the clock tree, with 279
  lock-up latches where a chain crosses between clock branches, and each
  core chain's top part ends on a flop of a balanced group, so that a
  tile is fed in `shift` from registers clocked at the tree's target
  (`flow/mlse_top/scan_order.tcl`, specification section 9, review R55).
  18 hold buffers sit on shift paths instead of 969.
- The tile's TT and FF views time each output at every load and read hold
  no better than flat timing at any tile pin (`scripts/model_hold.tcl`,
  a step of `make signoff`), so the routed repair runs only on negative
  hold or an electrical violation (specification section 11.5).
- The top's standard cells fell from 2,521.5 to 2,398.5 um2 and their
  power from 11.46 to 11.04 mW (*est.*, `scripts/cell_classes.py`), and
  sign-off's cell area from 2,569.2 to 2,446.2 um2 and power from 230.15
  to 229.73 mW (runs 15 and 18).
- The clock tree stage places its shared delay buffers in the order of
  their drivers' names, so that a build repeats exactly from its commit
  (review R54). Run 18's clean build and preview 6 of the same commit
  wrote byte-identical netlists and DEF of both levels.

Release 1.0 is commit `27546b8` (run 13). Commit `6eca10e` then changed
the top's clock tree under the same version (review R53); that change
belongs to version 1.1. A released version is not changed: the next change
is a new version. Each release builds from its own commit.

Still open:
- Run 18's first detailed route left 12 pins up to 6.8 ps over the
  320 ps slew limit, so one repair round ran. It added 3 buffers for slew
  and 79 hold buffers to the 10 ps margin, and rerouted 478 nets in
  32.1 minutes (review R56). The repair before routing works to the limit
  with no slew margin.
- The second detailed route after a repair still walks every region:
  32.1 minutes in run 18 for 478 changed nets.
- Sign-off adds the limits' macro power (1.1 and 1.8 mW) to the 4.9 mW that
  each register file's Liberty gives, so the top's power and IR drop count
  98 mW of macro power beyond the requirements' assumption and err high
  (review R40).
- `scripts/model_hold.tcl` repeats about eight lines of
  `scripts/flat_timing.tcl`'s netlist reading.
- 14 hold buffers on shift paths sit behind `scan_in` ports, whose first
  flop is taken by placement whatever its clock arrival.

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
