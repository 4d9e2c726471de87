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
