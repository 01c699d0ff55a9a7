.. ===========================================================================
.. 10_top_clock_tree.rst: top rebuilt with its own clock trunk
.. ===========================================================================

=======================================
Run 10: Top Rebuilt with Its Own Trunk
=======================================

1. Run
======

The top was built again from synthesis on commit ``07bdc04`` with the RTL
change of ``1bfcfff`` (constant window-base bits), the clock trunk of
specification section 10.3, the repair after the detailed route in the
routing session (``flow/mlse_top/route.tcl``), M8 and M9 straps at a 6 um
pitch, and no slew margin at global route. The command was
``make handoff-top THREADS=8`` against the tile of run 08, followed by
``signoff run signoff/mlse_top.toml --record``. The trunk was first tried on
run 09's placement, and those trials are given in section 2.

2. Clock Tree Trials
====================

Run 09's tree builder treated the 100 clock gates as macro sinks::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                     with maximum cluster diameter of 162.5 um.

The gates' clock pins were reached between 262 and 482 ps at SS, while each
gate's own leaf tree spread its registers by less than 15 ps. The skew came
from the tree above the gates. The trials below were run on run 09's placed
database, each judged at the clock tree stage on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Register groups at SS
     - Result
   * - tree builder, gates clustered by 6 within 30 um, tiles off the tree
     - 321 to 470 ps
     - dropped, the tree builder still leaves 150 ps between gates
   * - own trunk, balanced to the latest group in each round
     - 460 to 480 ps after 12 rounds
     - dropped, each round's overshoot raised the target by about 8 ps
   * - own trunk, no balancing
     - 151 to 391 ps
     - the spread is the depth of the leaf trees, 1 to 168 registers
   * - own trunk, fixed target, ICGx3 on gates with leaf trees
     - 377 to 404 ps, 418 delay buffers
     - kept; 2,884 hold buffers at the tree's repair (4,005 in run 09)

3. Results
==========

The figures of run 09 and run 10 are compared in the table below. Run 10's
come from the flow's stage reports (``make timing-cts-top``, the
``eco-top`` stage) at each stage named.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 09
     - Run 10
   * - top register skew at SS, TT, FF, after the tree
     - 170.5 ps at SS (final)
     - 27.7, 20.8, 23.8 ps
   * - top register skew at SS, TT, FF, routed and repaired
     - 170.5, 126.9, 102.7 ps
     - 32.7, 30.4, 32.4 ps
   * - mean register arrival at SS, routed
     - 401.2 ps
     - 356.2 ps
   * - largest offset of a tile's mean register from the top registers
       that feed it, routed, at SS, TT, FF
     - 96.3 ps at SS (latest register)
     - 16.5, 11.3, 8.0 ps
   * - delay buffers of the trunk's balancing
     - 
     - 370, in 3 rounds
   * - hold buffers at the tree, global route, after routing
     - 4,005, 468, 9
     - 2,489, 111, 21
   * - worst clock-pin slew at TT, routed
     - 37.7 ps
     - 44.7 ps
   * - setup and hold, routed and repaired, SS
     - +168.2, +14.5 ps
     - +174.8, +11.0 ps
   * - hold at FF, routed and repaired
     - -2.3 ps
     - +1.8 ps
   * - setup at SS and hold at FF in ``shift``
     - 
     - +4,606.7, +13.6 ps

The hold buffers of the final databases are counted by the first class of
endpoint that each reaches (``scripts/hold_buffers.py``) in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Endpoint class
     - Run 09
     - Run 10
   * - register-file inputs
     - 2,297
     - 731
   * - top flops, from top logic
     - 768
     - 658
   * - top flops, from input ports
     - 479
     - 507
   * - shift paths only (SI pins)
     - 971
     - 725
   * - tile inputs
     - 1
     - 0
   * - all
     - 4,516
     - 2,621

The register-file inputs lost two thirds of their buffers, which the skew
between the macros' clock pins and the registers that drive them had
caused. Those left come from the macros' library hold of 50 ps at every
corner on their typical-only view. The input ports keep theirs, because an
input delay of 0 ps counts from the mean clock arrival, where the input
stage's registers sit. The shift paths and the paths between top flops
lost a sixth and a quarter: with every group within 33 ps, the 5% early and
late derates on about 300 ps of clock path below the trunk's centre still
leave 25 to 35 ps to cover on a direct flop-to-flop path.

4. Repair after Routing
=======================

Detailed routing took 41 minutes to 0 violations. The repair on the routed
top's own extraction then read::

    [INFO FLW-0372] route: round 1, hold -2.8 ps, 6 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [INFO FLW-0373] route: round 1 added 22 cells; 18118 nets changed their wires;
                    reroute 21.5 minutes, 0 violations
    [INFO FLW-0372] route: round 2, hold 1.8 ps, 0 slew and 0 capacitance violations

The second ``detailed_route`` of the session took 21.5 minutes, against 96
for the full reroute of run 09, and converged from 158 violations. It is
not an ECO that touches only the changed nets: it visits every routing
region again, and 11,202 of the 18,096 nets present before it came back
with a different wire length, part of which is the patches that the
extraction had dropped (section 5). The repair therefore times the result
again on a fresh extraction, and the ``eco-top`` stage passed at SS, TT
and FF in both modes.

5. Sign-off
===========

``signoff run signoff/mlse_top.toml --record`` on the result met all five
rows that run 09 had left in ``signoff/pending``, each now reported as
"nothing fails under the pending row". The figures before and after are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 09
     - Run 10
   * - IR drop, VDD and VSS
     - 2.06%, 2.60%
     - 1.38%, 1.62%
   * - port registers' largest offset from the mean, SS, TT, FF
     - 98.8, 75.1, 61.6 ps
     - 13.4, 12.6, 16.6 ps
   * - worst slew, SS and FF
     - 323.3, 330.6 ps
     - 312.5, 298.2 ps
   * - hold at FF
     - -2.3 ps
     - +1.8 ps
   * - setup at SS
     - +167.1 ps
     - +175.3 ps
   * - ``rtl`` registers
     - 12 of 3,282 differ
     - pass
   * - power in the workload
     - 230.5 mW
     - 229.8 mW

The run failed elsewhere::

    FAIL  routing      5 of 21 items passed
            fail rules/Min_Area/M2: 13281 ...
            note: no wire has a patch: extract_parasitics drops them, so write
                  the database and the DEF before it
    FAIL  drc          2 of 8 items passed
            fail rule/V1.M2.EN.2: 11244 of 'enclosure of V1 by M2 on one side : 5nm'
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS

``route.tcl`` wrote ``eco.odb`` after its last extraction, which drops the
router's patches from every wire. It now writes each routed state before
extracting it, and counts the changed nets against the first route with its
patches. The count of 18,118 in section 4 was therefore too high: the
second route restored the patches that the first extraction had dropped.
Counted against the first route, the same repair changed the wires of 81
of 18,096 nets (run 11). The
``levels`` item also failed, because the tile's sign-off report predates
the RTL change. The corrected route stage is part of run 11.

6. Open
=======

The second detailed route walks every region, which takes 21.6 minutes
for the 22 added cells. The trunk's balancing pads
every gate's branch separately, so the delay buffers lie below the point
where branches part and add to the derated clock path on both sides of a
hold check.
