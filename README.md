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

![Routed top level](runs/29_top_routed.png)

The routed top level: tiles `u_tile0` to `u_tile3` in the south row, `u_tile4`
to `u_tile7` mirrored in the north row, and the macro spine between them.

## Status

Version 1.3, the 937.5 MHz grade, is the latest release (commit `3d7684d`,
run 29, runs/29_release_1_3.rst). It adds spare cells to both levels and a
repeatable build to release 1.2. `make signoff THREADS=8` built it from a
clean checkout beside the locked limits, and sign-off passed at both
levels, also with `--release`. The figures below come from that build.

Every flow stage repeats. The tile's GDS and final DEF of run 29 are
byte-equal to those of runs 27 and 28, and the top's to those of two more
builds from the same stage inputs (run 29, section 3). The detailed
placer's mirroring pass, which visits nets in an order hashed by address,
is left out of the flow, every OpenROAD session runs without address
randomization, and the GDS carries no dates (specification 12.5). The
hand-off manifest gives the SHA-256 of each level's GDS and final DEF
(runs/29_handoff_manifest.txt).

Both levels carry groups of spare cells for a fix in metal only: a scan
flop, two inverters, two NAND2, two NOR2, an XOR2, an AOI21, an OAI21 and
an AO22 as a select, tied low and fixed before global placement. The tile
holds 12 groups, which is what its start utilization window leaves
(62.999% against 63%), and the top 25. Every row site lies within 47 um
of a spare of each kind, 27.3 um in the tile and 45.3 um at the top
(specification 11.7, integration notes 7.3).

Versions 1.2 (`b4912eb`) and 1.3 (`3d7684d`) build the 937.5 MHz grade,
and their layouts also meet the 885.4 MHz grade (`make base-grade`).
Versions 1.1 (`c42b5d4`, runs 18 and 19) and 1.0 (`27546b8`) are the
builds of the 885.4 MHz grade at their own commits. A released version is
not changed, and each release builds from its own commit.

The table gives run 29's figures at 1066.7 ps (937.5 MHz) and at
1129.4 ps (885.4 MHz) on the same layout, beside release 1.2's (run 22).
Timing is at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics
unless a corner is named. Figures marked *est.* rest on the tile's
abstract and timing views or on the register files' typical-only models.

| Target | Limit | Release 1.3 (run 29), 1066.7 ps | Run 29, 1129.4 ps (same layout) | Release 1.2 (run 22), 1066.7 ps |
| --- | --- | --- | --- | --- |
| Core clock | 1066.7 ps goal; 1129.4 ps longest | setup +55.9 ps tile, +95.1 ps top (*est.*) | setup +118.6 ps tile, +126.4 ps top (*est.*) | +53.8 ps tile, +119.9 ps top |
| Hold | 0 ps or more | tile +22.9 ps SS, +4.6 ps FF; top +25.0 ps SS, +2.5 ps FF (*est.*) | the same | tile +7.2 ps FF, top +3.7 ps FF |
| Clock-pin slew at TT | 60 ps | tile 36.1 ps, top 35.3 ps | the same | tile 29.6 ps, top 39.5 ps |
| Port-register skew at the top | 5% of the period | 44.3 ps of 53.3 ps | 44.3 ps of 56.5 ps | 40.1 ps of 53.3 ps |
| Scan shift (100 MHz) | met | setup +3,290 ps tile, +4,562 ps top; every chain flushed: tile 4 of 4, top 17 of 17 through 286 lock-up latches | | every chain flushed |
| Line and branch coverage | 90% | 100%, 100% at both levels | | 100% |
| Engine throughput | at least 0.75 | 0.75 decisions per cycle per engine (bench `workload`) | | 0.75 |
| Tile outline | at most 6,610 um2 | die 81.27 x 81.27 um (6,604.8 um2); 62.999% start utilization with the spares, 66.6% routed | | the same die; 62.7% and 66.5% |
| Top outline | at most 86,900 um2 | die 365.09 x 237.87 um (86,844.9 um2), 9.88 um channels | | the same |
| Spare cells | | tile 12 groups (132 cells and 12 ties), top 25 groups (275 and 25); reach 27.3 and 45.3 um (at most 47 um) | | none |
| SLVT share | at most 32% per level | tile 7.0%, top 4.0% | | tile 6.9%, top 4.0% |
| Mutants caught | 26 of 30, 14 of 20 control | at `--release`: tile 30 of 30 and 15 of 20, top 27 of 30 (one set aside by sign-off) and 16 of 20 | | top 26 of 30, tile 29 of 30 at a release |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.28%, top 1.66%, together 1.945% on VSS (*est.*) | | together 1.995% on VSS |
| Hold buffers at the top | at most 1,000, 100 on shift paths | 470 HB4xp67 delay cells, 6 of them on shift paths | | 955 BUFx2, 15 on shift paths |
| DRC, LVS, routing | clean | both levels pass | | both pass |
| Power in the workload | | tile 12.96 mW, block 246.87 mW (*est.*); top logic 11.84 mW | tile 12.23 mW, block 234.63 mW (*est.*), each tile counted at its own 1129.4 ps run; top logic 11.17 mW | tile 12.97 mW, block 246.98 mW |

What release 1.3 changes against release 1.2, with the report behind each:
- Spare cells in both levels (review R67). The top's clock tree gives each
  spare flop a buffer of its own beside it, because two south-channel
  spare flops on the middle channel's tap read 234 ps of clock slew at TT
  in run 27.
- A repeatable build (reviews R65 and R66). Runs 21 and 22 mirrored 6053
  and 6054 top instances in one stage with equal inputs, and run 26's two
  builds 12002 and 12003 tile instances with addresses fixed.
- The top's hold repair uses the kit's delay cells HB1xp67 to HB4xp67
  (review R71). Run 28, with BUFx2 alone, took 1,069 hold buffers.
- The main testbench carries the two minimum cases (review R68, run 24),
  so a release counts them.
- The base grade counts each tile at the power of the tile's own run at
  1129.4 ps (review R69).

Still open:
- The tile holds 132 spare cells, 0.45% of its cells, because the start
  utilization window leaves 16.2 um2.
- The top's worst setup path fell from +110.4 ps (run 28) to +95.1 ps: the
  wire ahead of the output buffer of `scan_out[14]` was routed longer and
  reaches it with 167 ps of slew at SS. That slew lies under the 320 ps
  limit, so no repair acts on it.
- The middle channel's tap of ungated flops arrives 8.9 ps earlier since
  the spare flops left it, and the rise of run 28's hold buffers behind
  the input ports from run 27 (657 to 746) was not traced (review R71).
- The tile's five control survivors (91, 92, 93, 105 and 107 in
  `rtl/mlse_tile.sv`) changed no port of the top in 12 random runs of
  300 us each, and no proof was run (runs/22_release_1_2.rst). The top's
  survivors 9, 14 and 25 are proved equivalent at the ports.
- Six stage databases per pair of builds differ in a few hundred bytes
  while their objects, guides, access points and wires compare equal, and
  the differing bytes were not decoded (run 27).
- The input stage leads the balanced groups by 30.9 ps at SS in run 29,
  against 24.2 ps in release 1.2 and 36.3 ps in release 1.1.
  runs/25_clock_groups.rst gives the cause of release 1.2's figure, and
  run 29's was not analysed. Every target of the tree holds.
- Sign-off adds the limits' macro power (1.1 and 1.8 mW) to the register
  files' Liberty power, so the top's power and IR drop err high (review
  R40).
- `scripts/model_hold.tcl` repeats about eight lines of
  `scripts/flat_timing.tcl`'s netlist reading.
- 5 of the 6 hold buffers on shift paths sit behind `scan_in` ports, whose first
  flop is taken by placement whatever its clock arrival.
- `make handoff-tile handoff-top` in one command builds the top on the
  placed tile's views, because make takes the views folder when it
  starts: run the two targets as two commands, as `make signoff` does.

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
