Integration notes
=================

The slice is a hard block placed once per packet pipeline, sixteen times on the DPU. These notes list
what the chip must provide and what it receives. Ports and registers are specified in the interface
note.

Views handed over
-----------------

``make handoff`` builds one set for each release 1.0 version from its final layout: the frozen version
under ``build/handoff/frozen/`` and the ECO version under ``build/handoff/eco/``. ``make grade-handoff``
builds the set of the 1.2 GHz grade of release 1.1 under ``build/handoff/1g2/``. The sets have the same
file names, apart from the constraint files of the grade, and ``manifest.txt`` in each gives the
checksum of every file. Neither the ECO nor the grade changed a port, a pin or the outline, so the LEF
abstracts agree in outline and pins, and the pin-order file is the same file in all three. A 1.0 GHz
part should take the ECO version, whose quota rule the interface note gives. A 1.2 GHz part takes the
grade, which behaves as the ECO version cycle for cycle and is signed off as release 1.1 (README, Releases).
``make spare-handoff`` and ``make metal-handoff`` build the sets of release 1.2 under
``build/handoff/1g2s-base/`` and ``build/handoff/1g2s-metal/``, with the grade's file names, outline,
pins and pin order. The base behaves as the grade and holds spare cells for later metal changes; the
metal version adds the tenant guard, whose response code 11 the neighbours must handle (see Response
codes). The release 1.2 versions are fed at the grade's points (``flow/ct_slice_1g2.feeds.toml``).
``make lp-handoff`` builds the set of release 1.3, the 1.2 GHz part's second base, under
``build/handoff/1g2lp/``, with the same file names, outline, pins and pin order as the release 1.2
base. It behaves as the release 1.2 metal version at every port, tenant guard and response code 11
included, except that an APB access abandoned by ``presetn`` starts nothing in the core (interface note,
APB reset), and draws less power, since each macro's clock is gated by its own enable. It is fed at the
grade's points as well.
``make w8-handoff`` builds the set of release 1.4, the 8-way derivative, under ``build/handoff/w8/``,
with the same file names and the same pin-order file. Its outline is its own (die 254.61 x 171.18 um),
its pins keep the second base's edges and order, and it behaves as the second base at every port with
2,048 entries instead of 2,560 (interface note, 8-way derivative). It is fed at points of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``ct_slice.gds``
   * - abstract
     - ``ct_slice.lef``
   * - placed and routed design
     - ``ct_slice.def``
   * - timing, slow and fast corner, each written in a session of its own
     - ``ct_slice_slow.lib``, ``ct_slice_fast.lib``
   * - netlist
     - ``ct_slice.v``
   * - parasitics (ASAP7 has one set of RC rules for both corners)
     - ``ct_slice.spef``
   * - constraints, one per mode
     - ``ct_slice.func.sdc``, ``ct_slice.shift.sdc`` (grade: ``ct_slice_1g2.func.sdc``,
       ``ct_slice_1g2.shift.sdc``)
   * - pin order
     - ``ct_slice.pins``

Response codes
--------------

The neighbours that take the response stream must handle response code 11, REJECT_TENANT, from the
metal version of release 1.2 (``ct_slice_1g2s-metal``) on. That version answers an UPDATE, or an INSERT
that passes its quota step, whose key is present in an entry of another tenant with REJECT_TENANT and
changes nothing (interface note, Tenant guard). The request's sender should treat it as a refusal, like
REJECT_QUOTA: the entry keeps its owner's state and action, and no slow-path record follows. The
versions before it never send code 11 and update such a key whatever its tenant:

.. list-table::
   :header-rows: 1

   * - Release
     - Version
     - Sign-off level
     - Sends REJECT_TENANT (11)
   * - 1.0
     - frozen
     - ``ct_slice-frozen``
     - no
   * - 1.0
     - ECO
     - ``ct_slice-eco``
     - no
   * - 1.1
     - 1.2 GHz grade
     - ``ct_slice_1g2``
     - no
   * - 1.2
     - base
     - ``ct_slice_1g2s-base``
     - no
   * - 1.2
     - metal
     - ``ct_slice_1g2s-metal``
     - yes
   * - 1.3
     - second base
     - ``ct_slice_1g2lp``
     - yes

A LOOKUP of another tenant's key is still HIT in every version, and AGE is unchanged. REJECT_EVENTS
counts REJECT_TENANT with REJECT_QUOTA and REJECT_FULL, so software that reads it cannot tell the
three apart there; the response stream can. Ports, pins and the width of ``rsp_status`` do not change.

Clocks and resets
-----------------

- ``clk`` must arrive at 1.0 GHz (the grade: at most 1.2 GHz, an 833 ps period) and ``pclk`` at
  100 MHz. They are asynchronous, and every crossing between them is inside the block.
- Both clocks must run while either reset is asserted, since the block resets synchronously behind its
  own synchronizers. ``pclk`` may stop between APB accesses.
- ``rst_n`` and ``presetn`` must each stay low for at least 3 ``pclk`` plus 3 ``clk`` cycles (33 ns at
  the nominal clocks). The derivation is in the interface note, section Resets.
- Releases 1.0 to 1.2 only: ``presetn`` that falls while a back-to-back APB access waits for the
  acknowledge of the one before it can make the core perform the transfer that the bus shows while the
  master is in reset (interface note, APB reset). A chip that takes one of them should keep ``apb_pwrite``
  low while ``presetn`` is asserted, so that such a transfer is a read, or assert ``presetn`` only
  between accesses. Releases 1.3 and 1.4 need neither.
- In scan shift both clocks run at 100 MHz with ``scan_en`` high. The eight chains run from
  ``scan_in[n]`` to ``scan_out[n]``.

Port timing
-----------

The block's budgets assume the outside delays below, measured from the mean clock arrival at the
block's registers. The request, response and slow-path pins sit on the south edge in the frozen order
of the packet-pipeline neighbour (``ct_slice.pins``), so the neighbour abuts the block without crossing
wires.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay (func)
     - Note
   * - ``req_*``
     - 450 ps, both directions (grade: 375 ps)
     - the parser sits next to the block
   * - ``rsp_*``
     - 400 ps, both directions (grade: 333 ps)
     -
   * - ``slow_*``
     - 550 ps, both directions, in both releases
     - the receiver sits across the pipeline
   * - ``apb_*``
     - 4 ns on ``pclk``
     -
   * - every port in shift
     - 4 ns at 100 MHz
     -

Every input is assumed to be driven by a BUFx2 (clocks by a BUFx4), and every output to drive 4 fF.

Power grid
----------

The block's grid ends in a mesh on M8 and M9. Its static IR drop (limit 3% per rail) is judged with the
supply fed at points on M9 at pad footprints no more than 35 um apart for each rail, because the macro
field draws about 3 W/mm2 and sparser feeds drop too much (design review, DR-12). The chip's grid must
land on the block's M9 straps at that pitch or closer. The drop inside the block adds to the chip's
own, so the chip's budget must leave the block its 3%.

The grade needs one more thing of the chip's grid. Its macros draw 20% more, and the quota file at the
top of the CLOCK column lies in the strip along the north edge that no whole VDD pad covers. The chip's
pad rows must go on across the block's north and south edges at the same 34.56 um pitch, and the pads
of the rows that straddle an edge must land on the block's M9 straps where they overlap them. The
feed points of the grade's IR check (``flow/ct_slice_1g2.feeds.toml``) are those pads, and with them the
grade drops 2.07% on VDD and 2.17% on VSS (run r09). Without the straddling VDD row it drops 3.12%.
The second base of release 1.3 draws 160.8 mW on the workload against the grade's 208.3 mW, and drops
1.05% on VDD and 1.27% on VSS at the same points (run r23).

The 8-way derivative is 16.0 um lower than the 10-way parts, so with the grade's phase no VDD row would
reach its north edge, where the key macros and the quota file lie. Its pad rows keep the 34.56 um pitch
per rail with a VDD row centred on the north ends of the M9 straps (169.03 um above the die's lower
edge, at the north core edge) and the VSS rows half a pitch away, and the rows that straddle the north and south edges
land on the block's M9 straps where they overlap them. The pads stand on every second M9 strap of each
rail, as for the grade. ``flow/ct_slice_w8.feeds.toml`` holds the points, and with them the derivative
drops 1.18% on VDD and 1.04% on VSS on the workload's 130.6 mW (run r19), and 1.17% on the released
layout's 130.6 mW (run r23).

Hand-off note: 8-way derivative (release 1.4)
---------------------------------------------

``ct_slice_w8`` is the second base with 8 ways instead of 10: 2,048 entries in 18 macros. The figures
are those of its release run (run r23, sources 81b89a6, records 308b3f3), on the views that ``make
w8-handoff`` writes under ``build/handoff/w8/``.

At the ports it differs from the second base only in what 8 ways hold (interface note, 8-way
derivative): the table has 2,048 entries, a bucket evicts among 8 ways, and the highest
``QUOTA_COUNT`` is 2,048. Port names, widths, edges and pin order are the second base's, and the
pin-order file is the same file. Clocks, resets, port budgets and response codes are as above for the
1.2 GHz part.

In the layout it differs as follows.

- Outline: core 250.29 x 166.86 um, die 254.61 x 171.18 um (43,584 um2), with 2.16 um from die to
  core on each side; the 10-way parts' die is 278.91 x 187.38 um. The locked limits hold the die to
  43,582 to 43,586 um2.
- Pins: the same 492 signal pins as the second base, in the same order. The 102 west-edge pins are
  0.336 um apart, from the band up to 38.08 um above the core's lower edge; the south-edge pins are
  spread about 0.633 um apart from 2 um inside each core corner.
- Macros: eight way columns of a 256x64 (lower edge at 40.992 um) under a 256x128 (85.008 um), their
  west edges at 20.196, 48.924, 69.714, 98.442, 139.590, 168.318, 189.108 and 217.836 um, and the CLOCK
  column at 127.224 um with the status macro at 92.400 um and the quota file at 135.408 um. The column
  stands four sites east of the site grid's first place, so that its west edge lies between M5
  tracks (implementation plan, Eight-way derivative).
- Spares: 770 in 55 clusters, 2.48% of the other placed logic cells, every logic cell within 25.0 um of
  a cluster. The spare cells and their use are as the second base's ECO note gives them.
- Macro clocks: each of the 19 macro clock pins behind its own gate, -5 to 68 ps ahead of the register
  mean on the 256x64 pins, 18 to 66 ps on the 256x128 pins.

Timing, sign-off command, both modes (slack in ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, functional
     - Hold, functional
     - Setup, scan shift
     - Hold, scan shift
   * - SS
     - +32.5
     - +25.2
     - +651.5
     - +25.2
   * - TT
     - +96.3
     - +22.4
     - +710.9
     - +22.4
   * - FF
     - +126.5
     - +14.0
     - +742.9
     - +14.0

The worst setup is a port path, ``slow_ready`` to a register of the request side's slow-path credit; the
worst hold is at ``req_valid``. Clock skew is 51.6 ps and the skew of the port registers 28.0 ps.

Power on the workload at TT is 130.6 mW against the 140 mW goal: 121.0 mW in the macros, of which
96.6 mW is the macros' fixed power for the IR check, and 9.6 mW in the clock tree, registers and logic.
The static IR drop is 1.17% (8.22 mV) at the quota file with the pad rows laid out from the north edge
as above (``flow/ct_slice_w8.feeds.toml``); with the grade's rows the north field would have no VDD
feed.

Open items: none. Known weaknesses: way 7's 256x64 pin runs 5 ps behind the register mean, while the
256x64 reads keep +40.8 ps; the
CLOCK column's move off the M5 track rests on the router's markers and one clean pass; tree buffers are
moved towards the spare clusters after the tree is built, and a later buffer can still lie up to 25.0
um from one; timing through the macros rests on their typical-only timing views, so those paths are
estimates; the IR figure holds only with the chip's pad rows laid out from the derivative's north edge.

