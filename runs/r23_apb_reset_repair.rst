r23: the APB side's repair in releases 1.3 and 1.4
==================================================

The locked bench's reset run now sweeps 40 ``presetn`` pulses over a back-to-back APB access that waits
for the acknowledge of the access before it, with the master in reset showing a write of EPOCH on the
bus while ``apb_psel`` is low, and reads EPOCH after each pulse. This run repaired the APB side in the
second base and the derivative, laid both out afresh with the flow's settings, signed both off with
``--record`` and ``--release``, and judged releases 1.0 to 1.2 on their released layouts. Every layout
ran with 8 threads; outline, pins, pin order, macro places and grid were not changed. The analysis of
the scan-enable slews below was run from a scratch folder and is not part of the repository.

The failure
-----------

With the locked bench (commit ab74d65), ``signoff run --only design,bench`` failed the reset run on the
frozen version and on the second base's sources as released, at the same point::

    fail run/test=resets: BENCH FAIL at 144490.3 ns: read of 008 returned 00006014, expected 00001234

``ct_apb_side`` kept a started transfer in ``transfer_q`` after ``apb_psel`` fell, and ``waiting``
was ``(apb_psel | transfer_q) & ~request_q & ~pready_q``. A back-to-back access that waited for the
last acknowledge to drop therefore stayed waiting after the master in reset dropped ``apb_psel``, and
in the ``pclk`` edges before the APB side's ``presetn`` synchronizer asserted, ``start_request`` could
fire and load direction, address and data from the bus as the master in reset showed it. The other
use of ``transfer_q`` was the refusal while the core is in reset, which could likewise raise
``apb_pready`` with PSLVERR for an access whose ``apb_psel`` had fallen.

The repair
----------

``lp/ct_slice_1g2lp.apb_side.rtl.patch`` (commit a1e68f0) removes ``transfer_q``: an access waits only
while ``apb_psel`` is high, so with ``apb_psel`` low no request starts, no held field is loaded and no
refusal is raised. It is applied after the gating patch, so the second base and the derivative, which
copies the second base's sources, both carry it. With it, the bench passed 16 of 16 items on both
sources. Releases 1.0 to 1.2 keep their released RTL and layouts (see Releases 1.0 to 1.2 below).

Layout passes
-------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Result
   * - a
     - the patch alone, second base and derivative laid out afresh
     - derivative: sign-off passed every check but the record check (wire length 425,177 um against
       413,738 um, over the 2% band), so it was recorded anew. Second base: sign-off's electrical check
       failed on 23 SE pins at SS in both modes, worst 338.1 ps against 320 ps, all on one net driven
       by a BUFx4 with 55 loads and 145 um of wire, across way, hash and write registers into the
       quota unit's over-quota registers
   * - b
     - ``SCAN_ENABLE_REPAIR = 1`` in the second base's settings, which the derivative takes (commit
       81b89a6)
     - second base: SIGNOFF PASS; derivative: the same sign-off figures as pass a

The flow read 174.9 ps at the worst SE pin of pass a, against sign-off's 338.1 ps, with parasitics that
agree within 7% in total capacitance and 2% in resistance (sign-off's extraction read into the flow's
timer gave 175.1 ps). The flow's timer carries no transition down the scan-enable tree, since both
modes hold ``scan_en`` by case analysis: the BUFx4 driving the net saw 2.7 ps at its input. With the
case analysis lifted, the flow read 344.0 ps at the same pin and 289.0 ps at the BUFx4's output, close
to sign-off. Every repair of the flow had therefore seen the tree as driven by ideal steps, and the
slew margin of 10% that the second base set in r16 for three such pins could not cover it. With the
setting, the step after the tree lifts the case analysis, repairs the electrical rules once more (3
buffers inserted in 2 nets and 2 cells resized on the second base, none on the derivative) and sets it
back. The worst SE transition with ``scan_en`` free is then 241.9 ps on the second base and 240.4 ps on
the derivative (flow, final parasitics).

The derivative's sign-off figures of pass b equal pass a's, figure for figure. The second base's pass
a, rebuilt when a later step remade its sources with unchanged content, gave a final DEF byte for byte
the first build's.

Sign-off
--------

Second base: ``signoff run signoff/ct_slice_1g2lp.toml`` on pass b gave SIGNOFF PASS, 30 passed, with
the record check passing 18 of 18 against r17's figures; then ``--record`` and ``--release`` on the same
build. Derivative: ``--record`` on pass b gave SIGNOFF PASS, 29 passed, 16 figures written; then
``--release``. The records are in ``runs/signoff.csv`` (commit 308b3f3). Excerpts of the four runs::

    signoff 1.6d: ct_slice_1g2lp (block, asap7)                      --record
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ct_slice_1g2lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff 1.6d: ct_slice_1g2lp (block, asap7)                      --release
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice_1g2lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff 1.6d: ct_slice_w8 (block, asap7)                         --record
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ct_slice_w8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff 1.6d: ct_slice_w8 (block, asap7)                         --release
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice_w8: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless named)
     - Second base, r17
     - Second base, r23
     - Derivative, r21
     - Derivative, r23
   * - setup at SS, TT, FF, functional
     - +33.6 ps
     - +31.4, +88.4, +118.0 ps (``slow_ready`` to a clock gate's enable)
     - +44.2, +101.9, +134.4 ps
     - +32.5, +96.3, +126.5 ps (``slow_ready`` to ``u_request_in.slow_free[1]``)
   * - hold at SS, TT, FF, functional and shift
     - +8.8 ps at FF
     - +25.6, +17.3, +11.2 ps (FF: a spare flop into a way's scan input)
     - +33.7, +19.6, +14.1 ps
     - +25.2, +22.4, +14.0 ps (FF: ``req_valid`` into ``u_request_in.flight[0]``)
   * - scan shift setup at SS, TT, FF
     - +644.2 ps at SS
     - +650.2, +709.4, +742.0 ps
     - +651.5, +709.8, +743.8 ps
     - +651.5, +710.9, +742.9 ps
   * - clock skew, port skew
     - -
     - 41.3, 19.3 ps
     - 49.9, 28.6 ps
     - 51.6, 28.0 ps
   * - power on the workload (TT); macros
     - 160.7 mW; 149.2 mW
     - 160.8 mW; 149.2 mW
     - 130.5 mW; 121.0 mW
     - 130.6 mW; 121.0 mW
   * - internal, switching, leakage; clock, sequential, combinational
     - 32.0, 6.4, 2.9; 2.6, 3.3, 5.6 mW
     - 32.1, 6.4, 2.9; 2.9, 3.2, 5.5 mW
     - 26.4, 5.1, 2.4; 2.3, 2.9, 4.3 mW
     - 26.5, 5.2, 2.4; 2.4, 2.9, 4.4 mW
   * - static IR drop
     - 1.27% (8.9 mV)
     - 1.27% (8.9 mV)
     - 1.18% (8.24 mV)
     - 1.17% (8.22 mV)
   * - cells, synthesized and placed
     - 25,879 and 37,869
     - 25,896 and 37,399
     - 23,111 and 31,824
     - 22,787 and 31,824
   * - utilization (spare report)
     - 54.8%, 54.5% without spares
     - 54.8%, 54.5% without spares
     - 53.8%, 53.5% without spares
     - 53.8%, 53.6% without spares
   * - spares (spare report)
     - 924 in 66 clusters, 2.51%, farthest logic cell 26.1 um
     - 952 in 68 clusters, 2.62% of 36,379 other placed logic cells, farthest 26.9 um
     - 770 in 55 clusters, 2.48%, farthest 26.4 um
     - 770 in 55 clusters, 2.48% of 30,999, farthest 25.0 um
   * - macro clocks (flow, SS): lead; worst pin slew; worst enable slack
     - -15.1 to 57.6 ps; 28.6 ps; 115.4 ps
     - 2.0 to 59.2 ps; 28.5 ps; 102.8 ps
     - -10.0 to 64 ps (256x64 43.0 to 63.1); 28.7 ps; 167.1 ps
     - -4.9 to 69.7 ps (256x64 -4.9 to 67.8, 256x128 17.7 to 65.5); 28.5 ps; 143.3 ps
   * - coverage (lines, branches); mutants
     - 649 of 655, 279 of 283; 29 of 30, 20 of 20
     - 645 of 651 (99.1%), 277 of 281 (98.6%); 30 of 30, 20 of 20
     - 99.1%, 98.6%; 30 of 30, 20 of 20
     - 645 of 651, 277 of 281; 29 of 30, 20 of 20
   * - bench, gate simulation, DRC, LVS
     - 16 of 16, 24 of 24, 0, clean
     - 16 of 16, 24 of 24, 0, clean
     - 16 of 16, 24 of 24, 0, clean
     - 16 of 16, 24 of 24, 0, clean
   * - SLVT share (own check)
     - 13.1%
     - 9.0%
     - 9.4%
     - 10.5%

Own checks passed 4 of 4 on both, and the spare report and macro clock report passed on both. The
second base's floorplan check holds its 22 macros to the grade's places. The derivative's survivor is
mutant 2 (tenant 130's one-over bit's initial value), listed since release 1.0. The derivative's macro
paths (``make w8-macro-paths``, flow, SS setup and FF hold): 256x64 read +40.8 ps (r21 +71.7), 256x128
read +133.7 ps, quota file read +93.2 ps, status read +496.4 ps; writes at least +103.2 ps setup and
+26.8 ps hold.

The derivative's worst setup fell from +44.2 to +32.5 ps. Its closure settings of r21 are unchanged;
the new layout lost the early feed of way 7's 256x64 gate (lead -4.9 ps), and the worst path is again
a port path. The 256x64 reads keep +40.8 ps. No further closure was tried, since the repair asked for
none.

Releases 1.0 to 1.2
-------------------

They keep their released RTL and layouts. The frozen version, signed off on this build with the
pending rows of ``tb/pending`` (commit 4c4c450), gave SIGNOFF OPEN, with bench (the reset run), gate
simulation (the reset run on both netlists) and coverage and mutants (which need every run to pass)
open, and the record check 18 of 18; without the rows the same checks failed (SIGNOFF FAIL)::

    signoff 1.6d: ct_slice-frozen (block, asap7)
    OPEN  coverage     1 of 2 items passed, 31 s
    OPEN  bench        15 of 16 items passed, 105 s
    OPEN  mutants      0 of 1 items passed, 200 s
    OPEN  gatesim      22 of 24 items passed, 334 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ct_slice-frozen (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Run r24 repeats this for all five versions from a clean checkout.

.. image:: r23_second_base.png

.. image:: r23_derivative.png
