Implementation plan
===================

The slice is a connection-tracking lookup engine with a 10-way set-associative table of 256 buckets.
It is built flat in ASAP7 at 1.0 GHz, with 22 SRAM macros. What is seen
at the ports and registers is specified in the interface note; this note gives the pipeline, the
clocking, the floorplan and the budgets from which the constraints and the flow scripts are written.

Pipeline
--------

An operation takes a two-cycle slot. A free-running slot toggle lets requests transfer only on even
edges, so every single-port macro reads on an even edge and is written on an odd one. Edges are counted
from the transfer (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Placed
   * - 0
     - input register
     - south band, at the request pins
   * - 1
     - hash register, drives macro addresses and the compare key
     - south band, centre
   * - 2
     - macros capture the read address; quota file reads the inserting tenant
     - macro field
   * - 3
     - capture registers and per-way results: key match, tenant, epoch, expired, over-quota bit
     - pin channels
   * - 4
     - hit and victim select, quota decision, new status word and hand
     - below the CLOCK column
   * - 5
     - macro and status writes, response and slow-path queues; charge written
     - macro field, south band
   * - 6
     - victim tenant credited in the quota file
     - quota file

The response is in the queue at edge 5 and can transfer at edge 6, one cycle inside the 7-cycle bound.
That cycle is kept in reserve for a transport register if placed timing needs one.

Forwarding keeps the sequential behaviour of the interface note. An operation two cycles behind
another reads its bucket before the other's write lands, so its select stage compares its key with the
written key and takes the written way's tenant, epoch and over-quota bit and the new status word.
Quota counts are forwarded from every write that a read can miss. A credit's effect on the over-quota
vector is known at the select edge without reading the count, from a second 256-bit vector that marks
tenants exactly one over their limit, so the next operation already sees it.

Clocking and resets
-------------------

``clk`` (1.0 GHz) clocks everything but the APB side, which runs on ``pclk`` (100 MHz). The two are
asynchronous. Register state lives in the ``clk`` domain behind a four-phase request and acknowledge
with two-flop synchronizers and held data. Each receiving domain synchronizes each reset with two flops
for assertion and release alike, and the synchronizer outputs gate the port handshakes directly. All
other flops are reset synchronously. The synchronizer flops are the only flops off the scan chains.

Scan has eight chains stitched by location, each within one clock domain. Clock gates are ICG cells
behind a wrapper, with the test enable on ``scan_en``. In shift mode both clocks run at 100 MHz.

The design is flat, so no timing across a hierarchy of hardened blocks arises, and no flat-timing
script of our own is needed.

Sizes
-----

Ways
~~~~

The requirements plan 8 ways and let the first synthesis set ``WAYS`` between 6 and 10, whichever comes
nearest to the planned cell count. The first synthesis (run record ``runs/r01_first_synthesis.rst``)
gave 22,423 cells at 6 ways, 25,109 at 8 and 28,640 at 10, so the block has 10 ways and 2 x 10 + 2 = 22
macros. Capacity grows with the ways and throughput does not.

That synthesis also corrected the planned size. A way costs about 1,800 cells and the shared logic
about 11,000, far less than the 50,000 cells first estimated, and no way count comes near that figure.
The frozen RTL synthesizes to about 25,000 cells at 10 ways, and scan, the clock tree and repair bring
the placed block to about 34,000 (33,558 in run r04). With the clock structure below, which removes
most hold buffers, it places at about 30,300 (run r05). The cell ceiling of the limits is twice the synthesized figure. We add
nothing to approach the old estimate and cut nothing to move away from it.

Macro area at 10 ways:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - 10
     - 16.72 x 84.0
     - 14,044.8
   * - fakeram_256x64
     - 10
     - 16.72 x 42.0
     - 7,022.4
   * - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - 351.1
   * - fakeregfile_128x64
     - 1
     - 8.36 x 33.6
     - 280.9
   * - total
     - 22
     -
     - 21,699.2

Outline
~~~~~~~

The first outline took the synthesized cell area (about 3,000 um2 at 10 ways) plus 25% for scan flops,
hold buffers on the macro inputs, taps, the clock tree and repair, so the core held about 25,500 um2 of
cells and macros. At 54% that gave 266 x 177 um at 1.5:1.

The first full pass routed at 57.5% on that outline, so its cells, taps and macros (fill and decap
aside) took 27,072 um2 (design review, DR-11). At 54% that needs 50,134 um2, or 274.2 x 182.8 um at 1.5:1.
On the placement grid the frozen outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - core
     - 274.59 x 183.06
     - 50,266
   * - die (2.16 um margin each side)
     - 278.91 x 187.38
     - 52,262

The routed layout on it sits at 54.1% (run r02).

Floorplan
---------

- Each way is a column with its 256x64 macro at the south end and its 256x128 above it, flush with the
  north core edge. The column is 126 um of macros plus a gap, which leaves a band about 50 um tall along
  the south edge for the input registers, hash and output queues.
- The fakeram pins are all on one vertical edge (M4), so ways pair up facing each other across a
  channel, the even way mirrored. The capture registers and key compare of both ways sit in that
  channel, so only match, tenant, epoch and selected data come down to the band, not 1,920 bits.
- The CLOCK macro and the quota file form one more column between two pairs in the middle of the row,
  CLOCK macro at its south end and 1 um below the quota file, pins facing a channel that opens into the
  select logic below it. The victim-select
  logic keeps spare room there for the ECO.
- APB and the register file sit in the south-west corner beside the west pins.
- The farthest path runs from the select logic to the top of an outer 256x128, about 270 um
  (Manhattan). Address, key and write data have a whole cycle for it, and the channel registers cut the
  return path.

A way column is 128 um tall whatever the way count, so the band is the core height less 128 um: about
50 um at 10 ways, 44 um at 8 and 27 um at 6, where the core is smaller. Neither holds the 42 um CLOCK macro with its
logic, which is why the CLOCK macro and the quota file stand in the macro row (design review, DR-8). The
floorplan script is run at 6, 8 and 10 ways to show the macros legal at each.

Pins
----

The request, response and slow-path groups sit on the south edge, west to east, each in the order of the
port table and each bus from bit 0 upwards, which is the frozen order of the neighbour's north edge.
That is 180 request, 30 response and 180 slow-path pins, 390 over 274.59 um, or one pin every
0.70 um. APB,
clocks, resets and scan sit on the west edge (102 pins over about 178 um). The pin-order file
``flow/ct_slice.pins`` is written from this rule by its generator and is a hand-off view.

Timing budget
-------------

The figures below are estimates at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty. The macro views are typical only and take a 10% derate, so every figure that rests on them
is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - macro clock to read data, with the 10% derate
     - 240 ps
   * - read data to the channel capture register, key compare included
     - about 650 ps for wire and compare, less setup and uncertainty
   * - request pin to input register (450 ps outside)
     - about 500 ps, so the input register stands at the pins
   * - response register to pin (400 ps outside)
     - about 550 ps
   * - slow-path register to pin (550 ps outside)
     - about 400 ps, so the slow-path queue stands at its pins
   * - AGE renew and UPDATE write-back, channel register through select to the 256x64 (DR-13)
     - about 550 ps estimated, read in the placed timing report

Clock tree
----------

``clk`` enters on the west edge at y = 43.0 um, in the south band, and ``pclk`` beside it at 43.5 um.
The register tree is built by the tree builder from BUFx12 cells on M5 and above, with sinks clustered
at the leaves and the branches behind clock gates balanced against the ungated ones. Its root stands at
the port and its first branch point in the band below the CLOCK column, next to the select logic, which
holds the most registers. From there the branches run east and west along the band and north up the pin
channels and the CLOCK column. The leaves of the ungated tree reach the channels at about 195 ps (SS)
and the registers, most of them behind a clock gate, at a mean of about 285 ps.

- **Clock gates.** The 359 ICG cells (way capture, hand groups, quota vectors and the gates that
  synthesis infers) are moved to the centre of the registers they clock before the tree is built.
  Placement leaves a way's capture gate beside its enable logic in the band, up to 100 um from the
  channel whose registers it clocks, and the gated branch would then carry the clock back across the
  band. With the gate in the channel, the ungated tree brings the clock to the channel and the gated
  branch stays local.
- **APB tree.** ``pclk`` clocks 81 flops in the south-west corner, behind the APB capture gate and the
  reset synchronizers. Its tree has four levels and about 120 ps of latency. Its crossings to ``clk``
  are bounded by the constraints, so its latency need not match the core tree.
- **Scan order.** Chains are stitched by location after global placement, before the tree exists, so
  neighbours in a chain often hang on different leaf buffers. The QN to SI hop has almost no delay, and
  at FF the skew between two leaves takes all of its hold margin. After the tree is built each chain
  keeps its flops and its band and is stitched again leaf by leaf, so that most hops stay inside one
  leaf cluster. The chain report of the clock tree stage is the final one.
- **Macro clock pins.** The 22 macros are clocked ahead of the registers by a lead L. Each macro clock
  pin gets a buffer of its own, fed from the net of the ungated tree, within 80 um of the pin, that
  brings the pin nearest to the register mean less L. A pin for which no such net comes nearer than its
  own leaf stays on the leaf.

The lead is set from the paths on both sides of the macros. An earlier macro clock gives every path
out of a macro L more setup slack and L less hold slack, and every path into a macro L less setup slack
and L more hold slack. On the frozen placement with the stock tree (run r05, clock tree stage, before
repair) these paths stood as follows.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - quota file read data to the over-quota flags
     - +16.5
     - +173.5
   * - 256x64 read data to the AGE key registers
     - +86.6
     - +169.7
   * - 256x128 read data to the key compare
     - +284.3
     - +176.8
   * - write data into the quota file
     - +134.6
     - -3.6
   * - write data into the 256x64, with the AGE renew write-back (DR-13)
     - +149.5
     - +10.7 (address)
   * - hash register to the 256x128 address
     - +197.6
     - +7.6 (write data)

The flow repairs hold to a 10 ps margin, and a macro pin that leaves its register leaf loses about
10 ps of common clock path (5% of the unshared latency at each end). The inputs therefore need L of at
least 25 ps. The quota file limits the other end: its read and write paths share one clock, and they
balance at L = (134.6 - 16.5) / 2 = 59 ps. Read data hold allows far more. We schedule L = 50 ps
(``MACRO_CLOCK_LEAD_PS`` in the flow settings). How far each pin reaches that lead is recorded in the
run record.

Power and IR drop
-----------------

The grid has M1 and M2 rails, straps on M5 and M6 over logic and macros (whose supply pins are on M4),
dense M7 straps over the macro columns, and a mesh on M8 and M9, which carry no signals. The macros take
99.5 mW at 10 ways (10 x 6 + 10 x 3.5 + 2 + 2.5), about 3 W/mm2 over the macro field, so IR drop is judged
at feed points on M9 where the chip grid lands, at pad footprints no more than 35 um apart per rail
(design review, DR-12). The integration notes state that grid as a requirement on the chip. The limit is
3% per rail.

Speed grade at 1.2 GHz
----------------------

Release 1.1 adds a speed grade of the ECO release for a faster DPU part: the same slice with ``clk`` at
833 ps, in the same place on the chip. It keeps the outline, the pins and the pin order of release 1.0,
and it behaves as the ECO release cycle for cycle, with a response at edge 6 and one operation every two
cycles. Its sign-off level is ``ct_slice_1g2``. Release 1.0 stays as it is, and ``make signoff`` builds
all three versions.

Sources
~~~~~~~

The grade's RTL is the ECO copy with one more patch (``grade/ct_slice_1g2.rtl.patch``), built under
``build/1g2/src``. The patch holds only the changes that a timing report of the grade called for, in
three modules. Each one is proved equal to the ECO version at the module's outputs (verification notes,
Speed grade).

.. list-table::
   :header-rows: 1

   * - Module
     - Change
     - Report (run)
   * - ``ct_queue``
     - ``out_ready`` only selects between next states formed for a free and for a held head, and no
       clock gate enable depends on it. Every push writes the place at the write pointer, and the
       pointer moves only when the record is stored.
     - slow-path ports, -31.9 ps (r08)
   * - ``ct_request_in``
     - The slow-path count is formed with and without a pop, and the pop selects.
     - slow-path ports, -31.9 ps (r08)
   * - ``ct_select``
     - Each way's age key is compared with the forwarded key in parallel with the pairwise compares,
       and the forward selects among the results, in place of a 16-bit mux ahead of the compares.
     - select stage, +7.6 ps (r08)

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Uncertainty, derates and corners are those of release 1.0. The request and response ports keep their
share of the period because their neighbours move to the same clock. The slow path keeps 550 ps
because its receiver sits across the pipeline (design review, G-4), which leaves the block about
250 ps for it.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left to the block
     - Slack, r08 (ps)
     - Slack, r09 (ps)
   * - request pins to input register
     - 375 ps (45%)
     - about 430 ps
     - above +40
     - +64.0
   * - response register to pins
     - 333 ps (40%)
     - about 470 ps
     - above +40
     - +119.1
   * - ``slow_ready`` to the queue state and ``req_ready``
     - 550 ps
     - about 250 ps
     - -31.9
     - +34.7
   * - slow-path register to pins
     - 550 ps
     - about 250 ps
     - +19.0
     - +62.8
   * - 256x64 read to the age-key registers
     - -
     - one cycle
     - +61.3
     - +49.5
   * - 256x128 read to the key compare
     - -
     - one cycle
     - +175.9
     - +130.1
   * - age-key and forward registers through the select stage
     - -
     - one cycle
     - +7.6
     - +46.6
   * - quota file read to the over-quota flags
     - -
     - one cycle
     - above +40
     - +51.7
   * - writes into the 256x64, AGE renew included
     - -
     - one cycle
     - above +40
     - +61.8
   * - writes into the quota file
     - -
     - one cycle
     - above +40
     - +88.9

The slacks are the flow's, after routing, with the flow's parasitics. Run r08 lists only the endpoints
within 40 ps of failing. Figures that rest on the macros' typical views are estimates. The release 1.0
records put the select stage about 200 ps short at 833 ps (design review, G-2). That figure came from the ECO layout, where the at-limit gates were placed as an
ECO beside the CLOCK column. A fresh synthesis and placement of the same RTL at 833 ps (run r08) had
the 256x64 read at +61.3 ps and the select stage at +7.6 ps. Its worst select path starts at the
forward registers and runs through the 16-bit age-key mux, the signed compare and the own-oldest
terms into the status word. The at-limit gates are not on it. The ``ct_select`` change takes the mux
out of that chain, and the select stage gains 39 ps.

Constraints
~~~~~~~~~~~

The grade's constraints (``constraints/ct_slice_1g2.func.sdc`` and ``.shift.sdc``) follow release
1.0's by clock and interface, with the budgets above and every ``set_max_delay`` at one ``clk`` period,
833 ps, in both modes. In the functional mode ``scan_en`` is low and the chains carry nothing, so the
scan ports are timed from the mean clock arrival like every other port, with no outside delay.
Release 1.0 timed them from the clock edge at the port, so hold at the first flop of each chain had to
cover the whole insertion delay of the tree. The grade has 2 to 4 buffers in front of each chain's
first flop, 23 in all with the port buffers, against 12 to 24 and 168 in all in release 1.0 (run r11).

Capture registers
~~~~~~~~~~~~~~~~~

The floorplan puts each way's capture registers in its pin channel. The placer puts those of ways 4 to
7 there, but those of ways 0 to 3, 8 and 9 in the band below the CLOCK column, next to the select unit
(run r09). We tried regions that hold every way's capture registers in its channel (run r10). The read
links gained little (256x64 read +52.2 ps against +49.5) while the select stage lost 30 ps (+16.3
against +46.6), because the outer ways' results then cross up to 220 um to the select unit after the
register instead of before it. The slow-path ports fell to -10.4 ps in the same run. We keep the
placer's choice for the grade. Release 1.0 is unchanged.

Clock lead of the macros
~~~~~~~~~~~~~~~~~~~~~~~~

The lead is derived as for release 1.0 (Clock tree, above), from the paths on both sides of the macros
after routing in run r09.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - quota file read to the over-quota flags
     - +51.7
     - +176.5
   * - 256x64 read to the capture registers
     - +49.5
     - +166.0
   * - writes into the quota file
     - +88.9
     - +35.6
   * - writes into the 256x64
     - +61.8
     - +33.6
   * - writes into the 256x128
     - +134.8
     - +34.7

A lead L moves setup slack from the writes to the reads. The quota file balances at 18.6 ps more lead
than it reaches and the 256x64 at 6.2 ps more, while the macro inputs keep 34 to 37 ps of hold above
the 50 ps that the macros need. We keep L = 50 ps. The scheme reaches leads of -9 to +35 ps at the
macro pins (13 pins on buffers of their own, r09), as it did in release 1.0.

Power grid
~~~~~~~~~~

The macros' power scales with the clock to 7.2, 4.2, 2.4 and 3.0 mW, and release 1.0's grid then drops
3.12% on VDD (run r09). The worst point is the quota file, at the top of the CLOCK column. The chip's
pads stand 34.56 um apart per rail, and release 1.0 fed the grid only from pads wholly over the block,
so the VDD pads nearest the quota file were 17 um below it and none stood in the 32 um strip along the
north edge. The chip's pad rows go on across the block's edge at the same pitch, and the row that
straddles the north edge lands on the block's M9 straps. Feeding the grade also from the points of
those pads that fall on its straps takes VDD to 2.07% and VSS to 2.17% on the same layout, within the
3% limit. The grid itself is release 1.0's. The integration notes state the edge rows as a
requirement on the chip.

Second base at 1.2 GHz
----------------------

Release 1.3 is the next tape-out base of the 1.2 GHz part. The tenant guard of the release 1.2 metal
version goes into the RTL, and the clock of every macro is gated by its own enable. At its ports the
second base behaves as the metal version, cycle for cycle, with lower power, except that its APB side
takes a transfer only while ``apb_psel`` is high (interface note, APB reset). It keeps the release 1.2
base's outline, pins and pin order, the grade's floorplan, macro places, grid and feed points, and the
release 1.2 spare plan. Its sign-off level is ``ct_slice_1g2lp``.

Sources
~~~~~~~

The RTL is the metal version's copy (the grade's chain of patches, then the tenant guard's RTL and
bench patches in ``metal/``, with its model-written vector files) with two more patches applied under
``build/1g2lp/src``: the gating patch ``lp/ct_slice_1g2lp.rtl.patch`` and the APB side's patch
``lp/ct_slice_1g2lp.apb_side.rtl.patch``, which removes the register that kept a started transfer
after ``apb_psel`` fell. The bench and vector files are the metal version's, unchanged. The tenant
guard's owner register, which the metal version made from a spare flop, is an ordinary register of the
select unit here.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the 23 macro clock pins has a clock gate of its own on ``ct_clock_gate``, in the macro's
wrapper. Its enable is exactly the enable of that pin, so an edge is removed only where the macro
would do nothing, and its test enable is ``scan_en``, so scan shift clocks the macros as before.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pin
     - Gate enable (the pin's own)
   * - 256x128 and 256x64 of each way (``ct_entry_key_ram``, ``ct_entry_info_ram``)
     - ``clk``
     - ``ce_in``: read (``hash_valid``) or the way's write
   * - 256x32 status macro (``ct_status_ram``)
     - ``clk``
     - ``ce_in``: read, status write or initialization
   * - 128x64 quota file (``ct_quota_ram``)
     - ``rclk``, ``wclk``
     - ``ren_in``, ``wen_in``

The project's macro models keep their read data on an edge with the enable low, while the kit's own
models drive it unknown, so a gated wrapper equals an ungated one at its read data only after a read.
Each way and the status logic capture a macro's read data only at the edge after its read, so each
module that holds a macro is proved equal at its outputs to its ungated version under the kit's read
rule (verification notes, Second base). The quota unit loads ``quota_count`` and ``quota_limit`` at
every capture edge, after an enabled read or not, and uses them only for an insert, which reads the
quota file. Those two outputs are therefore equal only after an enabled read, which the proof states.

Clock structure and macro lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's clock gate cannot drive a macro clock pin (25 fF with its wire) within the 60 ps clock-pin
slew limit. Driven directly, the pin sees about 300 ps of slew at SS on the placed layout. Each gate
therefore drives its pin through a buffer: the BUFx12 that the tree builder puts on the gated net, or a
BUFx4 that the clock step adds where the builder left none. Gate and buffer stand at the pin, on the pin
side of the macro, within 3.1 and 3.2 um of it (run r17). ``flow/macro_gates.tcl`` places each gate
beside its pin after the general gate move and fixes it there, and stops the flow if a pin is not driven
by a gate with that pin's own enable. ``flow/macro_gates_cts.tcl`` schedules each macro by moving its
gate's clock input, through a buffer of its own, to the net of the ungated tree within 80 um whose
arrival brings the macro pin nearest to the register mean less the lead. No step connects a macro clock
pin to anything but its gate's branch, and ``flow/report_macro_clocks.tcl`` reports each pin with its
gate, the buffer that drives it, its arrival, lead, slew and the gate's enable slack.

The lead stays at L = 50 ps, derived for the grade (Speed grade at 1.2 GHz, Clock lead of the macros):
the paths on both sides of the macros and the macros' 50 ps of input hold are those of the grade, and
the gate does not move them. The gate and its buffer add 58 to 64 ps at SS between the gate's clock
input and the macro pin (run r17), so the gate is fed about 110 ps ahead of the register mean, from a
net nearer the root than the macro pins of the grade took.

Enable timing
~~~~~~~~~~~~~

The enable sets up at the gate's clock input, which the lead and the gate's own delay put about 110 ps
ahead of the register mean at SS. The way and status enables are short logic on the hash register
(``hash_valid``) and the write path's registers, and the quota enables are short logic on the quota
unit's registers, so each of the 23 enables is timed at its gate and reported by
``flow/report_macro_clocks.tcl``. An enable that missed would move a cycle earlier into a register of
its own, with the macro's own enable unchanged; none needed it.

Power budget
~~~~~~~~~~~~

Each macro takes 1.345 pJ on each edge of each clock pin, enabled or not, so a free-running
single-port macro's clock pin draws 3.24 mW at 833 ps, and the quota file's two pins 6.46 mW. Gated, a
pin draws that power times the share of cycles in which its enable is high. The power report's
instance list and the workload's activity of the metal version (run r15, ``scripts/macro_power.py``)
give the shares and what gating saves.

.. list-table::
   :header-rows: 1

   * - Macro class
     - Macros
     - Enabled share of cycles
     - Clock-pin power free-running (mW)
     - Saved by gating (mW)
   * - 256x128 (way keys)
     - 10
     - 0.360
     - 32.36
     - 20.71
   * - 256x64 (way entries)
     - 10
     - 0.361
     - 32.36
     - 20.68
   * - 256x32 (status)
     - 1
     - 0.631
     - 3.24
     - 1.19
   * - 128x64 quota file, read and write
     - 1
     - 0.097 and 0.067
     - 6.46
     - 5.93
   * - all
     - 22
     -
     - 74.42
     - 48.51

The workload run, as the sign-off command simulates it, enables a way macro in 36% of its cycles, below
the 50 to 55% that one read every two cycles would give. The run's cycles outside the sustained stream
(its start, the quota programming over APB, the status initialization and the drain) are the likely
cause; we did not measure them apart. The metal version draws 209.2 mW, so the second base is expected
at about 161 mW, with the gates and their buffers adding well under 1 mW. The goal is 185 mW. The logic
beside the macros (registers, gates, clock tree and leakage) is about 11 mW of the total, and the fixed
macro power for IR drop is 119.4 mW, so no further recovery by register gating, Vt or leakage can move
the figure by more than a few milliwatts.

Eight-way derivative
--------------------

Release 1.4 carries the second base at ``WAYS`` = 8 for a smaller DPU of the same family: 2,048
entries in 18 macros, with the second base's function, clocks, ports, pin order, macro clock gates and
spare plan. The interface note (8-way derivative) lists what differs at the ports.

Sources
~~~~~~~

The sources are the second base's copy with one more patch, ``w8/ct_slice_w8.rtl.patch``, which sets
the top's ``WAYS`` default to 8, since a sign-off bench cannot override a parameter. ``make w8-source``
builds them in ``build/w8/src``. The bench and vectors are the second base's; the bench is built with
``BENCH_WAYS=8`` and plays the 8-way vector files, which the model writes with the ECO policy and the
tenant guard.

Size
~~~~

Synthesis gives 23,111 cells against the 22,700 that the plan scaled from the second base's 25,879
(run r19). Each way's registers and gates go with the way, the queues, quota unit, registers, hash,
request and APB sides are unchanged, and the bucket state holds 24 status bits a bucket instead of 30.
The whole scales by 0.893, where the plan took the 0.878 of release 1.0's first synthesis, whose fixed
units were smaller.

Outline
~~~~~~~

The macros take 17,486 um2. The first clean routed pass, on the plan's 250.72 x 167.13 um, held 22,509
um2 of cells, taps, spares and macros (fill and decap aside), 53.7% (r19). At 54% that needs 41,763 um2.
On the row grid, with an even number of rows so that 1.5 times the height is a whole number of sites,
the derivative's outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - core
     - 250.29 x 166.86
     - 41,763
   * - die (2.16 um margin each side)
     - 254.61 x 171.18
     - 43,584

The first full pass on it routed at 54.0% (r19). The outline is fixed from there on.

Floorplan
~~~~~~~~~

The arrangement is the 10-way part's with four way pairs. The macro field is 214.3 um wide and 128 um
tall at the north edge, so the band along the south edge is 38.8 um tall against 55 um at 10 ways. The
placer fills the lower ends of the pin channels of ways 2 and 3 and of ways 4 and 5, the channel of the
CLOCK column below the status macro, and the band (run r19, layout picture). Global routing left no
gcell edge short of tracks, with the crowded edges in those channels, as at 10 ways, so the arrangement
stays.

The quota file's west pins are 24 nm squares beside its M4 supply bars. Where an M5 track runs over
them, the router reaches them by a via whose M4 end touches the bars: at 8 ways the site grid put the
CLOCK column's west edge on a track, and detailed routing left 319 violations there (r19, pass a). The
macro placement therefore moves the column east by whole sites until its west edge lies midway between
M5 tracks, which at 8 ways is four sites. At 10 ways the edge already lies there.

Pins
~~~~

The south-edge pins keep their order and edge and are spread by the same rule, from 2 um inside each
core corner, about 0.633 um apart on the shorter edge. The 102 west pins close up from ten to seven M4
tracks (0.336 um, ``WEST_PIN_PITCH_UM``), so the highest lies at 38.08 um, 2.92 um below way 0's 256x64
(r19). The floorplan check fails a layout whose west pins reach a macro's lower edge.

Spare cells
~~~~~~~~~~~

The spare plan is the second base's. The spare script counts the ways from the key macros, as the macro
placement does, and stops when their numbers do not run from 0 without a gap or a register belongs to
a way with no macro. At 8 ways it places 16 clusters at the ways' match and owner registers and 10 at
the other register groups, and fills in the rest to 57 clusters, which are 2.54% of the other placed
logic cells. The farthest logic cell, a clock buffer placed after the clusters, lies 26.2 um from one
(r19). The closure pass's placement differs (r21): its clusters are 55 with 770 spares, 2.48% of the
other placed logic cells, and the tree put a leaf buffer 28.3 um and, with bins served at 25 um, the
root buffer 29.9 um from the nearest cluster. The tree step therefore moves each tree buffer that lies
more than 24 um from every cluster straight towards the nearest one (``SPARE_CLOCK_REACH_UM``); four
moved, by 0.4 to 4.3 um, and the farthest logic cell, a repair's inverter, lies 26.4 um from a cluster.
On the released layout (r23) the clusters are again 55 with 770 spares, 2.48% of the other placed
logic cells, and the farthest logic cell lies 25.0 um from one.

Clock lead of the macros
~~~~~~~~~~~~~~~~~~~~~~~~

The lead is derived again from the paths on both sides of the macros after routing (``make
w8-macro-paths``, flow parasitics), with the 19 gates scheduled for L = 50 ps: on the layout of the
first full pass (r19), on that of the closure pass (r21, pass e), and on the released one (r23), which
has the closure pass's settings and the APB side's patch.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS, r19 (ps)
     - Hold at FF, r19 (ps)
     - Setup at SS, r21 (ps)
     - Hold at FF, r21 (ps)
     - Setup at SS, r23 (ps)
     - Hold at FF, r23 (ps)
   * - quota file read
     - +58.5
     - +137.1
     - +84.2
     - +138.5
     - +93.2
     - +133.0
   * - status read
     - +503.2
     - +160.3
     - +485.8
     - +162.9
     - +496.4
     - +152.0
   * - 256x64 read
     - +10.0
     - +134.9
     - +71.7
     - +140.1
     - +40.8
     - +134.8
   * - 256x128 read
     - +107.0
     - +148.8
     - +125.2
     - +153.8
     - +133.7
     - +131.9
   * - writes into the quota file
     - +63.3
     - +31.8
     - +108.7
     - +36.4
     - +118.6
     - +43.5
   * - writes into the status macro
     - +173.1
     - +32.7
     - +233.3
     - +29.8
     - +200.9
     - +32.5
   * - writes into the 256x64
     - +113.9
     - +31.4
     - +107.0
     - +42.7
     - +103.2
     - +30.5
   * - writes into the 256x128
     - +212.8
     - +29.3
     - +202.5
     - +27.8
     - +188.8
     - +26.8

In r19 the 256x64 reads bound at +10.0 ps, with their pins 17 to 49 ps ahead. Reading the worst of them
(run r21) showed two causes besides the lead. The hold repair after global routing had put 39.5 ps of
buffers at the D pins of the age-key registers, which a short path from the epoch registers also
reaches, so they delayed the read as much as the short path; the repairs kept no setup in hand. And
the schedule's first pick counted 20 ps through a feed buffer where the layout showed about 40 ps and
the wire, so the picks it timed landed late, with the next earlier tree level beyond its 80 um reach
for ways 0 and 1. The derivative's settings (``flow/config_w8.mk``) now keep 25 ps of setup in hand in
every repair, count 40 ps a feed buffer out to 100 um, time the eight best picks and allow a second
buffer beside the gate, which lands between the arrivals that one buffer gives from two tree levels.

With these the 256x64 pins of r21 reach 43 to 63 ps of lead and their reads keep +71.7 ps, the quota
file reaches 63 ps and balances its reads against its writes within 25 ps, and the writes into the
256x64 keep +107.0 ps, so more lead would cost the writes nothing they need but would not be asked for
by any read. The 256x128 pins of ways 0 to 5 reach 23 to 57 ps, and those of ways 6 and 7, at the
field's north-east corner, stay at -10 ps: no tree net that arrives before 177 ps lies within 100 um of
their gates. Their reads keep +125.2 ps and no path asks for more. The macro inputs keep 27.8 to 42.7
ps of hold above the macros' 50 ps.

On the released layout (r23) the same schedule gives the 256x64 pins -5 to 68 ps of lead, way 7's
being the late one, and their reads keep +40.8 ps; the 256x128 pins reach 18 to 66 ps and their reads
keep +133.7 ps; the quota file reaches 68 to 70 ps, and its reads keep +93.2 ps against +118.6 ps for
its writes. The macro inputs keep 26.8 to 43.5 ps of hold. No path asks for a different lead, and
L = 50 ps stands.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the second base's. The grade's pad rows are placed for the 10-way height, and at 8 ways no
VDD row reaches the north edge with their phase, where the key macros and the quota file lie. The rows
are therefore laid out again from the north edge, with a VDD row centred on it and the VSS rows half a
pitch away, at the grade's 34.56 um pitch per rail (``flow/feed_points.py --north-rail VDD``,
``flow/ct_slice_w8.feeds.toml``). With the requirements' macro power scaled to 1.2 GHz the drop is 1.18%
on VDD, at the quota file, and 1.04% on VSS (r19).

Power budget
~~~~~~~~~~~~

The workload draws 130.6 mW at TT (r19): 121.0 mW in the macro class, of which 96.6 mW is the fixed
macro power for IR, and about 10 mW in the clock tree, registers and logic. The goal is 140 mW.
