r05: clock structure and hold repair
====================================

The frozen design of r04 built its clock tree with the stock builder and one wire setting, and hold
repair then added 4,948 buffers, 15% of the placed cells. The plan took them for buffers on the macro
inputs. We traced every hold buffer of the r04 database to the pin it ends on, and that was wrong.

.. list-table::
   :header-rows: 1

   * - Hold buffers of r04 end on
     - Endpoints
   * - SI pins of scan flops, from the previous flop's QN
     - 2,633
   * - D pins of registers (input ports and short register paths)
     - about 450
   * - macro inputs (write data, address, enables)
     - 135

At the clock tree stage, before repair, 4,575 of the 5,769 SI pins had less hold slack than the flow's
10 ps margin, against 65 of the 2,304 macro inputs. A QN to SI hop has almost no wire, so its slack is
the flop's clock-to-QN less the SI hold time and the skew between the two flops. The chains had been
stitched by location before the tree existed, so neighbours hung on different leaf buffers.

Changes (commit 78dd834):

- ``flow/clock_tree.tcl`` reports where both clocks enter, and moves the 49 clock gates that stood more
  than 10 um from the centre of their registers there before the tree is built.
- ``flow/scan_order.tcl`` stitches each chain again after the tree, leaf by leaf, keeping its flops and
  its band. The chains now cross 6 to 118 leaf groups each, and the final chain report is this stage's.
- ``flow/post_cts.tcl`` schedules the macro clock pins 50 ps ahead of the register mean (derivation in the
  implementation plan, clock tree). Each pin gets a BUFx4 of its own, fed from the ungated net within
  80 um whose arrival suits it best, or stays on its leaf.
- Each layout stage is a file target on a checksum of its own scripts (``build/stamps``), so the clock
  tree, routing and finish are redone only when an input's content changes. With nothing changed, a
  second ``make gds`` or ``make eco-layout`` returns in under a second, and ``make signoff`` after
  ``make gds`` went straight to the hand-off views.

Trials at the clock tree stage
------------------------------

All trials ran the flow's clock tree stage on the same r04 placement, with gates moved and chains
stitched again, and differ in how the macro pins were scheduled. Figures are the flow's estimates after
its repair (``4_cts.odb``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro pins
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Outcome
   * - r04
     - on the register tree
     - +35.8
     - +7.8
     - 3,183
     - before
   * - r05a
     - own buffer at the pin, fed from any tree net
     - +63.0
     - -2.6
     - 1,625
     - arrivals 220 to 342 ps against a target of 220: far taps bring long wires
   * - r05b
     - moved up their own branch, up to three levels
     - +43.1
     - +6.7
     - 1,425
     - no pin gained: a parent net reaches the pin no earlier than the leaf
   * - r05c
     - latency set on the pins, built as skew by the tree builder
     - +63.3
     - +9.0
     - 1,374
     - failed: the builder delayed the registers instead, mean 340 ps, skew 77 ps, 870 clock cells
   * - r05d
     - one BUFx12 per pin channel at the band's edge
     - +3.2
     - +10.1
     - 4,757
     - failed: key-ram clock pins sit on the north edge, 130 um up, and arrived at 300 to 458 ps
   * - r05e
     - as r05b, with trunk repeaters every 50 um
     - +21.8
     - +9.0
     - 1,568
     - failed: the repeaters added levels, register mean 378 ps
   * - r05f
     - straight onto the nearest early net, one pin at a time
     - +5.9
     - +8.9
     - 4,011
     - failed: later pins loaded the nets that earlier pins had been timed on, arrivals up to 523 ps
   * - r05g
     - own buffer on the nearest early net within 80 um, four picks timed
     - +56.0
     - +10.1
     - 1,019
     - kept
   * - r05h
     - one BUFx12 trunk per 20 um of x, fed from the nearest of eight early nets
     - +15.2
     - -6.4
     - 1,793
     - failed: pairs split, arrivals 197 to 318 ps
   * - r05i
     - one BUFx12 trunk per pin channel and the CLOCK column, twenty nets timed
     - +13.6
     - +10.1
     - 1,646
     - failed: every channel ended at 290 to 331 ps, later than the register mean
   * - (r05g at 120 um)
     - as r05g, six picks within 120 um
     - +54.1
     - +6.1
     - 1,149
     - worse than r05g

The scheduled lead is reached only in part. With r05g the register mean is 286.0 ps (SS) and ten pins
have their own buffer. Leads against the mean: key rams of ways 2 to 5 and the quota file's write
clock 38 to 47 ps; info rams of ways 6 and 7 and the quota file's read clock 24 to 36 ps; info rams of
ways 2, 3 and 8 and the status macro 8 to 13 ps; the other nine pins -8 to +3 ps, on their leaves. The
tree reaches the channels late (about 195 ps at the gate inputs), and the key-ram clock pins stand at the
far north end of their columns, so no net of the ungated tree near those pins arrives 50 ps early. A
trunk buffer per channel (r05h, r05i) evened the pins of a channel but brought none of them to the
target, and it cost setup and hold buffers. We did not try further, because the hold margin at the
macro inputs is already 30 ps or more (below), and kept r05g.

Routed and signed off
---------------------

The full flow with r05g (``make gds``, three minutes at 8 threads, repeated with identical results) and
the sign-off command gave every check but ``record``, which failed because the figures moved from the
recorded r04 run. The four own checks passed, scan shift included, on the chains stitched again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless noted)
     - r04
     - r05
   * - hold buffers (count in the final database)
     - 4,948
     - 1,843
   * - placed cells
     - 33,558
     - 30,321
   * - standard-cell area
     - 5,142 um2
     - 4,844 um2
   * - utilization (flow report, macros included)
     - 54.1%
     - 53.5%
   * - setup WNS, func, SS
     - +71.0 ps
     - +80.5 ps
   * - hold WNS, func, FF
     - +5.7 ps
     - +7.6 ps
   * - hold WNS, shift, FF
     - +5.7 ps
     - +7.6 ps
   * - clock skew (clk)
     - 52.4 ps
     - 56.7 ps
   * - port-register skew
     - 21.0 ps
     - 20.3 ps
   * - insertion delay at the port registers
     - 283.0 ps
     - 282.8 ps
   * - clock slew at register pins (limit 60 ps)
     - 24.2 ps
     - 30.7 ps
   * - power on the workload run
     - 174.47 mW
     - 174.34 mW
   * - clock power
     - 2.04 mW
     - 2.08 mW

::

    PASS  slack        36 of 36 items passed, 120 s
    PASS  clocks       16 of 16 items passed, 289 s
    FAIL  record       17 of 18 items passed, 0 s
    figures: ... cell_area_um2=4844.1 ... power_mw=174.34 period_ns=1 setup_slack_ns=0.080547 hold_slack_ns=0.007552

Worst paths on each side of the macros in the final database (flow timing with the flow's extracted
parasitics, in ps; the sign-off command reports only the overall worst path):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS, r04
     - Setup at SS, r05
     - Hold at FF, r04
     - Hold at FF, r05
   * - quota file read to the over-quota flags
     - +117.2
     - +156.2
     - +170.6
     - +140.4
   * - 256x64 read to the AGE key registers
     - +111.8
     - +95.6
     - +167.8
     - +157.4
   * - 256x128 read to the key compare
     - +282.6
     - +271.5
     - +171.0
     - +139.2
   * - into the quota file
     - +180.8
     - +170.4
     - +25.6
     - +30.9
   * - into the 256x64 (write data, AGE renew)
     - +133.6
     - +151.4
     - +37.0
     - +37.3
   * - into the 256x128
     - +286.9
     - +200.0
     - +39.0
     - +38.2
   * - into the status macro
     - +236.6
     - +220.9
     - +33.1
     - +32.4

Hold margin
-----------

At FF the registers keep +7.6 ps of hold slack (sign-off, both modes), which rests on standard-cell
views only where a path starts and ends at registers. The macro inputs keep 30.9 to 38.2 ps above their
50 ps hold requirement (flow timing, r05). The read paths out of the macros keep 139 ps or more. Every
figure at a macro pin rests on the macros' typical-only timing views, derated by 10%, and is an
estimate.

Noticed and left alone
----------------------

- The ``scan_in`` ports carry an input delay of 0 against the clock edge in the functional mode, so hold
  repair puts about 20 buffers behind each of them. They only serve shift, where the budget is 4 ns.
- The capture registers of ways 0, 1, 8 and 9 sit in the band rather than in their pin channels (the
  layout picture shows the outer channels empty), which lengthens the read-data wires and the gated
  clock branches. The outline and the macro placement are frozen, and timing closes, so we left the
  placement as it is.
