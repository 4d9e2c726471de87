r14: spare plans and the tenant guard trial
===========================================

Release 1.2 needs a base of the 1.2 GHz grade with spare cells, on which the tenant guard is then made
in metal alone. Before the base was recorded, the patch was routed and timed on each base candidate.
Each base is a full layout of the grade's sources with ``flow/spare_cells.tcl`` after global placement;
each trial runs ``make metal-layout`` on it. Figures below are the flow's timing on the extracted
layout at SS (setup) and FF (hold), unless marked as the sign-off command's.

Bases
-----

.. list-table::
   :header-rows: 1

   * - Base
     - Spare plan
     - Setup, hold (ps)
     - Spares, clusters
     - Farthest logic cell (um)
   * - a
     - x1 gates, two SDFHx1; one cluster at the centroid of each way's match and owner registers, and
       at eight more register groups; reach 27 um over the cells of the global placement
     - +12.0, +13.1 (sign-off +11.7, +12.6)
     - 598, 46
     - 30.3
   * - b
     - drives a step up, one SDFHx2; reach 24 um; hold margin 16 ps in place of 20
     - +11.1, +3.0
     - 767, 59
     - 35.7
   * - c
     - b, with every macro signal pin counted as a logic cell; hold margin 20 ps
     - -47.0, +7.4
     - 741, 57
     - 26.9
   * - f
     - drives a step up with an OA21 in each cluster; separate clusters at each way's match and owner
       registers and at the bucket status, forwarding, operation and select registers; reach 27 um
     - +13.5, +9.6
     - 812, 58
     - 37.7
   * - g
     - f, with the macro signal pins counted
     - +20.0, +14.1
     - 882, 63
     - 33.9
   * - h
     - g, with the block's pins counted as well
     - +15.6, +11.1
     - 910, 65
     - 27.3

The farthest cells of a, b, f and g are hold, clock and port buffers that the tree and repairs place
after the spares, at the macros' pins and at the request ports on the south edge. Counting those pins
when the clusters are placed brought the figure to 27.3 um in h. Base c lost 47 ps in the select stage;
with the same spare plan, g did not, so we take that loss as placement noise and not as a cost of the
pin sites.

Trials of the patch
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Setup (ps)
     - Worst path
   * - a1
     - each gate on the free spare nearest its inputs
     - -452.2
     - ``u_forward.forward_match`` (690 ps slew, 19 loads) through eight spare gates to the owner flop
   * - b1
     - forwarded match and owner through a buffer; write enables gated by the owner term alone
     - -346.2
     - ``u_forward.forward_key_way[8]`` to the owner flop, 100 to 135 ps a gate
   * - a2
     - each gate drawn halfway towards the owner flop
     - -320.6 (sign-off -250.3)
     - ``u_forward.forward_key_way[6]`` to the owner flop
   * - f1
     - the operation and the hit in one OA21, existing inverters on the register outputs used
     - -35.9
     - the select stage: ``g_way[9].u_way.key_match`` at 293 ps slew with the patch's wire on it
   * - f2
     - every register read through a gate or buffer placed beside it
     - +13.5 (owner flop +192.1)
     - unchanged from the base
   * - h1
     - f2 with the owner register storing the term itself (equivalence)
     - +4.6 (owner flop met), hold +11.2
     - ``u_forward.forward_info_way[8]`` to ``u_select.select_status[11]``, the select stage

What decided it: the spares are of fixed size and sit in clusters 10 to 30 um apart, so in a1, b1 and a2
each gate of the owner term's chain drove 10 to 17 fF of wire and took 80 to 150 ps at SS. Drawing the
gates together (f1) closed the owner term with room to spare but put long wires on registers that also
start the select stage, whose margin is about 12 ps. With a short stub at each register (f2) the
select stage kept its margin. The sign-off command's equivalence checks then found the owner register
holding the complement of the change's register (f2 stored ~T so that its QN gave T); h1 stores T and
adds an inverter.

Other findings
--------------

- The held-net routing left three to six end-of-line violations against held wires in some trials.
  The stage now names the spares beside them and makes the patch again without them (h1 needed one
  such retry).
- Renaming the owner flop to the change's register name made the equivalence checks pair the two.
  The spliced DEF carries the new name into every held net that reaches the flop (clock, scan enable
  and chain).
- The router run on the base with every other net held changed only the touched nets: a comparison of
  the NETS sections of the base and metal DEFs finds no other net that differs.
