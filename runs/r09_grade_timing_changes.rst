r09: the grade's timing changes
===============================

The grade's RTL patch took the two fixes of r08 and nothing else. The layout flow and its settings were
those of r08. The sign-off command's timing, power and IR checks ran on the routed layout.

Changes
-------

- ``ct_queue``: every next state is formed for a free and for a held head, and ``head_free`` (the only
  term with ``out_ready``) selects. Every push writes the place at the write pointer, and the pointer
  moves only when the record is stored, so no clock gate enable depends on ``out_ready``.
- ``ct_request_in``: the slow-path place count is formed with and without the pop, which then selects.
- ``ct_select``: each way's age key is compared with the forwarded key, and the forward selects among
  the 1-bit results for the pair with the written way.

Each module is proved equal to the ECO version at its outputs (verification notes, Speed grade).

Result
------

After routing, flow timing:

.. list-table::
   :header-rows: 1

   * - Group
     - r08 (ps)
     - r09 (ps)
   * - ``slow_ready`` to the queue state and ``req_ready``
     - -31.9
     - +34.7
   * - ``slow_ready`` to clock gate enables
     - -26.0
     - +44.7 (a gate that synthesis made from the head's hold path)
   * - select stage
     - +7.6
     - +46.6
   * - 256x64 read to the age-key registers
     - +61.3
     - +49.5
   * - 256x128 read to the key compare
     - +175.9
     - +130.1
   * - quota file read
     - above +40
     - +51.7
   * - writes into the 256x64
     - above +40
     - +61.8
   * - writes into the quota file
     - above +40
     - +88.9
   * - TNS
     - -206.2
     - 0

The sign-off command's timing group passed every mode and corner:

::

    PASS  slack        36 of 36 items passed, 179 s
    PASS  clocks       16 of 16 items passed, 355 s
    PASS  sdc          23 of 23 items passed, 355 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - r08
     - r09
   * - setup WNS, func, SS
     - -22.6 ps
     - +33.9 ps
   * - hold WNS, FF
     - -5.5 ps
     - +6.3 ps
   * - clock skew
     - 56.9 ps
     - 39.8 ps
   * - port register skew
     - 23.2 ps
     - 17.8 ps
   * - power on the workload run
     - -
     - 208.35 mW

Power grid
----------

At the grade's macro power the release 1.0 grid and feed plan dropped too much on VDD:

::

    Worstcase IR drop: 2.19e-02 V
    Percentage drop  : 3.12 %

The worst node is the quota file's supply at (118.9, 168.5) um, 21.9 mV, well above the next one
(16.5 mV at the north edge beside it). The feed plan put VDD pads every 34.56 um from 8.6 um above the
south core edge, so the last VDD row stood at 151 um and the 32 um strip along the north edge, where
the quota file sits, had none. The chip's pad rows continue across the block's edges, so the row at
185.6 um straddles the north edge and lands on the block's straps. With the points of those pads that
fall on the straps added (``flow/feed_points.py --edge-pads``), the same layout gave:

::

    VDD  Worstcase IR drop: 1.45e-02 V   Percentage drop  : 2.07 %
    VSS  Worstcase IR drop: 1.52e-02 V   Percentage drop  : 2.17 %

VSS needed nothing new, since its rows are offset by half a pitch and one stands at 168 um. The grid
itself is unchanged.

Not checked in this run: DRC, LVS, gate simulation and the project's own checks, which the full run
(r11) covers.
