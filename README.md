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

Version 1.1 is in preparation and not yet released. Run 17 built its
candidate with `make signoff THREADS=8` from a fresh clone with an empty
`build/` and an empty HOME: commit `169aa05`, moved on to `eb38442` before
its sign-off steps (the commits between them change no input of a flow
stage). Sign-off passed at both levels (SIGNOFF PASS), and so did every own
check on that build; `make signoff` itself was still in its scan shift of
the top when these figures were written, and that step and the three
after it were run by hand beside it with the same commands. `signoff run
--release` passed at both levels (runs/17_release_1_1.rst). The table
gives its figures. One target of the specification is missed: in `shift`
the last top flop of one chain into `u_tile4` and one into `u_tile5` is an
input-stage register, clocked 36 ps early by plan, so those tiles' registers
are clocked up to 26.7 ps after the registers that feed them, against the
20 ps target (review R55). The scan order is to end each chain's top part
on a balanced flop, and the flow's report is to measure those flops; version
1.1 is released from a clean build of that change. Timing is at SS
(0.63 V, 100 C) with 5% OCV and extracted parasitics unless a corner is
named. Figures marked *est.* rest on the tile's abstract and timing views
or on the register files' typical-only models: timing through the
register-file pins, macro power and the IR drop that follows from it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 1129.4 ps | setup +21.9 ps tile, +112.2 ps top (*est.*); flat timing of both levels +21.9 ps in `func`, +4,573.6 ps in `shift` | run 17 |
| Hold | 0 ps or more | tile +9.9 ps SS, +0.8 ps FF; top +6.1 ps SS, +0.4 ps FF (*est.*); flat timing of both levels +4.8 ps SS, +0.4 ps FF in both modes | run 17 |
| Port-register skew at the top | 56.5 ps | 45.8 ps SS, 32.8 ps TT, 25.5 ps FF, no register over; the input stage is clocked 36 ps early by plan (specification 10.3) | run 17 |
| Top register skew (flow's report, balanced groups) | under 70 ps | 39.6 ps SS, 27.9 ps TT, 32.1 ps FF | run 17 |
| Tile against the top registers that feed it | within 20 ps | `func`: -16.7 ps SS, -12.4 ps TT, -9.7 ps FF (largest, mean register arrival); `shift`: 26.5 ps SS, 26.6 ps TT, 26.7 ps FF at `u_tile5`, **missed** (review R55) | run 17 |
| Clock-pin slew at TT | 60 ps | tile 39.2 ps, top 35.6 ps | run 17 |
| Slew | 320 ps | tile met; top 312.3 ps worst | run 17 |
| Scan shift (100 MHz) | met | setup +3,296 ps tile, +4,547.5 ps top; every chain flushed at both levels, the top's through its 276 lock-up latches | run 17 |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine | bench `workload` |
| Block throughput | | 6 decisions per cycle, 12 per accepted cycle | bench `workload` |
| Tile size | plan 24,000 cells | 28,856 logic cells, one engine | run 17 |
| Top's own size | plan 14,000 cells | 10,202 logic cells; 241,050 logic cells in all levels | run 17 |
| Tile outline | at most 6,610 um2 | die 81.27 x 81.27 um (6,604.8 um2), core 79.11 x 79.11 um, 65.0% routed | run 17 |
| Top outline | at most 86,900 um2 | die 365.09 x 237.87 um (86,844.9 um2), aspect ratio 1.53 | run 17 |
| Channels between tiles | at most 10 um | 9.88 um | run 17 |
| SLVT share | at most 32% per level | tile 6.1%, top 4.0% | run 17 |
| Bit-slice registers | within 2 um of plan | 644 registers, worst 0.81 um on the routed tile | run 17 |
| Line and branch coverage | 90% | 100%, 100% at both levels | run 17 |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 16 of 20, the three survivors of the first draw proved equivalent at the ports; tile 29 of 30 and 15 of 20 | run 17 |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.27% VDD, 0.36% VSS; top 1.39% VDD, 1.58% VSS; together 1.65% VDD, 1.94% VSS (*est.*) | run 17 |
| Hold buffers at the top | | 789, 14 of them on shift paths (3,228 and 969 in run 15) | run 17 |
| DRC, LVS, routing | clean | both levels pass | run 17 |
| Power in the workload | | tile 11.64 mW, block 229.7 mW (*est.*); top logic 11.03 mW, register files 98.0 mW | run 17 |

Version 1.1 recovers the top's hold buffers at their causes (runs/16,
review R49 to R52), from 3,228 in run 15 to 789 in run 17:
- The register files and the input stage are clocked five and two delay
  buffers ahead of the tree's target (`flow/mlse_top/schedule.tcl`,
  specification section 10.3): no hold buffer on a register-file input.
- The scan chains are ordered again after the clock tree, with 276
  lock-up latches where a chain crosses between clock branches
  (`flow/mlse_top/scan_order.tcl`, specification section 9): 14 hold
  buffers on shift paths instead of 969.
- The tile's TT and FF views time each output at every load and read hold
  no better than flat timing at any tile pin (`scripts/model_hold.tcl`,
  a step of `make signoff`), so the routed repair runs only on negative
  hold (specification section 11.5). Run 17's route needed none.
- The top's standard cells fell from 2,521.5 to 2,392.3 um2 and their
  power from 11.46 to 11.03 mW (*est.*, `scripts/cell_classes.py`), and
  sign-off's cell area from 2,569.2 to 2,440.0 um2 and power from 230.15
  to 229.71 mW (runs 15 and 17). The top's hold at FF fell from +10.0 to
  +0.4 ps, since the repair no longer works to a margin once the route is
  clean.
- The clock tree stage places its shared delay buffers in the order of
  their drivers' names, so that a build repeats exactly from its commit
  (review R54). Run 17's clean build and a preview of the same commit
  wrote byte-identical netlists and DEF of both levels.

Release 1.0 is commit `27546b8`. Run 13 built it with `make signoff
THREADS=8` from a clean checkout: SIGNOFF PASS at both levels, every own
check passed (runs/13). Commit `6eca10e` then changed the top's clock tree
under the same version (review R48); runs 14 and 15 built that change,
which belongs to version 1.1 (review R53). A released version is not
changed: the next change is a new version. Release 1.0 builds from its
commit as before.

Still open:
- Version 1.1's release: the scan order and the tile balance report in
  `shift` (review R55), then a clean `make signoff`, `signoff run
  --release` and `make handoff` of that commit.
- Sign-off adds the limits' macro power (1.1 and 1.8 mW) to the 4.9 mW that
  each register file's Liberty gives, so the top's power and IR drop count
  98 mW of macro power beyond the requirements' assumption and err high
  (review R40).
- The second detailed route after a hold repair assigns tracks to every
  wire again and walks every region (35.8 and 31.6 minutes in run 15).
  Version 1.1 runs it only on negative hold, which run 17 did not have.
- `scripts/model_hold.tcl` repeats about eight lines of
  `scripts/flat_timing.tcl`'s netlist reading.
- The 14 remaining hold buffers on shift paths sit behind `scan_in` ports,
  whose first flop is taken by placement whatever its clock arrival.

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
