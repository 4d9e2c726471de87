r11: three versions from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit dbbf29b with an empty build
folder. It built the frozen version to GDS, the ECO on it, the grade from its own copy of the sources,
the three hand-off sets, and ran the sign-off command on each version and the project's own checks on
each final netlist. It took 40 minutes 14 seconds on 15 cores.

::

    SIGNOFF PASS ct_slice-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ct_slice_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
        not applicable: antenna, rebuilt, levels, faults, record
    own checks, frozen version      4 passed, 0 failed
    own checks, ECO version         4 passed, 0 failed
    own checks, 1.2 GHz grade       4 passed, 0 failed

Release 1.0 came out byte for byte as before: the frozen and the ECO final DEF equal those of the r07
build, and their rows of ``runs/signoff.csv`` did not change. The run wrote the grade's rows. The
release bars then passed again on both 1.0 versions of the same build, with the record check against
the committed figures:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade
---------

Every check of the grade passed but the four that need the reset run, which ends on the bench's
watchdog at 833 ps (verification notes, Speed grade):

::

    OPEN  bench        15 of 16 items passed
            fail run/test=resets: BENCH FAIL at 125100.4 ns: watchdog after 150000 clk cycles in test=resets
    OPEN  gatesim      22 of 24 items passed
            fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125100.4 ns: watchdog ...
            fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125100.4 ns: watchdog ...
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

In this run the stand-in with the longer watchdog still ran under the grade's own name, so the open
rows reached it and failed as rows under which nothing failed. It now has a configuration of its own
(``signoff/ct_slice_1g2_watchdog.toml``), and its checks ran again on the same build:

::

    PASS  coverage     3 of 3 items passed, 34 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  gatesim      24 of 24 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 160 s

Coverage is 99.1% of lines and 98.6% of branches, and 29 of 30 and 20 of 20 mutants are caught.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless marked)
     - Grade
   * - setup WNS, func, SS (worst path ``slow_ready`` to ``req_ready_q``)
     - +31.4 ps
   * - hold WNS, func and shift, FF (worst path ``req_action[10]`` to its input register)
     - +2.0 ps
   * - setup WNS, shift, SS
     - +665.3 ps
   * - clock latency, skew, port register skew
     - 273.9 ps, 39.3 ps, 18.1 ps
   * - synthesized and placed cells
     - 25,793 and 32,068
   * - standard-cell area, utilization
     - 5,008 um2, 53.9%
   * - power on the workload run at 833 ps
     - 208.33 mW
   * - IR drop, worst rail, edge pad rows fed
     - 2.17% (15.2 mV)
   * - router markers, DRC, LVS
     - 0, clean, clean
   * - outline, pins and pin order against the ECO version's final DEF
     - unchanged
   * - SLVT share of logic cells (own check)
     - 9.44%

The paths on both sides of the macros and of the select stage after routing (flow timing):

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
   * - ``slow_ready`` to ``req_ready_q``
     - +30.0
   * - slow-path registers to pins
     - +47.8
   * - select stage
     - +44.4
   * - 256x64 read to the age-key registers
     - +60.3
   * - 256x128 read to the key compare
     - +136.2
   * - quota file read
     - +61.8
   * - writes into the 256x64, 256x128 and quota file
     - +92.1, +124.0, +73.3

The scan chains of the grade are whole in this run: chain 6 holds 810 flops and the others 813, with
the pclk chain at 81. Before the chain walk followed repair buffers, the clock tree stage's re-stitching
had left 627 flops of chain 6 off every chain in a local build, which the scan shift check caught
(``627 flops differ between the report and the netlist``).

``runs/r11_grade_plan.png`` is the plan picture of the grade's final layout. The macro field and grid
are release 1.0's.

Not run in this record: ``signoff run --release`` on the grade, since it is open; delays in gate-level
simulation, scan capture and metastability, as for release 1.0.

Repeated at a612d89 (r12)
-------------------------

``make signoff`` ran again on a clean clone of commit a612d89, which adds the stand-in's own
configuration and the records, without ``--record``. It took 35 minutes 15 seconds and exited with
status 0. The record check passed on every version against the committed figures, and the grade's
final DEF is byte for byte that of r11.

::

    SIGNOFF PASS ct_slice-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN ct_slice_1g2 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
        not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL ct_slice_1g2_watchdog (not signed off): 4 passed
    own checks, frozen version      4 passed, 0 failed
    own checks, ECO version         4 passed, 0 failed
    own checks, 1.2 GHz grade       4 passed, 0 failed
