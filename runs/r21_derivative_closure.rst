r21: the derivative's closure margin and release 1.4
====================================================

The derivative (``ct_slice_w8``) passed sign-off at its first full pass (r19, repeated by r20) with its
worst setup at +11.9 ps at SS, a way 3 256x64 read, against +33.6 ps on the second base. This run read
that path and the macro clock schedule on r20's final layout, tried the fixes that the paths point to
on copies of the build (trials a to c), and carried them into the project's build (passes d and e).
Pass e is the released layout: the sign-off command with ``--record``, then ``--release`` on the same
build. Every layout ran with 8 threads; outline, pins, pin order, macro places and grid were not
changed. The project's own analysis scripts for this reading were run from a scratch folder and are not
part of the repository; the figures below are theirs, on the flow's parasitics, unless the sign-off
command is named.

Reading of r20's paths
----------------------

The worst path (sign-off, SS, functional mode) runs from way 3's 256x64 read data ``rd_out[20]`` into
the age-key subtraction and ends at ``g_way[3].u_way.age_key[15]``::

    clock clk, launch:  root 33.6, level 1 91.8, level 2 143.7, feed buffer 187.4, gate 210.8,
                        pin buffer 249.8, macro clk 252.3 ps
    macro clk to rd_out[20]          239.8 ps
    subtraction (13 full adders, OR, XNOR)  523.6 ps
    hold9849, hold10312 (BUFx2)       39.3 ps    <- hold buffers before the D pin
    data arrival                    1055.0 ps
    clock clk, capture (after the next edge): leaf 11 165.4, way 3 capture gate 188.9,
                        two BUFx12 levels, age_key CLK 268.4 ps
    uncertainty -30.0, reconvergence +17.7, setup -22.1, slack +11.9 ps

Three things set it.

- Hold buffers on the read path. The age-key registers are also reached by a short path from the
  epoch registers (``u_regs.epoch_q``, clocked at 167 ps at FF) through one adder bit, while way 3's
  capture registers are clocked at 190 ps at FF. The hold repair after global routing, which keeps only
  0 ps of setup in hand, put its buffers at the D pins, where they delay the read path as much as the
  epoch path: 39.5 ps on ``age_key[15]``, 84 to 86 ps on bits 12 and 13 (flow figures; bit 13 kept
  +51.8 ps of hold at FF with its three buffers). Among the 60 worst setup paths, the reads of ways 0
  and 3 carried them.
- The lead at the launching pin. The gate of each macro clock is fed through a BUFx4 from a net of the
  ungated tree. The first pick counted 20 ps through that buffer, where r20 shows 41 to 69 ps from the
  tree net to the gate's clock input, about 40 ps and the wire to the gate. The tree's levels arrive at about
  87 ps (level 1), 124 to 138 ps (level 2 and the first leaves) and 160 ps on, and the gate and pin
  buffer add 59 to 62 ps, so one buffer from level 2 lands at 236 to 256 ps and one from level 1 would
  land near 190 ps, on either side of the 225 ps aimed at. The level-1 net lies 83 to 90 um from the gates
  of ways 0 and 1, beyond the 80 um reach. The 256x64 pins reached 17 to 49 ps of lead.
- The 256x128 pins lie at the field's north edge. For ways 6 and 7 no tree net arriving before 177 ps
  lies within 100 um of the gate (level 2 and the first leaves are 120 to 129 um away), so their gates
  stay on their leaves at -9 ps of lead.
  Those reads had +107 ps of setup, and the writes into them +213 ps, so their lead does not bind.

The capture side did not bind: way 3's capture registers were 15 ps later than the register mean, which
helps the read path and costs the paths out of them into the select stage, which had +21.9 ps.

Trials and passes
-----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Change on r20's settings
     - Setup / hold (flow, final)
     - 256x64 read (flow)
     - Result
   * - a
     - repairs keep 25 ps of setup in hand (``SETUP_SLACK_MARGIN``)
     - +37.8 / +9.6 ps
     - +49.3 ps, no hold buffer on it
     - kept
   * - b
     - macro feeds at 40 ps a buffer, out to 100 um, a second buffer beside the gate allowed, eight
       picks timed
     - +17.4 / +11.7 ps
     - +17.4 ps, still behind 39.7 ps of hold buffers
     - leads of the 256x64 pins 30 to 58 ps at the tree step; kept
   * - c
     - a and b
     - +36.7 / +13.0 ps
     - +53.7 ps
     - sign-off (placement, parasitics, slack, clocks, electrical, power, IR): +43.1 / +10.4 ps, all
       passed; spare report failed: a tree leaf buffer 28.3 um from a cluster (bar 27.5 um)
   * - d
     - c with spare bins served at 25 um
     - +27.1 / +14.2 ps
     - +51.1 ps
     - spare report failed: the tree's root buffer 29.9 um from a cluster; the macro clock report
       stopped on a hold buffer that the repair put on one branch of way 3's 256x64 enable
   * - e
     - c with each tree buffer beyond 24 um of every cluster moved towards the nearest one
       (``SPARE_CLOCK_REACH_UM``), and the macro clock report following an enable through buffers
     - +38.3 / +14.4 ps
     - +71.7 ps
     - released: SIGNOFF PASS, 29 passed; own checks, spare report and macro clock report passed

Trials a to c ran in copies of the build; passes c to e were also built in the project's build, where
pass c gave the same final DEF as the trial. Setting a changes the repair after synthesis too, so
placement, spares and tree differ from r20 from the floorplan on. Pass c's setting of the spare reach
was the second base's 26 um; pass d's 25 um moved the clusters and left the root buffer farther out,
so the reach went back to 26 um and the tree buffers were moved instead. In pass e four tree buffers
moved, by 0.4 to 4.3 um.

The macro clock report compares each gate's enable with its pin's enable. In pass d the hold repair had
put ``hold10124`` between the enable logic and way 3's 256x64 ``ce_in``, with the gate's ``ENA`` before
it, so the nets differed while the signal was the same. The report now follows both back through
buffers to one net. It still stops on r20's layout with way 3's gate moved onto way 4's enable
("the gate ... of g_way[3].u_way.u_info_ram.u_macro/clk is not enabled by the pin's own ce_in") and
passes r20's layout unchanged.

The settings that change the schedule and the tree buffers are unset for every earlier version, and
the second base rebuilt with the changed scripts gave a final DEF byte for byte r20's (checked after
passes c and e).

Before and after
----------------

Sign-off command, r20 (the r19 layout) against pass e (``--record`` run):

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21 pass e
   * - setup at SS, functional
     - +11.9 ps (way 3 256x64 read to its age key)
     - +44.2 ps (``slow_ready`` to ``req_ready_q``, a port path)
   * - setup at TT, FF, functional
     - +88.2, +122.0 ps
     - +101.9, +134.4 ps
   * - hold at SS, TT, FF, functional and shift
     - +29.5, +16.6, +13.6 ps
     - +33.7, +19.6, +14.1 ps (FF at ``scan_in[2]``)
   * - scan shift setup at SS, TT, FF
     - +651.3, +711.8, +744.7 ps
     - +651.5, +709.8, +743.8 ps
   * - clock skew, port skew
     - 58.2, 18.8 ps
     - 49.9, 28.6 ps
   * - power on the workload (TT)
     - 130.6 mW
     - 130.5 mW
   * - power by class: macro; internal, switching, leakage; clock, sequential, combinational
     - 121.0; 26.5, 5.0, 2.4; 2.5, 2.9, 4.2 mW
     - 121.0; 26.4, 5.1, 2.4; 2.3, 2.9, 4.3 mW
   * - IR drop, worst rail
     - 1.18% (8.23 mV)
     - 1.18% (8.24 mV)
   * - placed cells, cell area, utilization
     - 32,288, 4,752 um2, 53.96%
     - 31,824, 4,687 um2, 53.80%
   * - wire length
     - 409,827 um
     - 413,738 um

Flow parasitics (``make w8-macro-clocks`` and ``make w8-macro-paths``), r20 against pass e:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21 pass e
   * - lead of the 256x64 pins
     - 17.2 to 48.6 ps
     - 43.0 to 63.1 ps
   * - lead of the 256x128 pins
     - -9.0 to 25.3 ps
     - -10.0 to 56.5 ps (ways 6 and 7 at -10.0 and -9.8 ps)
   * - lead of the status macro, the quota file
     - 30.3 ps; 62.0 and 64.3 ps
     - 45.7 ps; 63.5 and 63.1 ps
   * - pin slew, worst enable slack at the gates
     - 27.9 ps, +107.0 ps
     - 28.7 ps, +167.1 ps
   * - feeds
     - 17 gates on one buffer each
     - 17 gates on feeds, 7 of them through a second buffer beside the gate
   * - 256x64 read, setup SS / hold FF
     - +10.0 / +134.9 ps
     - +71.7 / +140.1 ps
   * - 256x128 read
     - +107.0 / +148.8 ps
     - +125.2 / +153.8 ps
   * - quota file read
     - +58.5 / +137.1 ps
     - +84.2 / +138.5 ps
   * - status read
     - +503.2 / +160.3 ps
     - +485.8 / +162.9 ps
   * - writes into the quota file
     - +63.3 / +31.8 ps
     - +108.7 / +36.4 ps
   * - writes into the status macro
     - +173.1 / +32.7 ps
     - +233.3 / +29.8 ps
   * - writes into the 256x64
     - +113.9 / +31.4 ps
     - +107.0 / +42.7 ps
   * - writes into the 256x128
     - +212.8 / +29.3 ps
     - +202.5 / +27.8 ps
   * - hold buffers (tree step, global route)
     - 4,770 and 618
     - 4,542 and 238

Layout of pass e: global route left no gcell edge short of tracks (516 tracks over the adjusted
capacity on 514 edges, against 577 on 574 in r19), and detailed routing ended with 0 violations.

Own checks on pass e: scan shift, reset X, SLVT share (9.40% of logic cells, from 6.23%) and the
floorplan check passed. The spare report: 770 spares in 55 clusters, 2.48% of the other 30,999 placed
logic cells, the farthest logic cell 26.4 um from a cluster (``rebuffer4824``, an INVx2 that the repair
added). The macro clock report passed with 19 gates.

Sign-off
--------

``signoff run signoff/ct_slice_w8.toml --record`` on pass e (commit 277e9d4), 6 min 21 s::

    SIGNOFF PASS ct_slice_w8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.044191 hold_slack_ns=0.014111 power_mw=130.52 ...

It wrote the derivative's 16 figures to ``runs/signoff.csv`` (commit c8d6914). Then
``signoff run signoff/ct_slice_w8.toml --release`` on the same build, with the record check, 6 min 9 s::

    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ct_slice_w8: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off set (``make w8-handoff``) has its ten views, each checked present and non-empty by the
make target, and the layout picture of pass e is ``r21_derivative.png``.

What stands
-----------

Pass e is kept: worst setup went from +11.9 to +44.2 ps at SS, sign-off passes in both modes, hold
at FF went from +13.6 to +14.1 ps, clock skew from 58.2 to 49.9 ps, power and IR are unchanged within
0.1 mW and 0.01 mV. The 50 ps lead stands (implementation plan, Eight-way derivative, Clock lead of the
macros). Left as they were: the 256x128 pins of ways 6 and 7 at -10 ps, whose reads keep +125 ps; the
port skew rose from 18.8 to 28.6 ps, within the clocks check.
