r10: capture registers in their pin channels (trial, not taken)
===============================================================

The floorplan puts each way's capture registers (key match, tenant, over-quota, credited, age key and
the entry copies for the output muxes, 196 per way) in its pin channel. On the r09 layout the placer
had them there for ways 4 to 7 (66 to 84%) and not for ways 0 to 3, 8 and 9, whose registers sat in the
band below the CLOCK column at x = 108 to 188 um, as in release 1.0. This trial holds them in their
channels to see what the read and select links gain.

Setup
-----

A trial hook after the macro placement made one placement region per pin channel, from the foot of the
256x64 to the north core edge, inset by the rows' halo (7.68 um wide), and put both ways' capture
registers of the pair in it. A first attempt with one region per way put two regions on the same
channel, and detailed placement failed:

::

    [ERROR DPL-0036] Detailed placement failed.

With one region per channel the layout routed, and every capture register stood in its channel.

Result
------

.. list-table::
   :header-rows: 1

   * - Group (flow timing after routing)
     - r09, placer's choice (ps)
     - r10, in the channels (ps)
   * - 256x64 read to the age-key registers
     - +49.5
     - +52.2
   * - 256x128 read to the key compare
     - +130.1
     - +117.1
   * - select stage
     - +46.6
     - +16.3
   * - ``slow_ready`` paths
     - +34.7
     - -10.4
   * - setup WNS, TNS
     - +34.7, 0
     - -10.4, -20.5
   * - hold WNS, flow
     - +1.6
     - -8.7

The read links gained almost nothing, since the long wire to the outer ways only moves from before
the capture register to after it. The select stage lost 30 ps on the same wire, now in front of the
deepest logic, and the slow-path queue, pushed aside in the band, missed again. We keep the placer's
choice for the grade. The hook was not kept.
