Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each
working concrete cases through it. A second reading of the plan later added four cases (R2-1 to R2-4),
and the ECO was worked through the same way (E-1 to E-11). The plan of the 1.2 GHz grade had a review of
its own (G-1 to G-5), and its RTL changes were worked through the pipeline as the ECO was.
Each row gives the failing case, its severity, the fix now in the plan or the interface note, and the
test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lookup of a key evicted by the insert just ahead reads the bucket before the write lands and
       answers HIT.
     - serious
     - Forward in the select unit: compare with the written key, take the written way's tenant, epoch,
       over-quota bit and status word.
     - ``test=same_bucket`` (every ordered pair of operations, two and three deep)
   * - DR-2
     - An own-oldest eviction charges and credits the same tenant and the count drifts upward.
     - serious
     - No count write when the victim is the inserter's own entry; charge and credit of different
       tenants in a fixed order, each read forwarded from both.
     - ``test=own_oldest`` (counts read back over APB)
   * - DR-3
     - A one-pass CLOCK sweep over referenced over-quota entries rejects inserts while over-quota
       entries exist.
     - serious
     - Second pass takes the first over-quota entry from the hand; own-oldest only without over-quota
       entries.
     - ``test=fairness``
   * - DR-4
     - Requests accepted an odd number of cycles apart give a single-port macro a read and a write at
       one edge.
     - minor
     - Transfers only on the even phase of a free-running slot toggle.
     - ``test=phase``, RTL assertion on macro access phases
   * - DR-5
     - A present key inserted at the limit is either rejected or, after the ECO, duplicated.
     - serious
     - Quota check first; a present key never takes a victim; the ECO updates it in place.
     - ``test=phase`` (present-key insert at the limit), scoreboard check that no key is held twice
   * - DR-6
     - The kit's macro models OR each write into the old word, and the register file's model has the
       wrong ports.
     - serious
     - Own models of all four macros with the LEFs' pins, plain writes and old data on a read of the
       word being written.
     - sign-off ``macros`` check, every bench run (status bits cleared and rewritten)
   * - DR-7
     - Resets act two cycles late, so ports complete transfers in reset; a short core reset is never
       seen on the APB side.
     - serious
     - Synchronizers in each receiving domain gate the port handshakes directly; the APB side has its
       own synchronizer of ``rst_n``; minimum lengths stated.
     - ``test=resets``, bench assertions that no port transfers in reset
   * - DR-8
     - The CLOCK macro and the quota file do not fit the south band at 8 or 6 ways.
     - serious
     - Both stand as one more column in the macro row.
     - floorplan runs at 6, 8 and 10 ways
   * - DR-9
     - A TIMEOUT over 0x7FFF gives a timeout epoch that reads as already passed.
     - minor
     - TIMEOUT is 15 bits, comparisons are signed 16-bit, the ageing interval is stated.
     - ``test=age`` (epoch wrap)
   * - DR-10
     - Choosing WAYS from the cell count was called logic added to reach a size.
     - not taken
     - Ways are capacity, which is function, and the requirements allow 6 to 10.
     - first synthesis count in the run records
   * - DR-11
     - An outline sized from synthesized area ends at 58 to 60% once scan, hold buffers, taps, tree and
       repair are in.
     - serious
     - Outline computed at RTL freeze from the first full pass's routed cell area.
     - freeze record in runs/
   * - DR-12
     - Point feeds 50 um apart give about 5% static drop over the macro field.
     - serious
     - Feed points at pad footprints no more than 35 um apart per rail, dense M7 over the columns, stated
       in the integration notes.
     - sign-off ``ir`` at those sources
   * - DR-13
     - The AGE renew write-back is a round trip from the channel registers through select to the macro.
     - minor
     - Listed in the budget.
     - placed timing report of that path

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - An eviction credits an over-quota tenant, and the insert in the next slot still sees it over quota
       because the credited count arrives after that insert selects its victim.
     - serious
     - A 256-bit vector marks tenants exactly one over their limit, so the select edge of the crediting
       operation already knows the new over-quota bit and forwards it.
     - ``test=fairness`` (40 directed cases: the tenant one and two over, both inserts in one bucket
       or two, its entry in each way), ``test=quota`` (every tenant across a neighbour's credit and
       limit write)
   * - R2-2
     - After an APB reset, the acknowledge of an old quota access completes a new access.
     - serious
     - The core drops the acknowledge of an access whose request fell before it was acknowledged, and
       takes no new request until it has seen the request low; ``presetn`` has a minimum length of 3
       pclk plus 3 clk cycles.
     - ``test=resets`` (``presetn`` while a quota access waits)
   * - R2-3
     - Reset assertion that acts at once reaches running logic and port gates without synchronization.
     - serious
     - Two-flop synchronizers for assertion and release in each receiving domain drive the synchronous
       resets, the port gates and the APB abort; minimum lengths recomputed.
     - ``test=resets``, sign-off ``crossings``
   * - R2-4
     - One AGE per bucket every 30,000 epochs leaves expired entries that later read as live.
     - serious
     - Every expired entry must be handled within 32,767 epochs of its expiry, with up to WAYS AGE
       operations per bucket; AGE answers AGE_NONE when nothing has expired.
     - ``test=age``

ECO review
----------

The ECO changes one rule: an insert from a tenant exactly at its limit evicts that tenant's own oldest
entry, or updates a present key, instead of being rejected (interface note, Quota rule of each
release). We worked the rule through the frozen pipeline case by case, as the first review did, with
every charge, credit, limit write and over-quota bit that reaches the quota decision from a neighbouring
slot. The counts reach the select edge as follows:

- A charge by the operation one slot ahead is written after our quota read and is forwarded into the
  read count.
- A credit by the operation two slots ahead is written at the edge of our read and is forwarded too.
- A credit by the operation one slot ahead is written at our select edge, too late for the decision, so
  the select unit decides on the read count less one (``quota_credited``).
- A limit write lands between two requests, after the request ahead of it has written and before the
  request behind it reads, so no limit is ever in flight.

ECO bench runs are named as in the bench list. The at-limit decision and the two closed branches are
in ``ct_select`` alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A tenant one over its limit loses an entry to the CLOCK victim of the insert in the slot just
       before (or to an AGE there), so it is at its limit when its own insert selects. The credit lands
       after that select edge, so a compare of the read count with the limit sees it one over and
       rejects the insert.
     - serious
     - Decide "at the limit" as count = limit + 1 on the read value when ``quota_credited`` is set, the
       same correction that the frozen decision makes for count >= limit. A credited count is at least
       1, so the wrap of limit + 1 at 0xFFFF never matches.
     - ``test=eco_forwarding`` (credit in the slot before). A patch without the correction passed all
       twelve frozen runs with a scoreboard changed to the ECO rule, so this run is its only cover.
   * - E-2
     - The same credit two slots ahead, or a charge one slot ahead that brings the tenant to its limit,
       is missed by the quota read.
     - no fault
     - No change. The quota unit already forwards both into the read count, as it does for the frozen
       decision.
     - ``test=eco_forwarding`` (credit two slots before, charge in the slot before)
   * - E-3
     - A quota access in the slot before the insert sets the tenant's limit to its count, or moves it
       off the count.
     - no fault
     - No change. The access reads and writes the file between two requests, so the insert reads either
       the old or the new limit, and both outcomes follow the rule.
     - ``test=eco_forwarding`` (limit write before the insert)
   * - E-4
     - An at-limit insert into a bucket that is not full takes the free way and charges the tenant to
       one over its limit. No recompute follows a charge, so its over-quota bit stays clear while its
       count is over, and its entries are never CLOCK victims.
     - serious
     - The free-way branch is closed at the limit, and the insert evicts the tenant's own oldest entry.
     - ``test=eco_at_limit`` (bucket not full)
   * - E-5
     - An at-limit insert into a full bucket that holds over-quota entries of other tenants takes the
       CLOCK victim. That charges the inserter past its limit as in E-4, and the sweep clears reference
       bits and moves the hand.
     - serious
     - The CLOCK branch is closed at the limit. The own oldest entry is taken, and the hand and
       reference bits stay as they were.
     - ``test=eco_at_limit`` (over-quota entries of other tenants)
   * - E-6
     - A present key inserted at the limit is written into the own oldest way and held twice (DR-5).
     - serious
     - The key compare comes before the at-limit victim, so a present key is updated in place with the
       count unchanged.
     - ``test=eco_at_limit`` (present key), scoreboard check that no key is held twice
   * - E-7
     - An at-limit insert into a bucket with no entry of its tenant passes the closed branches and
       falls through to REJECT_FULL.
     - minor
     - A last branch answers REJECT_QUOTA for a tenant at its limit with nothing of its own to evict.
     - ``test=eco_at_limit`` (no own entry)
   * - E-8
     - Two at-limit inserts of one tenant to one bucket in consecutive slots. The second reads the
       bucket before the first has written, so the way just filled still shows the evicted entry, the
       oldest, and would be taken again.
     - no fault
     - No change. The written way's tenant and epoch are forwarded (DR-1), and the first insert charges
       nothing, so the second still sees the count at the limit.
     - ``test=eco_back_to_back`` (one bucket)
   * - E-9
     - The same two inserts to two buckets.
     - no fault
     - No change. Only the count passes between them, and it does not move.
     - ``test=eco_back_to_back`` (two buckets)
   * - E-10
     - A tenant over its limit by two loses one entry in the slot before its insert and is still over.
     - no fault
     - No change. With the credit the insert is rejected for count > limit + 1 on the read value.
     - ``test=eco_at_limit`` (count over the limit), ``test=eco_forwarding``
   * - E-11
     - The over-quota and one-over vectors of R2-1 assume that no charge reaches a tenant at its limit.
     - no fault
     - No change and no new register. An at-limit eviction charges and credits nobody, so the vectors
       stay true without a recompute.
     - ``test=fairness``, ``test=quota`` (over-quota state across credits and limit writes)

The patch adds an equality compare on the edge-3 quota registers and two gates on the branch
conditions, and keeps every register and its name. A synthesis of the patched RTL gave 25,297 cells
against 25,239 for the frozen RTL, with the same 5,779 registers. The placed and routed timing of the
select paths after the ECO has not been read yet.

Speed grade review
------------------

One reader, with the requirements, the grade's plan and limits and the records of release 1.0, looked
for faults against the budgets and limits and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The bench checks a hit at edge 6 with both outputs ready, so a transport register at edge 7
       fails it, and the extra stage would move the macro writes onto the edge where the next slot
       reads.
     - serious
     - The grade keeps the pipeline and its edges, with no multicycle path. Its RTL is the ECO
       release's with three timing changes, each proved equal at its module's outputs.
     - the bench on the grade's RTL (latency 6, 2,000 cycles per 1,000 operations), the module proofs
   * - G-2
     - The 256x64 read into the age-key registers and the select stage meet at the age-key register
       and were put about 200 ps short together, so moving the register or its macro's clock trades one
       link for the other.
     - serious
     - The forwarded age key is compared with each way's key in parallel and selects among the
       results, so the 16-bit forward mux leaves the chain. The first run at 833 ps found the chain
       positive on both sides (read +61.3 ps, select +7.6 ps), and the change took the select stage to
       +46.6 ps.
     - runs r08 and r09, ``ct_select`` proof
   * - G-3
     - The select-stage figure came from the ECO layout, and its cause was put on the over-quota fan-out.
     - moderate
     - The grade's first timing report names the cone: forward registers, age-key mux, signed compare,
       own-oldest terms and the status word. The over-quota bits are registered at edge 3, and the
       at-limit gates are not on the worst path after a fresh synthesis.
     - run r08
   * - G-4
     - A slow-path budget of 55% of the period would be too kind to the block, since that wire does not
       speed up.
     - moderate
     - The slow path keeps 550 ps. At 833 ps ``slow_ready`` then missed by 31.9 ps into the queue's
       clock gates and ``req_ready``, so it now only selects between states formed without it.
     - runs r08 and r09, ``ct_queue`` and ``ct_request_in`` proofs
   * - G-5
     - The crossing bound of ``max_delay_ns`` binds the shift mode too, where release 1.0 used 1,000 ps.
     - minor
     - Every ``set_max_delay`` of the grade is at most 833 ps in both modes.
     - sign-off ``sdc`` check of the grade

Grade changes through the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We worked each change through the cases that the first review and the ECO review used.

- **Forwarding.** The operation behind a write still takes the written way's match, tenant,
  over-quota bit and expired bit from the forward registers. Only the age order changes form: each
  pair of ways is compared as read, and each way against the forwarded key, and for a pair with the
  written way the forwarded compare is taken. The previous operation writes at most one way, which an
  RTL assertion checks in every run.
- **Back-to-back on one bucket.** Two and three deep, the written way is the only forwarded one, so the
  same order results as with the mux (``test=same_bucket``, ``test=eco_back_to_back``).
- **At the limit.** The quota decision and the branches that the ECO closed are unchanged. An at-limit
  insert takes the same own-oldest way, because the order is the same (``test=eco_at_limit``,
  ``test=eco_forwarding``).
- **AGE.** The expired bit of the written way comes from the forwarded key, as before, and the lowest
  expired way is chosen as before (``test=age``).
- **Queues under back-pressure.** A record that goes straight to the head also lands in the place at
  the write pointer, but the pointer does not move, so the copy is overwritten before it is counted.
  With the head held, the head register keeps its value through its hold path. The ports see the same
  records in the same cycles (``test=backpressure``, ``ct_queue`` proof).
- **Slow-path places.** The place count and ``req_ready`` are the same functions of the pop
  (``ct_request_in`` proof, ``test=backpressure``).

Spare cells and metal-only change review
----------------------------------------

One reader, with the requirements, the release 1.2 plan, the grade's limits, the specification, the
select and write RTL and the grade's records, looked for faults in ordinary operation, at limits and
mode changes, and against the budgets. The reader found the tenant guard sound in the pipeline, since
REJECT_TENANT only ever replaces UPDATED, which charges, credits and records nothing. Each row gives
the answer in this project and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 54

   * - #
     - Finding
     - Severity
     - Answer, and the run or test
   * - S-1
     - The locked vector files expect updates of another tenant's key to succeed, and the bench has
       its twelve runs.
     - serious
     - The change's copy plays vector files that the model writes with its tenant guard setting
       (45, 19 and 52 refusals in the basic, quota and age files), and the directed test
       ``tenant_guard`` joins the quota run entry. The function group passes on the change's RTL
       (r15).
   * - S-2
     - The change in series with the select stage has no margin that a metal change could recover.
     - serious
     - The owner term is registered in a spare flop beside the select stage and gates the write
       enables and the code one cycle later. The trial on the base candidates (r14) missed setup on the
       owner term's chain by up to 452 ps while its gates sat far apart, and then loaded the select
       stage through the registers' wires; with the gates drawn together and a short stub at each
       register, the chain met with about 190 ps to spare and the select stage kept its margin. Setup
       at SS on the metal version is in the README (r15).
   * - S-3
     - Spare flops off the chains fail the scan shift check.
     - moderate
     - Spare flops are scan flops created ahead of stitching and lie on the chains. The scan shift
       check runs on the base and on the metal version (r15).
   * - S-4
     - The router moves unchanged nets and clock trunks, where hold is +2.0 ps.
     - moderate
     - Every net that the patch does not touch is held as special wiring while the touched nets are
       routed, and only their wiring is spliced into the base's DEF. 183 nets are rerouted and no
       other net differs from the base's DEF (r15). Hold at FF on the metal version is in the README.
   * - S-5
     - A free-running spare register does not hold through the slot as the select registers do.
     - moderate
     - The owner register holds by a path on its D built from a spare OAI22 on ``op_valid``, and the
       RTL writes it as a select register behind the same clock gate. The directed test sends
       operations back to back on one bucket after a refusal; the equivalence checks compare the
       layout with the change's RTL (r15).

Second base review
------------------

One reader, with the requirements, the release 1.3 plan, its limits, the RTL, the flow's clock scripts,
the run records and the kit's macro Liberty and LEF views, worked the plan through ordinary operation,
limits and mode changes and the budgets, and found no fault in back-to-back operations on one bucket,
reads and writes of one macro in adjacent cycles, the status initialization, APB access to the quota
file, scan shift or enable hold. Each row gives the answer in this project and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 54

   * - #
     - Finding
     - Severity
     - Answer, and the run or test
   * - L-1
     - A clock gate cannot drive a macro clock pin, and the gate moves the macro edge and the enable's
       setup point.
     - serious
     - Each gate drives its pin through a buffer (the BUFx12 that the tree builder puts on the gated
       net), gate and buffer within 3.1 and 3.2 um of the pin, with 27 to 29 ps of pin slew against
       60 ps. The gate is fed from a tree net chosen for the macro pin's lead, which stays at 50 ps
       (implementation plan, Second base at 1.2 GHz) and is reached from -15 to +58 ps. Every enable
       meets at its gate with at least 115 ps at SS. Sign-off setup and hold at SS and FF are in the
       README (r16, r17).
   * - L-2
     - The flow's clock steps move each gate to its macro's origin and reconnect macro clock pins
       around it.
     - serious
     - ``flow/macro_gates.tcl`` puts each macro gate back at its pin after the general gate move and
       fixes it there. ``flow/macro_gates_cts.tcl`` schedules a macro by moving its gate's clock input
       and never touches a macro clock pin. ``make lp-macro-clocks`` reports each pin with its gate and
       fails on a pin reached from anything but its own gate through buffers; the sign-off command's
       equivalence check passes, and the power figure shows every macro's clock edges equal to its
       enabled share (r16, r17).
   * - L-3
     - CI is at 20 minutes and the new level adds about 8 to 10.
     - moderate
     - CI runs its checks in lanes side by side after the sources are made (``scripts/run_checks.py
       --lanes``) and keeps every check it ran before. With the second base's function group,
       placement, floorplan check, equivalence, early check, proofs and the bench under the kit's read
       rule added, 23 checks took 6 min 46 s from a clean clone of a0b0617 with an empty HOME, and
       7 min 13 s beside the release run r17.
   * - L-4
     - The kit's macro models drive read data unknown after an edge with the enable low.
     - low
     - The equality is stated at the block's ports. ``make lp-proofs`` proves the way, bucket state and
       quota modules equal to the metal version's under the kit's read rule. The quota unit's
       ``quota_count`` and ``quota_limit`` differ after an operation that did not read the quota file,
       and are proved equal only after an enabled read; the select unit uses them only for an INSERT,
       which reads it, an argument made by reading (verification notes, Second base).

Eight-way derivative review
---------------------------

One reader, with the requirements, the whole plan, the flow scripts, the run records and the kit's macro
LEF views, worked the derivative through ordinary operation, limits and mode changes and the budgets,
and recomputed the macro area, cells, core, die, band, macro field, south pin pitch, macro clock gates
and power. Each row gives the answer in this project and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 54

   * - #
     - Finding
     - Severity
     - Answer, and the run or test
   * - W-1
     - The spare script builds its register groups for ways 0 to 9 and stops placement at 8 ways, where
       the group of way 8 matches no register.
     - serious
     - ``flow/spare_cells.tcl`` counts the ways from the key macros, as the macro placement does, and
       stops on key macros whose numbers do not run from 0 without a gap, or on a register of a way with
       no macro (seen with way 3's 256x128 removed). At 8 ways it places 57 clusters, 16 of them at the
       ways' match and owner registers, 2.54% of the other placed logic cells, every logic cell within
       26.2 um of one. The release 1.2 base and metal version and the second base, built again with it,
       keep their final DEFs byte for byte. CI places the derivative (r19). In the released layout
       (r21) the clusters are 55 with 770 spares, 2.48%; the tree step moves any tree buffer that lies
       more than 24 um from every cluster towards the nearest one, and every logic cell is within
       26.4 um of one.
   * - W-2
     - Nothing locked holds the derivative's outline once it is set.
     - moderate
     - The outline is computed from the first clean routed pass at 54% (core 250.29 x 166.86 um, die
       254.61 x 171.18 um, 43,584 um2) and fixed from then on. The locked limits now hold the die area to
       a band of 43,582 to 43,586 um2, which the sign-off command checks; the configuration's frozen
       check holds the pin order to the second base's final DEF, with 0 changes (r19, r21).
   * - W-3
     - The planned cell count was not twice the estimate.
     - low
     - The locked ``cells`` is 45,400, twice 22,700. Synthesis gives 23,111, and the size check passes
       with 23,102 cells, buffers and ties aside (r19).
   * - W-4
     - At the 10-way pin pitch the upper west pins sit beside way 0's 256x64, not the band.
     - low
     - The west pins close up to 0.336 um and reach 38.08 um, 2.92 um below the 256x64. The floorplan
       check fails a layout whose west pins reach the lowest macro edge (seen on a copy with the pins at
       0.48 um); it passes on the derivative's placed and routed layouts (r19).

Also noted, not a fault that could be shown: with the grade's phase no VDD pad row reaches the 8-way
north edge. The rows are laid out again from the north edge, and the first IR run reads 1.18% on VDD at
the quota file, at the top of the north field (r19).
