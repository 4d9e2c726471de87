r06: ECO of the at-limit insert policy
======================================

The ECO was built on the frozen final database of r05 with ``make eco-layout`` and signed off with the
variant ``eco`` of the sign-off configuration.

First attempts
--------------

- Taking the resynthesized netlist onto the frozen database as it came from synthesis changed 5,769
  registers back to plain flops, tied off the scan inputs and removed 3,782 cells, among them the hold
  buffers of every chain: the netlist had no scan, so the chains were not "still serving". The ECO
  netlist is therefore given the frozen layout's scan flops, chain order and scan port buffers first
  (``flow/eco_scan_map.tcl`` traces each SI back through buffers and inverter pairs, and fails on an odd
  count of inversions; ``flow/eco_netlist.tcl`` rebuilds the chains). The update then changed only
  the quota decision: 106 gates of the new netlist came, 2 register inputs got another signal, and the
  solver proved 2,376 nets equal.
- With every frozen cell locked and no setup margin, the repair left +5.2 ps of setup at global route
  (flow estimate). The worst path runs from the forwarding registers through the CLOCK sweep into the
  new status word, and the new at-limit gates sit at its end. A margin of 40 ps gave +44.8 ps with 126
  repair buffers and 117 resized cells; 30 ps gave +32.4 ps with fewer cells, and we kept 30 ps.

Result
------

``make eco-layout`` takes about a minute at 8 threads and gave the same database twice. The sign-off
command's frozen check compares the ECO's final DEF with the frozen final DEF:

::

    PASS  frozen       6 of 6 items passed, 146 s
            note: placement: frozen.except allows 19 changes
    PASS  goals        9 of 9 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 309
     - at most 400
   * - cells removed
     - 19
     - at most 25
   * - cells resized
     - 0
     - at most 50
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 507
     - at most 700

Outline, pins, pin order, placement (but the 19 listed cells) and the clock tree are unchanged. The
added cells lie between x = 105.8 and 125.9 um beside and below the CLOCK column.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Frozen (r05)
     - ECO (r06)
   * - setup WNS, func, SS
     - +80.5 ps
     - +39.4 ps
   * - hold WNS, func and shift, FF
     - +7.6 ps
     - +7.6 ps
   * - standard-cell area
     - 4,844 um2
     - 4,870 um2
   * - placed cells
     - 30,321
     - 30,611
   * - synthesized cells
     - 25,217
     - 25,275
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
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Every check but ``record`` passed on the ECO version; ``record`` failed because ``runs/signoff.csv``
had no row for it yet, which the final recorded run adds. The project's own checks passed on the ECO
netlist, scan shift included.
