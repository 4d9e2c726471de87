Verification
============

The slice is verified against the interface note by a self-checking testbench, a Python reference
model, equivalence proofs of every netlist, and short checks of our own on the layout. The sign-off
command runs the bench on the RTL, the synthesized netlist and the final netlist, and judges coverage
and mutants. This note says what each part covers and how each check of our own was seen to fail.

Reference model
---------------

``model/ct_model.py`` runs operations one at a time in acceptance order, as the interface note
specifies, with the hash, the table, CLOCK hands, counts, limits, registers and the ECO policy behind a
flag. ``tests/test_model.py`` holds twelve directed tests of its rules and replays each vector file.
``model/make_vectors.py`` writes the vector files in ``tests/cases/`` (basic, quota, age), which the
bench plays to cross-check its own scoreboard against the model. Two deliberately broken rules (a
tie-break of the own-oldest choice and the reference clearing of the sweep) failed five and two of the
tests.

Testbench
---------

``tb/ct_slice_tb.sv`` was written from the interface note, not from the RTL. Its scoreboard predicts
every response, slow-path record and register read. Only module processes drive the design's inputs,
because class tasks that drove them raced with the design's registers in Verilator. Every run has a
watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained mixed traffic at full offered load; throughput, hit latency, activity for power
   * - ``vectors``
     - the three vector files, against the file and the scoreboard
   * - ``same_bucket``
     - every ordered pair of operations back to back on one bucket, two and three deep (DR-1)
   * - ``own_oldest``
     - repeated own-oldest evictions with counts read back (DR-2)
   * - ``fairness``
     - several tenants over quota with referenced entries (DR-3), and the credit forwarded to the next
       slot (R2-1)
   * - ``phase``
     - requests offered in both slot phases (DR-4), present-key insert at the limit (DR-5)
   * - ``resets``
     - each reset at every offset of a transfer and an APB access, both together, the first access after
       each, ``presetn`` during a waiting quota access (DR-7, R2-2, R2-3)
   * - ``age``
     - epoch wrap, renew, remove, AGE_NONE, up to WAYS AGE operations per bucket (DR-9, R2-4)
   * - ``backpressure``
     - random stalls on both output streams, queues full
   * - ``apb_traffic``
     - registers, quota accesses, counters and FLUSH during traffic, PSLVERR cases
   * - ``table``
     - every bucket's CLOCK hand and every tenant's over-quota state
   * - ``quota``
     - every tenant one and two over its limit across a neighbour's credit and limit write

The bench prints three figures: ``cycles_per_kop`` (2000 against a limit of 2000),
``hit_latency_cycles`` (6 against 7) and ``fairness_deviation_pct``. The fairness criterion is that,
over the inserts into full buckets, each over-quota tenant's share of the evictions lies within 15
points of its share of the over-quota entries, no insert from a tenant under quota is rejected while
its bucket holds an over-quota entry, and no tenant under quota loses an entry to another tenant. The
measured deviation is 12 points.

Coverage and mutants
--------------------

Over the twelve runs the RTL's lines are 99.1% covered and its branches 98.5%. The mutant check caught 29
of 30 mutants over all modules and 20 of 20 in control logic. The one survivor inverts the value that
initialisation gives to one tenant's one-over bit. No input sequence can show it, because a tenant's
over-quota bit is set only by a recompute, which rewrites the one-over bit too, and while the over-quota
bit is clear the one-over bit reaches no output. The initialisation of that bit is therefore redundant
logic, and it is kept, since the design is not changed to remove a mutant.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Seen to fail on
   * - ``make scan-shift``
     - a pattern shifted through every chain of the routed netlist returns at the chain length with the
       chain's polarity, and every flop holds its bit
     - a netlist copy with one scan input cut, and a chain report with two flops swapped
   * - ``make reset-x``
     - from unknown flops and memories, no control output is unknown from the end of reset
       synchronization on, in the RTL and the final netlist
     - an RTL copy with one queue valid reset removed
   * - ``make vt-share``
     - SLVT at most 35% of logic cells (the share over all cells, fill and taps included, is printed too)
     - a DEF copy with 40% of the cells renamed to SLVT
   * - ``make floorplan-check``
     - utilization, macro columns and orientation, halos, pin edges and order, eight chains each within
       one clock domain, routing layers
     - a DEF with a macro turned and moved and pins swapped, a chain report with a ninth chain and a
       mixed chain, settings with M8 as top routing layer
   * - constraint check in the flow
     - every endpoint constrained, every pattern of the SDC matches
     - an SDC copy naming a register that does not exist
   * - floorplan hook of the flow
     - no overlapping macro, no open supply pin
     - a database with two overlapping macros and one supply pin taken off its net
   * - equivalence of the placed netlist
     - the placed and stitched netlist equals the RTL with ``scan_en`` low
     - a netlist copy with one NAND2 changed to a NOR2

Not checked
-----------

- Scan capture mode is not simulated, and the scan shift runs without delays.
- Metastability is not simulated; the synchronizers and the minimum reset lengths rest on the crossing
  structure that the sign-off command checks and on the derivation in the interface note.
- The bench accepts either outcome where the interface note leaves one open: a write cut by a reset may
  land or not, and a read cut by a core reset may return PSLVERR, the old value or the reset value.
- The slot-rate check of the bench is off during quota and CTRL accesses and in the resets run.
