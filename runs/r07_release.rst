r07: both versions from a clean checkout, and release 1.0
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 3b4ff6d with an empty build
folder, and again on a clean clone of commit aaa8fd8, which changed only a comment of the clock tree
stage's script. Each run synthesized and laid out the frozen version, made the ECO on its final
database, wrote both hand-off sets, ran the sign-off command on each version and the project's own
checks on each final netlist. It took 22 minutes 46 seconds on 15 cores the first time and 23 minutes
9 seconds the second. Both runs gave the same verdicts, the same figures and a byte-identical frozen
DEF, also identical to the earlier r05 build, so the flow repeats exactly at its pinned thread count.
The figures below hold for both, and commit aaa8fd8 is the frozen commit.

::

    SIGNOFF PASS ct_slice-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks, frozen version
    4 passed, 0 failed
    own checks, ECO version
    4 passed, 0 failed

``record`` was not applicable in these runs because they wrote ``runs/signoff.csv``, which holds the
figures of both versions and is committed with this record.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Frozen
     - ECO
   * - setup WNS, func, SS
     - +80.5 ps
     - +39.4 ps
   * - hold WNS, func and shift, FF
     - +7.6 ps
     - +7.6 ps
   * - setup WNS, shift, SS
     - +776.5 ps
     - +776.5 ps
   * - synthesized and placed cells
     - 25,217 and 30,321
     - 25,275 and 30,611
   * - standard-cell area
     - 4,844 um2
     - 4,870 um2
   * - utilization
     - 53.5%
     - 53.6%
   * - power on the workload run
     - 174.34 mW
     - 174.37 mW
   * - IR drop
     - 2.61%
     - 2.61%
   * - coverage, lines and branches
     - 99.1% and 98.5%
     - 99.1% and 98.5%
   * - mutants caught
     - 29 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - SLVT share of logic cells (own check)
     - 3.15%
     - 3.68%
   * - ECO size (frozen check)
     - -
     - 309 added, 19 removed, 0 resized, 0 moved, 507 nets rerouted

``r07_eco_plan.png`` is the plan picture of the ECO's final layout, drawn by
``scripts/layout_plan_picture.py`` as the README's picture of the frozen one. At this scale the two are
alike, since the ECO's cells fill free sites beside the CLOCK column.

Release
-------

With ``runs/signoff.csv`` in place, ``signoff run signoff/ct_slice.toml --release`` ran on the same
build for each version (10 minutes each), after each of the two runs. Both passed, the record check included, so release 1.0 is
signed off with nothing open.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run in this record: gate-level simulation with delays, capture mode of the scan chains, and
metastability, as listed in the verification notes.
