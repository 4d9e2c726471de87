ECO: insert at the quota limit
==============================

After first sign-off the quota rule changed. An insert from a tenant whose count equals its limit now
takes that tenant's own oldest entry in the bucket, or updates its key in place where the key is
present, and leaves the count unchanged. An at-limit insert into a bucket that holds no entry of its
tenant, and every insert from a tenant over its limit, is still rejected. The interface note gives the
rule of each release, and the design review lists the cases that were worked through the pipeline
(E-1 to E-11) with their tests.

The change was made as an ECO on the routed frozen database. Outline, pins, pin order, macro placement,
the clock tree and the place of every frozen cell are unchanged.

Change
------

- ``eco/ct_slice.rtl.patch`` changes the quota decision in ``ct_select``. At the limit it closes the
  free-way and CLOCK branches and adds a rejection for a bucket without an entry of the tenant. A
  credit forwarded from the previous slot moves the at-limit test to count = limit + 1 on the value
  read. No register is added, removed or renamed.
- ``eco/ct_slice.bench.patch`` gives the testbench's scoreboard the new rule and adds the directed runs
  ``eco_at_limit``, ``eco_forwarding`` and ``eco_back_to_back``. The verification notes list the frozen
  runs whose expected outcome changes.
- ``make eco-layout`` applies both patches to a copy under ``build/eco/src``, synthesizes the patched
  RTL with the frozen script, gives that netlist the frozen scan flops, chain order and scan port
  buffers (``flow/eco_netlist.tcl``), and takes it onto the frozen final database with every frozen cell
  locked. New cells are placed in free sites, repaired to a setup margin of 30 ps and globally routed;
  the flow then routes, fills and streams out the result as its variant ``eco``. The stage takes about a
  minute at 8 threads and repeats exactly.

What it touched
---------------

Figures of the sign-off command's frozen check, which compares the ECO's final DEF with the frozen one
(runs r06 and r07, which gave the same figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (logic, repair buffers, inverters and ties; fill aside)
     - 309
   * - cells removed (the old quota decision and the repair cells on it, listed in the configuration)
     - 19
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 507

The added cells lie between x = 105.8 and 125.9 um, in the select logic beside and below the CLOCK
column (status macro at x = 114.7 um), with their median at (110.4, 108.5) um, next to the west side of
the status macro. Synthesis gives 25,275 cells for the patched RTL against 25,217 frozen.

Timing
------

Sign-off figures, functional mode, with the macros' typical-only views derated by 10%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (r07)
     - ECO (r07)
   * - setup WNS at SS
     - +80.5 ps
     - +39.4 ps
   * - hold WNS at FF
     - +7.6 ps
     - +7.6 ps

The worst setup path through the changed logic (flow timing with the flow's extracted parasitics) runs
from the forwarding registers through the CLOCK sweep and the quota decision into the new status word:

- frozen: ``u_forward.forward_info_way[2]`` to ``u_select.select_status[13]``, +82.6 ps;
- ECO: ``u_forward.forward_age_key[1]`` to ``u_select.select_status[13]``, +24.0 ps, of which the new
  at-limit gates take about 130 ps.

The worst hold path through the changed logic ends at ``u_select.select_status[20]`` with +66.6 ps
frozen and +54.4 ps after the ECO. The ECO's setup margin is the thinnest of the two releases, and it is
set by the select stage, which the plan already named as the path to watch.

Pending
-------

Nothing of the ECO is pending at the time of writing. The run table records the final sign-off run of
both releases.

Metal-only change: tenant guard (release 1.2)
=============================================

Release 1.2 gives the 1.2 GHz grade a tape-out base with spare cells (``ct_slice_1g2s-base``) and
makes the tenant guard on it in metal alone (``ct_slice_1g2s-metal``). The interface note gives the
rule, and the design review lists the findings S-1 to S-5 with their answers. Run r14 records the spare
plans and the trials of the patch, and r15 the sign-off of both versions.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement, ahead of scan stitching. It puts one cluster at
each group of registers that a change is most likely to read: the match and owner registers of each way
(a cluster each, since they lie apart), the bucket status, the forwarding registers, the operation
registers, the select registers, the event registers, the quota access registers and the port
registers. It then adds clusters on a grid of 4 um bins, each where it serves the most logic cells and
macro or block pins, until all are within reach. The macro and block pins stand for the hold, clock
and port buffers that come after the spares. Each cluster holds 14 spares and a tie cell:

- INVx2 (two), BUFx4, NAND2x1, NAND3x1, NOR2x1, NOR3x1, AO22x2, OA21x2, OAI22x1, XOR2x1 or XNOR2x1 (in
  turn) and the hold delay cell HB1xp67, with their inputs on the tie cell and their outputs open, and
  ``dont_touch``;
- an SDFHx2 and an SDFHx1 scan flop on ``clk`` with D tied low, left free for the tree builder and
  stitched into the chains like every other flop.

``scripts/report_spares.py`` reports the spares by type and in use, the clusters, the largest distance
from a placed logic cell to a cluster and the utilization with and without the spares, and fails above
27.5 um (about 25 um, with a tenth for the buffers that come later).

Change
------

- ``metal/ct_slice_1g2s.rtl.patch`` registers the owner term T (a hit on a valid way of another tenant,
  in an UPDATE or INSERT) beside the select stage, with the select registers' enable. One cycle later T
  gates the write enables, and with bit 1 of the code clear it sets REJECT_TENANT and counts a reject
  event. REJECT_QUOTA, the one other code that can follow such a hit, writes nothing. The cycle count
  does not change.
- ``metal/ct_slice_1g2s.bench.patch`` gives the scoreboard the rule and adds the directed test
  ``tenant_guard`` to the quota run. The copy's vector files are written by the model with the tenant
  guard setting (``metal/metal_source.py``).
- ``make metal-layout`` runs ``flow/metal_eco.tcl`` on the base's final database.
  ``flow/metal_patch.tcl`` builds the patch from free spares and reports every spare used and every net
  cut or made. Every other net is then made special, with its wiring as special wires, so that the
  router sees it as fixed, and the touched nets are routed on M2 to M5. ``scripts/splice_def.py`` puts
  their wiring into the base's final DEF, and the flow's finish runs on the result as the variant
  ``metal``. Where the held wiring leaves a routing violation, the stage names the spares beside it and
  makes the patch again without them, up to three times.

The registers that the patch reads also start the select stage, whose margin is a few picoseconds. Each
of them therefore takes only a short stub: the gate that reads it is anchored beside it, or it is read
through a spare buffer beside it. The gates behind those are drawn halfway towards the owner flop, so
that the chain does not zigzag between clusters.

Per way, the patch takes two buffers (match and owner registers), two inverters (forwarding registers),
an AO22 for the match, an OAI22 for the owner and a NOR3 for the way's term. A NOR3, NAND3 and OA21 tree
with an XOR2 of the operation gives T. The owner flop is the free spare scan flop nearest the select
registers (``spare_20_flop1``, an SDFHx1, in r15), renamed to the change's register
(``u_select.select_foreign``); it stores T and holds it through an AO22 on ``op_valid``, and an inverter
gives T to the gates at the select registers' outputs. Those cut the functional loads of
``select_write_info``, ``select_write_status`` and the four code bits over to gated nets, and the D
input of ``u_write.event_reject`` over to an OR with the refusal.

What it touched
---------------

Figures from run r15 (the stage's report and the sign-off command's frozen check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spares used
     - 91 of 910
   * - nets routed again
     - 183 (no other net differs from the base's DEF)
   * - cells added, removed, resized, moved
     - 1, 1, 0, 0: the owner flop under its new name
   * - masks changed
     - M2 to M7 and the via cells of V1 to V6 (whose landing shapes on M1 the frozen check counts), since
       the touched nets' old wiring reached M7
   * - masks held
     - V7, M8, V8 and M9, with every cell, fill and the outline, pins and pin order

Timing
------

The trial on the base (r14) showed the owner term's chain closing with about 190 ps to spare once its
gates sat close together, and the select stage keeping its margin once the registers carried only short
stubs. In sign-off (r15) the metal version has +19.1 ps of setup at SS, as the base, with its worst path
on an APB crossing register, and +8.4 ps of hold at FF at a request input against the base's +8.7 ps.
