r15: release 1.2, the base with spare cells and the tenant guard in metal
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 2db5e11 with an empty build
folder. The run built the frozen version to GDS, the ECO on it, the grade from its own copy of the
sources, the release 1.2 base with its spare cells, and the tenant guard on the base's final database,
then the five hand-off sets, the sign-off command on each version and the project's own checks on each
final netlist. It took 66 minutes 11 seconds on 15 cores and exited with status 0.

::

    SIGNOFF PASS ct_slice-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2s-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2s-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks, frozen version                4 passed, 0 failed
    own checks, ECO version                   4 passed, 0 failed
    own checks, 1.2 GHz grade                 4 passed, 0 failed
    own checks, release 1.2 base              4 passed, 0 failed, spare report passed
    own checks, release 1.2 metal version     4 passed, 0 failed, spare report passed

The scan shift check on both release 1.2 versions shifted all eight chains (5,899 flops, the 130 spare
flops among them) and compared every flop. The run added the rows of the two new versions to
``runs/signoff.csv`` and left the rows of the three earlier versions as they were.

Release bars
------------

``signoff run --release`` then ran on the same build for each new version, one after the other, with
the record check against the figures just written.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice_1g2s-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice_1g2s-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of 2db5e11 with an empty HOME, beside the release runs) passed its 15
checks in 20 minutes 39 seconds, the change's function group among them.

Releases 1.0 and 1.1 unchanged
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen
     - ECO
     - Grade
   * - final DEF
     - byte for byte that of r13
     - byte for byte that of r13
     - byte for byte that of r13
   * - final GDS
     - equal record for record to r13's apart from the library and structure dates
     - the same
     - the same
   * - ``runs/signoff.csv`` rows
     - unchanged
     - unchanged
     - unchanged

Release 1.2
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless marked)
     - Base
     - Metal
   * - setup at SS, functional mode
     - +19.1 ps
     - +19.1 ps
   * - hold at FF (``req_action[14]`` into ``u_request_in.in_action[14]``)
     - +8.7 ps
     - +8.4 ps
   * - scan shift setup at SS
     - +655.6 ps
     - +655.6 ps
   * - cells, synthesized and placed
     - 25,793 and 36,909
     - 25,663 (the change's RTL) and 36,909
   * - utilization
     - 54.7% (54.4% without the spares, spare report)
     - the same
   * - spares (spare report)
     - 910 in 65 clusters, 2.53% of the 35,934 other placed logic cells; farthest logic cell 27.3 um
     - 92 in use: 91 gates and the owner flop
   * - frozen check
     - outline, pins and pin order equal to the grade's final DEF
     - base layers, pins, pin order, outline, V7, M8, V8 and M9 unchanged; 1 cell renamed (1 added,
       1 removed), 0 resized, 0 moved, 183 nets rerouted
   * - IR drop, power
     - 2.17% (15.2 mV), 209.2 mW
     - 2.17% (15.2 mV), 209.2 mW
   * - coverage, mutants
     - 99.1% (647 of 653) and 98.6% (277 of 281); 29 of 30 and 20 of 20
     - 99.1% (649 of 655) and 98.6% (279 of 283); 29 of 30 and 20 of 20
   * - bench, gate simulation, DRC, LVS
     - 16 of 16, 24 of 24, 0, clean
     - 16 of 16, 24 of 24, 0, clean
   * - SLVT share (own check)
     - 8.1% of logic cells
     - 8.1% of logic cells

The worst setup path of the metal version is an APB crossing register, not the select stage; the flow's
own timing had the select stage 11 ps lower after the patch (r14), which the sign-off command's
extraction does not show. The hold margin at the request inputs rose from +2.0 ps in the grade to
+8.7 ps, with the repair margin at 20 ps in place of 10.

The surviving mutant of both versions is the initial value of one tenant's one-over bit (tenant 130),
the survivor of the frozen version and the grade, which no input sequence can show. The metal stage's
report lists the 91 spare gates and the owner flop it used and every net it cut or made; a GDS
comparison of the two versions finds changes on M2 to M7 and in the via cells of V1 to V6 (whose
landing shapes put M1 among the changed masks in the frozen check), and none on M1 wires, V7, M8, V8 or
M9.

The layout picture ``r15_spares.png`` shows the base with its spare cells and clusters marked.
