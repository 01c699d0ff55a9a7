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

![Routed top level](runs/30_top_routed.png)

The routed top level: tiles `u_tile0` to `u_tile3` in the south row, `u_tile4`
to `u_tile7` mirrored in the north row, and the macro spine between them.

## Status

Version 1.4, the 937.5 MHz grade, is the latest release (commit `4e905fc`,
run 30, runs/30_release_1_4.rst). It mends `FIRST_WINDOW` across a fabric
reset: a commit that is still pending when `hresetn` falls now leaves its
window index there, as the Datasheet's section 7.2 requires, where release
1.3 cleared it when the commit ended in the two `hclk` cycles before the
fabric reset asserted. The change is in `rtl/mlse_fabric.sv` alone and was
built by a new run, not by a metal fix, so no ECO script exists. `make
signoff THREADS=8` built it from a clean checkout beside the locked
limits, and sign-off passed at both levels, also with `--release`. The
figures below come from that build.

Every flow stage repeats. The tile is unchanged, and its GDS and final DEF
of run 30 are byte-equal to those of runs 27 to 29. The top's are
byte-equal to those of a second build from the same stage inputs (run 30,
section 4). The detailed placer's mirroring pass, which visits nets in an
order hashed by address, is left out of the flow, every OpenROAD session
runs without address randomization, and the GDS carries no dates
(specification 12.5). The hand-off manifest gives the SHA-256 of each
level's GDS and final DEF (runs/30_handoff_manifest.txt).

Both levels carry groups of spare cells for a fix in metal only: a scan
flop, two inverters, two NAND2, two NOR2, an XOR2, an AOI21, an OAI21 and
an AO22 as a select, tied low and fixed before global placement. The tile
holds 12 groups, which is what its start utilization window leaves
(62.999% against 63%), and the top 25. Every row site lies within 47 um
of a spare of each kind, 27.3 um in the tile and 45.3 um at the top
(specification 11.7, integration notes 7.3).

Versions 1.2 (`b4912eb`), 1.3 (`3d7684d`) and 1.4 (`4e905fc`) build the
937.5 MHz grade, and their layouts also meet the 885.4 MHz grade (`make
base-grade`). Versions 1.1 (`c42b5d4`, runs 18 and 19) and 1.0 (`27546b8`)
are the builds of the 885.4 MHz grade at their own commits. A released
version is not changed, and each release builds from its own commit.

The table gives run 30's figures at 1066.7 ps (937.5 MHz) and at
1129.4 ps (885.4 MHz) on the same layout, beside release 1.3's (run 29).
Timing is at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics
unless a corner is named. Figures marked *est.* rest on the tile's
abstract and timing views or on the register files' typical-only models.

| Target | Limit | Release 1.4 (run 30), 1066.7 ps | Run 30, 1129.4 ps (same layout) | Release 1.3 (run 29), 1066.7 ps |
| --- | --- | --- | --- | --- |
| Core clock | 1066.7 ps goal; 1129.4 ps longest | setup +55.9 ps tile, +99.2 ps top (*est.*) | setup +118.6 ps tile, +130.5 ps top (*est.*) | +55.9 ps tile, +95.1 ps top |
| Hold | 0 ps or more | tile +22.9 ps SS, +4.6 ps FF; top +22.5 ps SS, +2.6 ps FF (*est.*) | the same | tile +4.6 ps FF, top +2.5 ps FF |
| Clock-pin slew at TT | 60 ps | tile 36.1 ps, top 38.7 ps | the same | tile 36.1 ps, top 35.3 ps |
| Port-register skew at the top | 5% of the period | 37.3 ps of 53.3 ps | 37.3 ps of 56.5 ps | 44.3 ps of 53.3 ps |
| Scan shift (100 MHz) | met | setup +3,290 ps tile, +4,566 ps top; every chain flushed: tile 4 of 4, top 17 of 17 through 267 lock-up latches | | every chain flushed |
| Line and branch coverage | 90% | 100%, 100% at both levels | | 100% |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine (bench `workload`) | | 0.75 |
| Tile outline | at most 6,610 um2 | die 81.27 x 81.27 um (6,604.8 um2); 62.999% start utilization with the spares, 66.6% routed | | the same |
| Top outline | at most 86,900 um2 | die 365.09 x 237.87 um (86,844.9 um2), 9.88 um channels | | the same |
| Spare cells | | tile 12 groups (132 cells and 12 ties), top 25 groups (275 and 25); reach 27.3 and 45.3 um (at most 47 um) | | the same groups |
| SLVT share | at most 32% per level | tile 7.0%, top 3.8% | | tile 7.0%, top 4.0% |
| Mutants caught | 26 of 30, 14 of 20 control | at `--release`: tile 30 of 30 and 15 of 20, top 27 of 30 (one set aside by sign-off) and 16 of 20 | | the same at the tile, top 27 of 30 (one set aside) and 16 of 20 |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.28%, top 1.78%, together 2.059% on VSS (1.732% on VDD) (*est.*) | | together 1.945% on VSS |
| Hold buffers at the top | at most 1,000, 100 on shift paths | 340 HB4xp67 delay cells, 7 of them on shift paths | | 470, 6 on shift paths |
| DRC, LVS, routing | clean | both levels pass | | both pass |
| Power in the workload | | tile 12.96 mW, block 246.81 mW (*est.*); top logic 11.78 mW | tile 12.23 mW, block 234.57 mW (*est.*), each tile counted at its own 1129.4 ps run | tile 12.96 mW, block 246.87 mW |

What release 1.4 changes against release 1.3:
- `mlse_fabric` keeps the end of a commit over the two cycles of the
  `hresetn` assertion synchronizer in two flops, so the fabric reset's
  first cycle does not clear `FIRST_WINDOW` of a commit that was pending
  when `hresetn` fell (review R25, run 30 section 2).
- The testbench's `fabric_reset` run drops `hresetn` in each `hclk` cycle
  around the end of a commit and checks `FIRST_WINDOW` exactly. It fails
  on release 1.3's fabric in the two cycles of the bug.
- The Datasheet gives the commit's timing, when a core reset after the
  apply ends the commit, the sampling point of `STATUS`, and `ahb_rdata`
  in a fabric reset (sections 6 to 8), and Ports and Registers gives the
  read after a write and the configuration after both resets (sections 3
  and 4).
- The top was synthesized and laid out again, so its figures move
  (run 30, section 5). Its flow and constraints are release 1.3's.

Release 1.3 added spare cells to both levels, a repeatable build and the
top's hold repair with the kit's delay cells HB1xp67 to HB4xp67 to release
1.2 (runs/29_release_1_3.rst).

Still open:
- The tile holds 132 spare cells, 0.45% of its cells, because the start
  utilization window leaves 16.2 um2.
- The top's worst setup paths run from a tile's scan output to a
  `scan_out` port, which `func` times against half the period. Their
  slack moves with each layout of the top: +110.4 ps in run 28, +95.1 ps
  in run 29 and +99.2 ps in run 30 (`u_tile4` to `scan_out[8]`).
- The middle channel's tap of ungated flops arrived 8.9 ps earlier in
  run 28 once the spare flops left it, and the rise of run 28's hold
  buffers behind the input ports from run 27 (657 to 746) was not traced
  (review R71).
- The tile's five control survivors (91, 92, 93, 105 and 107 in
  `rtl/mlse_tile.sv`) changed no port of the top in 12 random runs of
  300 us each, and no proof was run (runs/22_release_1_2.rst). The top's
  survivors 9, 14 and 25 are proved equivalent at the ports.
- In run 27 six stage databases per pair of builds differed in a few
  hundred bytes while their objects, guides, access points and wires
  compared equal, and the differing bytes were not decoded. In run 30
  every stage database of both levels is byte-equal to the twin build's.
- The input stage leads the balanced groups by 35.3 ps at SS in run 30,
  against 30.9 ps in run 29 and 24.2 ps in release 1.2, where its two
  delay buffers give 36 ps at placement. runs/25_clock_groups.rst gives
  the cause of release 1.2's figure, and the later ones were not
  analysed. Every target of the tree holds.
- Sign-off adds the limits' macro power (1.1 and 1.8 mW) to the register
  files' Liberty power, so the top's power and IR drop err high (review
  R40).
- `scripts/model_hold.tcl` repeats about eight lines of
  `scripts/flat_timing.tcl`'s netlist reading.
- The 7 hold buffers on shift paths sit behind `scan_in` ports, whose
  first flop is taken by placement whatever its clock arrival.
- `make handoff-tile handoff-top` in one command builds the top on the
  placed tile's views, because make takes the views folder when it
  starts: run the two targets as two commands, as `make signoff` does.
- The `fabric_reset` run releases `hresetn` at the falling `hclk` edge,
  1 ns after the rising edge, as the rest of the testbench does, and its
  sweep around the end of a commit commits the same taps each time, so it
  checks `FIRST_WINDOW` but not which window took the new taps.
- A fall of `hresetn` inside the setup window of an `hclk` edge can reach
  the synchronizer one edge late. The fabric reset then asserts at the
  third edge, and a commit whose acknowledge fell at that first edge loses
  its index as before the mend. The simulations do not model this.

## Use

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, `setarch` from util-linux, and the `signoff` command, which is the project's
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
| `make handoff-top` | the top's clock tree, routing with its extracted repair, fill, GDS and picture, as a command of its own after `make handoff-tile` |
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
