Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each
working concrete cases through it. A second reading of the plan later added four cases (R2-1 to R2-4).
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
