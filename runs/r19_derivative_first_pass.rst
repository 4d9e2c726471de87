r19: the 8-way derivative's first full pass
===========================================

The derivative (``ct_slice_w8``) is the second base's RTL with the top's ``WAYS`` default set to 8,
laid out with the second base's flow settings in an outline of its own. Three layout passes ran with 8
threads in one build folder. Pass a and b used the plan's outline, and pass c used the outline computed
from pass b. The sign-off command then ran on pass c, once without and once with ``--record``.

Synthesis
---------

Synthesis gave 23,111 cells, 1.8% above the 22,700 that the plan scaled from the second base, and 5,112
registers. By instance name in the netlist, against the second base's 25,879:

.. list-table::
   :header-rows: 1

   * - Cells
     - Second base (10 ways)
     - Derivative (8 ways)
   * - way registers and gates (``g_way``)
     - 1,990
     - 1,592
   * - bucket state (``u_bucket_state``, 30 against 24 status bits a bucket)
     - 1,076
     - 813
   * - select, forward
     - 310
     - 297
   * - queues, quota unit, registers, hash, request and APB side, write path, resets
     - 2,487
     - 2,487
   * - unnamed logic (compare, select and write-path gates)
     - 20,016
     - 17,922
   * - all
     - 25,879
     - 23,111

Each way's own logic goes with the way (0.80 of the 10-way count), while the units that do not follow
the way count are unchanged, so the whole scales by 0.893. The plan took 0.878 from the first synthesis
of release 1.0 (r01), whose fixed units were smaller. The sign-off command's size check gives 23,102
cells, buffers and ties aside, against the 45,400 planned.

Pass a: the quota file's pins
-----------------------------

On the plan's outline (core 250.72 x 167.13 um), placement reached 52.4% with setup +3.1 ps (flow
estimate), and global routing left no edge short of tracks (605 tracks over the adjusted capacity on
602 edges after repair, as at 10 ways). Detailed routing did not close. After its last round 319
violations were left (184 metal spacing, 78 shorts and 51 end-of-line keep-outs on M4, the rest on M5
and dead ends), and extraction then refused the layout, so the pass stopped before GDS. The router's
lines are in ``tools/logs/w8_first_pass.txt``.

Every marker lay on the quota file's west edge, at x = 127.49 to 127.51 um over its whole height, each
between a signal net and VDD or VSS on M4. The file's pins are 24 nm squares at its edge with its M4
supply bars 48 nm inside it. The macro placement puts the CLOCK column on the site grid only, and at
8 ways its west edge fell exactly on an M5 track (127.440 um, a track at 0.012 um plus 0.048 um steps),
so the router reached each pin by a via from above whose M4 end touched the bars. At 10 ways the same
edge lies midway between two tracks (114.696 um) and every pin is reached along M4. The congestion map
was that of the second base, with the crowded gcells in the channels of ways 2 and 3 and of ways 4 and
5 and below the status macro, and none at the quota file.

Fix: the macro placement moves the CLOCK column east by whole sites until its west edge lies midway
between M5 tracks (four sites, 0.216 um, at 8 ways; none at 10 ways, so every earlier version keeps its
macro places).

Pass b and the outline
----------------------

On the same outline, with the column at 127.656 um, detailed routing ended with 0 violations, and the
flow's final timing gave setup +17.7 ps and hold +13.3 ps. The routed layout held 22,509 um2 of cells,
taps, spares and macros (fill and decap aside), 53.7% of the core. At 54% that is 41,763 um2, which on
the row grid (an even number of rows, so that 1.5 times the height is a whole number of sites) is
(``scripts/check_floorplan.py --outline-at 54``):

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (um2)
   * - core
     - 250.290 x 166.860
     - 41,763.389
   * - die (2.16 um margin each side)
     - 254.610 x 171.180
     - 43,584.140

The outline is fixed from pass c on.

Pass c: the first full pass
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass c
   * - placement, flow estimate
     - 52.6% (floorplan check), setup +11.6 ps
   * - global route
     - no edge short of tracks; 577 tracks over the adjusted capacity on 574 edges
   * - detailed route
     - 0 violations
   * - flow, final (extracted)
     - setup +10.0 ps, hold +8.5 ps, TNS 0
   * - floorplan check, routed
     - passed; utilization 54.0%; west pins up to 38.076 um, 2.916 um below way 0's 256x64 at 40.992 um
   * - spare report
     - 798 spares and 57 tie cells in 57 clusters (16 at the ways' match and owner registers), 2.54% of
       the other 31,433 placed logic cells; farthest logic cell 26.2 um (a clock buffer); 54.0% with
       the spares, 53.7% without
   * - macro clock report
     - 19 pins, each behind its own gate; lead -9.0 to +64.3 ps; pin slew at most 27.9 ps; worst enable
       slack +107.0 ps (flow, SS)

The sign-off command on pass c (``signoff run signoff/ct_slice_w8.toml``) passed every check but the
record check, which had no row of ``ct_slice_w8`` yet:

::

    PASS  slack        36 of 36 items passed, 119 s
    PASS  frozen       1 of 1 items passed, 222 s
    PASS  power        4 of 4 items passed, 767 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  mutants      2 of 2 items passed, 892 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ct_slice_w8 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The same run with ``--record`` then wrote the derivative's 16 main figures to ``runs/signoff.csv``, left
the rows of the six earlier versions as they were, and passed (7 minutes 39 seconds):

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ct_slice_w8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Derivative, pass c
     - Second base (r17)
   * - setup at SS, functional mode
     - +11.9 ps, ``g_way[3]`` 256x64 read to its age-key register
     - +33.6 ps
   * - hold at FF
     - +13.6 ps
     - +8.8 ps
   * - scan shift mode, setup at SS
     - +651.3 ps
     - +644.2 ps
   * - clock skew; port skew
     - 58.2 ps; 18.8 ps
     - -
   * - workload power at TT
     - 130.6 mW (macros 121.0 with the fixed 96.6 mW for IR; internal 26.5, switching 5.0, leakage 2.4;
       clock 2.5, sequential 2.9, combinational 4.2)
     - 160.7 mW
   * - static IR drop
     - VDD 1.18% (8.23 mV) at the quota file (131.4, 152.4 um); VSS 1.04% (7.31 mV)
     - 1.05% and 1.27%
   * - DRC; LVS
     - 0 beyond the stock markers; clean
     - 0; clean
   * - coverage
     - 99.1% of lines, 98.6% of branches
     - 99.1% and 98.6%
   * - mutants
     - 30 of 30, and 20 of 20 in control
     - 29 of 30 and 20 of 20
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - die; utilization
     - 43,584 um2; 53.96%
     - 52,262 um2; 54.8%
   * - pin order (frozen check against the second base's final DEF)
     - 0 changes
     - -

The worst setup path is a 256x64 read, whose macro pins reach leads of 17 to 49 ps of the 50 ps aimed
at. The pad rows, laid out from the north edge with a VDD row centred on it, put the worst VDD drop at
the quota file at the top of the CLOCK column, 1.18% against 3%.

The project's own checks (``make own-checks-w8``) passed: scan shift over all eight chains (5,216
flops, the 114 spare flops among them), the reset check on the RTL and the final netlist, an SLVT share
of 6.23%, and the floorplan check. The bench at 8 ways on the derivative's RTL (``make bench-w8``)
passed its twelve runs.

Bad inputs
----------

- The spare script, run on pass c's database after its IO placement with way 3's 256x128 removed,
  stopped: ``spare cells: cannot count the ways, key macros of ways {0 1 2 4 5 6 7}``.
- The floorplan check, run on a copy of pass b's final DEF with the west pins spread at 0.48 um, failed:
  ``west pins reach 52.611 um, above the lowest macro edge at 41.232 um``.

Not run
-------

``signoff run --release`` was not run: the derivative's outline band and release come later. Pass a
and b reached no sign-off run.
