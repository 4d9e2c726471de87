r13: release 1.1, the 1.2 GHz grade signed off with the locked bench
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 3c22fc9 with an empty build
folder. That commit holds the locked bench whose reset run has a watchdog of 200,000 ``clk`` cycles,
the pending list with no row, and no watchdog stand-in. The run built the frozen version to GDS, the
ECO on it, the grade from its own copy of the sources, the three hand-off sets, and ran the sign-off
command on each version and the project's own checks on each final netlist. It took 36 minutes 5
seconds on 15 cores and exited with status 0.

::

    SIGNOFF PASS ct_slice-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks, frozen version      4 passed, 0 failed
    own checks, ECO version         4 passed, 0 failed
    own checks, 1.2 GHz grade       4 passed, 0 failed

The run wrote the figures of all three versions to ``runs/signoff.csv``, and the file came out equal
to the committed one: no row changed.

Release bars
------------

``signoff run --release`` then ran on the same build for each version, with the record check against
the committed figures. Three runs side by side ran out of memory (the kernel ended the frozen and the
grade's runs); they were run again one after the other, and the ECO's, which had finished, stands.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Compared with r11
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen
     - ECO
     - Grade
   * - final DEF
     - byte for byte that of r11 (and so of r07)
     - byte for byte that of r11 (and so of r07)
     - byte for byte that of r11 and r12
   * - final GDS
     - equal record for record to r11's apart from the library and structure dates
     - the same
     - the same
   * - ``runs/signoff.csv`` rows
     - unchanged
     - unchanged
     - unchanged
   * - bench runs passing
     - 16 of 16
     - 16 of 16
     - 16 of 16 (15 of 16 in r11)
   * - gate simulation, synthesized and final netlists
     - 24 of 24
     - 24 of 24
     - 24 of 24 (22 of 24 in r11)

The grade's function checks
---------------------------

These come from the grade's own sign-off run; no stand-in ran.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, r13)
     - Grade
   * - bench runs
     - 16 of 16 items, the reset run included (ends at 146.0 us, after 175,099 ``clk`` cycles)
   * - gate simulation
     - 24 of 24 (every run from seeds 1 to 3 and all-ones, on the synthesized and final netlists)
   * - line coverage
     - 99.1% (647 of 653)
   * - branch coverage
     - 98.6% (277 of 281)
   * - mutants caught, all modules
     - 29 of 30 (2 set aside by the command's rule)
   * - mutants caught, control logic
     - 20 of 20 (1 proved equivalent, 4 set aside by the command's rule)
   * - ``cycles_per_kop``, ``hit_latency_cycles``, fairness deviation
     - 2000, 6, 12%

The survivor is the initial value of the one-over bit of tenant 130 (``ct_quota.sv`` line 262), the
same survivor as in release 1.0, which no input sequence can show (verification notes, Coverage and mutants).

The grade's physical figures are those of r11, from the same DEF: setup +31.4 ps at SS (``slow_ready``
to ``req_ready_q``), hold +2.0 ps at FF, IR drop 2.07% on VDD and 2.17% on VSS with the chip's pad rows
across the north and south edges, power 208.33 mW, 25,793 synthesized and 32,068 placed cells,
utilization 53.9%, SLVT 9.44% of logic cells, DRC and LVS clean.

Release 1.0's figures from this run are those of r07: frozen setup +80.5 ps, ECO +39.4 ps, hold
+7.6 ps on both, IR 2.61%, coverage 99.1% and 98.5% on both, mutants 29 of 30 and 20 of 20 (frozen),
30 of 30 and 20 of 20 (ECO).

Not run in this record: delays in gate-level simulation, scan capture and metastability, as for
release 1.0.
