r08: the ECO release's RTL at 833 ps
====================================

The first run of the 1.2 GHz grade took the ECO version's RTL unchanged through synthesis, the full
layout flow and the sign-off command's timing group, with the grade's constraints (``clk`` at 833 ps,
request 45% and response 40% of the period, slow path 550 ps, every bound 833 ps) on release 1.0's
floorplan, grid, clock structure and flow settings. It was run to read the paths by group before any
change, since the plan's figures for 833 ps (design review, G-2 and G-3) had been scaled from the
release 1.0 records.

Paths by group
--------------

After routing, with the flow's parasitics (``grade-gds``, flow timing):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ps)
     - Worst path
   * - ``slow_ready`` to the queue state and ``req_ready``
     - -31.9
     - ``slow_ready`` to ``u_request_in.req_ready_q``, through the place-count adder
   * - ``slow_ready`` to the slow-path queue's clock gates
     - -26.0
     - ``slow_ready`` to ``u_slow_queue.g_entry[0].u_entry_gate`` enable
   * - select stage
     - +7.6
     - ``u_forward.forward_age_key[3]`` to ``u_select.select_status[24]``
   * - 256x64 read to the age-key registers
     - +61.3
     - way 9, read data bit 20 to ``age_key[13]``
   * - 256x128 read to the key compare
     - +175.9
     - way 9, read data bit 76 to ``key_match``

Thirty-seven endpoints missed, 206 ps in all, every one behind ``slow_ready``. The sign-off command's timing
group on the same layout agreed on the setup path and found a hold miss on the first flop of a scan
chain:

::

    fail setup/func/SS: -0.022596 ns (at least 0), slow_ready to u_request_in.req_ready_q$_DFF_P_/D;
        8 of 14211 endpoints miss, by 0.104 ns in all
    fail hold/shift/FF: -0.005458 ns (at least 0), scan_in[3] to
        u_bucket_state.g_hand_group[8].g_hand[9].hand_q[1]$_DFFE_PP_/SI; 2 of 14163 endpoints miss

The slow path leaves the block about 250 ps after the 550 ps outside. ``slow_ready`` went through an
AND, a NAND, an AOI, an XNOR, a full adder's carry, an XOR and an OA331 into ``req_ready_q`` (182 ps
of cells), and through ``head_free``, ``take_push`` and ``store_push`` into the enables of the queue's
clock gates, which close about 100 ps before a register's D pin.

Diagnosis
---------

- The select stage and the 256x64 read are not 200 ps short. They meet at the age-key register with
  +61.3 ps before it and +7.6 ps after it. The figure in the plan came from the ECO layout, where the
  at-limit gates were placed as an ECO beside the CLOCK column. The worst select path here starts at
  the forward registers and runs through the 16-bit mux that puts the forwarded age key in place of the
  written way's, then the signed compare, the own-oldest terms and the status word. The at-limit
  gates are not on it.
- The slow path's budget binds: ``slow_ready`` arrives late and was first in a chain of logic.
- The scan input's hold miss came from timing the scan ports from the mean clock arrival, which is new
  in the grade's functional constraints. It was not seen in r09 (below), where the flow's repair left
  more delay there.
- The bench passed eleven of its twelve runs at 833 ps. The reset run ended on the bench's watchdog
  (verification notes, Speed grade).

Fix
---

Both fixes are RTL changes in the grade's patch (r09): ``slow_ready`` only selects between states and
counts formed without it, and the forwarded age key is compared with every way's key in parallel
instead of being muxed ahead of the compares.

Not checked in this run: IR drop, DRC, LVS and the function group on netlists.
