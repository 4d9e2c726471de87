r04: full sign-off from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 8a7be61, beside the locked
limits, in 13 minutes: synthesis, the layout to GDS and hand-off views, the sign-off command on the whole
block, and the project's own checks. The RTL and layout scripts are those of r02; only the bench had
changed (tests for the surviving mutants and the directed test of the second review's first case). The
layout is the same to the last figure as r02's, since the flow repeats exactly at a fixed thread count.

The verdict is SIGNOFF PASS, and the four own checks passed. ``runs/signoff.csv`` holds the figures
that this run recorded (it is written by the sign-off command under ``--record``), and later runs are
compared with it.

Sign-off report
---------------

::

    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lock         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  sdc          23 of 23 items passed
    PASS  size         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  structure    7 of 7 items passed
    SIGNOFF PASS ct_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks::

    scan chains: 5769 flops, lengths 813, 813, 813, 813, 813, 813, 810, 81; 10 synchronizer flops off the chains
    SCAN SHIFT PASS (seed 1)
    RESET X PASS on the RTL
    RESET X PASS on the final netlist
    VT SHARE PASS: 4.11% SLVT among logic cells, limit 35%
    floorplan check: passed (0 failures)
    4 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +71.0 ps
   * - hold slack, func and shift, FF
     - +5.7 ps
   * - setup slack, shift, SS
     - +786.6 ps
   * - clock skew, port-register skew, insertion delay (SS)
     - 52.4 ps, 21.0 ps, 283.0 ps
   * - power on the workload (typical corner)
     - 174.5 mW
   * - static IR drop
     - 2.61% (18.2 mV)
   * - utilization
     - 54.1%
   * - cells synthesized, placed
     - 25,217 and 33,558
   * - coverage, lines and branches
     - 99.1% and 98.5%
   * - mutants caught, all and control
     - 29 of 30 and 20 of 20
   * - DRC markers beyond a stock block's, router violations
     - 0 and 0

The one surviving mutant (the initialisation value of one tenant's one-over bit) can be shown by no
input sequence; the verification notes give the argument. Antenna rules do not exist in the kit, and no
hardened block, frozen start or committed view applies, so those checks had nothing to judge.

Repeat at commit 0f5ef52
-------------------------

After the make targets that named tools were renamed, ``make signoff`` ran again from a clean
checkout of commit 0f5ef52 in 11 minutes. The layout and every figure were the same, the record check
passed against ``runs/signoff.csv`` (18 of 18 figures), and the verdict was SIGNOFF PASS with 29 checks
passed. The four own checks passed again.
