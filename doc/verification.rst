Verification
============

The slice is verified against the interface note by a self-checking testbench, a Python reference
model, equivalence proofs of every netlist, and short checks of our own on the layout. The sign-off
command runs the bench on the RTL, the synthesized netlist and the final netlist, and judges coverage
and mutants. This note says what each part covers and how each check of our own was seen to fail.

Reference model
---------------

``model/ct_model.py`` runs operations one at a time in acceptance order, as the interface note
specifies, with the hash, the table, CLOCK hands, counts, limits, registers and the ECO policy behind a
flag. ``tests/test_model.py`` holds twelve directed tests of its rules and replays each vector file.
``model/make_vectors.py`` writes the vector files in ``tests/cases/`` (basic, quota, age), which the
bench plays to cross-check its own scoreboard against the model. The 10-way files use the frozen
policy, and the 8-way files (``basic_w8.vec`` and so on) the ECO policy with the tenant guard. Two deliberately broken rules (a
tie-break of the own-oldest choice and the reference clearing of the sweep) failed five and two of the
tests.

Testbench
---------

``tb/ct_slice_tb.sv`` was written from the interface note, not from the RTL. Its scoreboard predicts
every response, slow-path record and register read. Only module processes drive the design's inputs,
because class tasks that drove them raced with the design's registers in Verilator. Every run has a
watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained mixed traffic at full offered load; throughput, hit latency, activity for power
   * - ``vectors``
     - the three vector files, against the file and the scoreboard
   * - ``same_bucket``
     - every ordered pair of operations back to back on one bucket, two and three deep (DR-1)
   * - ``own_oldest``
     - repeated own-oldest evictions with counts read back (DR-2)
   * - ``fairness``
     - several tenants over quota with referenced entries (DR-3), and the credit forwarded to the next
       slot (R2-1)
   * - ``phase``
     - requests offered in both slot phases (DR-4), present-key insert at the limit (DR-5)
   * - ``resets``
     - each reset at every offset of a transfer and an APB access, both together, the first access after
       each, ``presetn`` during a waiting quota access (DR-7, R2-2, R2-3), and 40 ``presetn`` pulses
       over a back-to-back access's wait with a write of EPOCH shown on the bus in reset, each followed by
       a read of EPOCH
   * - ``age``
     - epoch wrap, renew, remove, AGE_NONE, up to WAYS AGE operations per bucket (DR-9, R2-4)
   * - ``backpressure``
     - random stalls on both output streams, queues full
   * - ``apb_traffic``
     - registers, quota accesses, counters and FLUSH during traffic, PSLVERR cases
   * - ``table``
     - every bucket's CLOCK hand and every tenant's over-quota state
   * - ``quota``
     - every tenant one and two over its limit across a neighbour's credit and limit write, and every
       tenant brought back to its limit by a credit, seen by the victim of the next insert

The bench prints three figures: ``cycles_per_kop`` (2000 against a limit of 2000),
``hit_latency_cycles`` (6 against 7) and ``fairness_deviation_pct``. The fairness criterion is that,
over the inserts into full buckets, each over-quota tenant's share of the evictions lies within 15
points of its share of the over-quota entries, no insert from a tenant under quota is rejected while
its bucket holds an over-quota entry, and no tenant under quota loses an entry to another tenant. The
measured deviation is 12 points.

Coverage and mutants
--------------------

Over the twelve runs the RTL's lines are 99.1% covered and its branches 98.5%. The mutant check caught 29
of 30 mutants over all modules and 20 of 20 in control logic. The one survivor inverts the value that
initialisation gives to one tenant's one-over bit. No input sequence can show it, because a tenant's
over-quota bit is set only by a recompute, which rewrites the one-over bit too, and while the over-quota
bit is clear the one-over bit reaches no output. The initialisation of that bit is therefore redundant
logic, and it is kept, since the design is not changed to remove a mutant.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Seen to fail on
   * - ``make scan-shift``
     - a pattern shifted through every chain of the routed netlist returns at the chain length with the
       chain's polarity, and every flop holds its bit
     - a netlist copy with one scan input cut, and a chain report with two flops swapped; it also
       caught a grade build whose chain 6 had lost 627 flops (run r11)
   * - ``make reset-x``
     - from unknown flops and memories, no control output is unknown from the end of reset
       synchronization on, in the RTL and the final netlist
     - an RTL copy with one queue valid reset removed
   * - ``make vt-share``
     - SLVT at most 35% of logic cells (the share over all cells, fill and taps included, is printed too)
     - a DEF copy with 40% of the cells renamed to SLVT
   * - ``make floorplan-check``
     - utilization, macro columns and orientation, halos, pin edges and order, eight chains each within
       one clock domain, routing layers
     - a DEF with a macro turned and moved and pins swapped, a chain report with a ninth chain and a
       mixed chain, settings with M8 as top routing layer
   * - constraint check in the flow
     - every endpoint constrained, every pattern of the SDC matches
     - an SDC copy naming a register that does not exist
   * - floorplan hook of the flow
     - no overlapping macro, no open supply pin
     - a database with two overlapping macros and one supply pin taken off its net
   * - equivalence of the placed netlist
     - the placed and stitched netlist equals the RTL with ``scan_en`` low
     - a netlist copy with one NAND2 changed to a NOR2
   * - ``make grade-proofs``
     - each changed module of the grade equals the ECO version's at its outputs
     - a copy of each module with one fault (Speed grade, below)
   * - ``make lp-proofs``
     - each module of the second base that holds a macro equals the metal version's under the kit's
       read rule, and the capture rule that two of the proofs assume
     - copies with a gate on the wrong enable and a capture register that never clears (Second base,
       below)
   * - ``make lp-macro-clocks``, ``make w8-macro-clocks``
     - every macro clock pin is driven through buffers from a gate whose enable is the pin's own: both
       enables lead back, through buffers alone, to the same net
     - the release 1.2 base's final database, whose macro clock pins hang on the ungated tree (exit 1 at
       the first pin), and the derivative's r20 database with way 3's 256x64 gate moved onto way 4's
       enable (run r21)
   * - hand-off view check (``scripts/check_handoff.py``, in every ``*handoff`` target)
     - each of the ten views of a hand-off set is there and not empty
     - a copy of the derivative's set with an empty SPEF and no LEF (exit 1, naming both)
   * - ``make lp-kit-rule-bench``
     - the bench passes with macro models that give a random word after an edge with the enable low
     - a copy that reads the quota file's data one edge after an APB read (Second base, below)

Not checked
-----------

- Scan capture mode is not simulated, and the scan shift runs without delays.
- Metastability is not simulated; the synchronizers and the minimum reset lengths rest on the crossing
  structure that the sign-off command checks and on the derivation in the interface note.
- The bench accepts either outcome where the interface note leaves one open: a write cut by a reset may
  land or not, and a read cut by a core reset may return PSLVERR, the old value or the reset value.
- The slot-rate check of the bench is off during quota and CTRL accesses and in the resets run.

ECO version
-----------

After the ECO, an insert from a tenant whose count equals its limit is no longer rejected on quota
alone (interface note, Quota rule of each release). It updates a present key in place, or else
replaces the tenant's own oldest entry in the bucket, and the count does not change. Only a bucket
that holds no entry of that tenant still answers REJECT_QUOTA. At the limit the insert takes neither a
free way nor a CLOCK victim, so the hand and the reference bits stay as they were. Inserts over the
limit and under it behave as before.

The ECO bench is this bench with ``eco/ct_slice.bench.patch`` applied, and ``make eco-source`` builds
it beside the patched RTL and the vector files that the model writes with its ECO setting. The patch
makes these changes:

- The scoreboard follows the ECO rule. Its own-oldest choice now skips invalid ways, which the frozen
  rule never met because it looked for a victim only in a full bucket.
- Three directed tests are added (table below, with the cases of the design review's ECO review that
  they cover).
- A run may name several tests separated by commas. Each starts from its own reset, and the watchdog
  counts from the start of each test. The sign-off command takes at most twelve runs, so the three ECO
  tests share one entry with the quota run (``quota,eco_at_limit,eco_forwarding,eco_back_to_back``).
- The vector run reads its files from the tree that holds the bench, so the patched copy plays the
  ECO vectors and not the frozen ones.
- A limit write can be put in the slot just before a request. The request is held until the write
  claims its slot (``req_ready`` low in an even cycle with the stream idle), and the scoreboard takes
  the new limit at that slot.
- Every run prints how many inserts met the limit and how many of them were updated, evicted their
  own oldest entry or were rejected.
- The quota run expected REJECT_QUOTA for a present key at limit 0. The tenant's count is 0, so it is
  at its limit and the key is now updated. This is the only expectation of a frozen run that changes.
- The age run gains one case, in which an AGE removes an entry and the sweep that follows shows that
  the reference bits of the other ways kept their values.

.. list-table::
   :header-rows: 1

   * - Test
     - What it covers
   * - ``eco_at_limit`` (E-4 to E-7, E-10)
     - present keys of the tenant and of another tenant; own oldest beside free ways, in a full bucket,
       among equal timeouts, beside over-quota entries of another tenant (a sweep afterwards shows that
       the hand and the reference bits did not move) and in a bucket of the tenant alone, where each way
       in turn is the oldest; no own entry in a bucket with free ways, in a full bucket, in an empty one
       and where the only own entry was aged out; a way left by an aged-out own entry; over the limit
       (present key as well) and under it; tenant 0 at limit 0; every event counter cleared with the
       stream idle
   * - ``eco_forwarding`` (E-1 to E-3, E-10)
     - the tenant's count or limit changed by the operation ahead of its insert: a charge into a free
       way, a charge with a sweep, a credit by a sweep to the limit and from two over to one over, a
       credit by AGE to the limit and below it, the tenant's first entry in the bucket, a sweep that
       takes its only entry under limit 0 before it inserts a present key, a charge and a credit of its
       quota word mate, and limit writes that move it to, over, back to and under its limit. Counts
       change one, two and three slots ahead, in two buckets and in one. Limit writes come in the slot
       just before the insert and one slot earlier.
   * - ``eco_back_to_back`` (E-8, E-9)
     - two to four at-limit inserts in consecutive slots into a full bucket, a bucket with free ways and
       a bucket with a single own entry; the same key again, then the key just evicted; two and three
       buckets, one without an own entry; sweeps of a tenant under quota in between; two tenants at
       their limits in turn; lookups of the evicted and the new key in the next slots; renewal of the
       oldest entry by INSERT and by UPDATE; two inserts two slots apart

Each directed case compares the response and any slow-path record with the scoreboard, then looks up
the new and the evicted key, or every key of the bucket after a rejected insert, and reads the
tenant's QUOTA_COUNT back. ``eco_at_limit`` and ``eco_back_to_back`` end with every entry expired and
aged one AGE at a time, so that the order of the outcomes shows which way every new entry took.

Frozen runs under the ECO rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran every frozen run against the ECO scoreboard. A run whose inserts meet a limit with a present
key, or with an own entry in the bucket, has a new expected outcome. The other runs expect what they
did before.

.. list-table::
   :header-rows: 1

   * - Run
     - At the limit (updated, own evictions, rejected)
     - Expected outcome
     - Reason
   * - ``workload``
     - 10, 13, 18
     - changed
     - tenant 5 reaches the limit set four above its count, and over-quota tenant 7 is credited down
       to its limit, during the timed window
   * - ``vectors``
     - 58, 125, 130
     - changed
     - the basic and quota files are written with the ECO rule; the age file is unchanged
   * - ``same_bucket``
     - none
     - unchanged
     -
   * - ``own_oldest``
     - 0, 1, 1
     - changed
     - after tenant 9 reaches its limit, its insert into the bucket where it holds entries evicts its
       own oldest entry
   * - ``fairness``
     - none
     - unchanged
     - every inserter stays under its limit
   * - ``phase``
     - 1, 2, 1
     - changed
     - the present-key insert at the limit (DR-5) is updated in place, and a new key of tenant 40 takes
       its own oldest entry; the scoreboard still checks that no key is held twice
   * - ``resets``, ``age``, ``apb_traffic``
     - none
     - unchanged
     -
   * - ``backpressure``
     - 6, 6, 7
     - changed
     - tenant 3, set ten over its limit, is credited down to it by evictions in the mixed traffic
   * - ``table``
     - 0, 0, 7
     - unchanged
     - the inserts at the limit go to buckets without an own entry and are still rejected
   * - ``quota``
     - 16, 51, 5
     - changed
     - tenants 2, 3 and 6 reach their limits, and the present key at limit 0 is updated

Results
~~~~~~~

With the ECO bench on the frozen RTL, the six changed runs and the three ECO tests fail at their first
insert at the limit (REJECT_QUOTA where the scoreboard expects UPDATED or INSERTED_EVICT), and the six
unchanged runs pass. This is how the ECO checks were seen to fail. On the ECO RTL every test passes in
Verilator and in the team's simulator, and the sign-off command passes its design, bench and coverage
groups on the ECO version. The twelve runs take 3.8 s of simulation together, against 40 s allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen version
     - ECO version
   * - ``cycles_per_kop`` (limit 2000)
     - 2000
     - 2000
   * - ``hit_latency_cycles`` (limit 7)
     - 6
     - 6
   * - ``fairness_deviation_pct`` (bound 15)
     - 12
     - 12
   * - line coverage
     - 99.1%
     - 99.1% (640 of 646)
   * - branch coverage
     - 98.5%
     - 98.5% (269 of 273)
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20

The mutant check set four mutants aside in each part of its draw by its own rule and proved one
equivalent. One of those set aside is the initialisation value of a one-over bit, the kind of mutant
that survived in the frozen version.

The draw puts few mutants into the quota decision, so we also ran five more draws (``--seed 2`` to
``--seed 6``) against the ECO bench. Every mutant of the at-limit compare, the charge, the credit and
the own-oldest choice in them is caught. We ran twelve mutants of the select logic against the three
ECO tests alone, and each fails at least one of them. The first trials of these draws led to three
better tests:

- a clear of REJECT_EVENTS that never enabled its counter's clock gate survived, so eco_at_limit now
  clears every event counter while it holds a count;
- an AGE removal that cleared the reference bit of another way survived, so the age run now has the
  case described above;
- an own-oldest compare between two ways was caught only by the workload run, so eco_at_limit now
  evicts a bucket of one tenant way by way.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all modules
     - Caught, control logic
   * - ``--seed 2``
     - 30 of 30
     - 19 of 20
   * - ``--seed 3``
     - 29 of 30
     - 20 of 20
   * - ``--seed 4``
     - 28 of 30
     - 17 of 20
   * - ``--seed 5``
     - 29 of 30
     - 19 of 20
   * - ``--seed 6``
     - 27 of 30
     - 20 of 20

Every draw is above both bars. These survivors are left:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Notes
   * - 2
     - a request takes the slot in which a flush starts
     - In a trial the flush let one more insert in before it, and every response and lookup still
       matched the scoreboard, since the flush waits for that request like any other.
   * - 3
     - the clock of one group of CLOCK hands inverted
     - not shown by any run
   * - 4
     - the write clock of the quota file inverted
     - not shown by any run, although ``eco_forwarding`` credits a tenant two slots ahead of its read
   * - 4, 6
     - one tenant's one-over bit inverted (tenants 156 and 170)
     - The quota and table runs take every tenant two over and one over across a credit, and pass.
   * - 5, 6
     - the initialisation of one tenant's one-over bit (tenants 242 and 131)
     - the frozen survivor's argument above
   * - 4
     - the status word written by every operation
     - not shown by any run, including every pair and triple of operations on one bucket
   * - 4
     - the core reset's term of ``apb_pslverr`` removed
     - not shown by any run, including the accesses during a long core reset
   * - 4
     - a push into an empty slow-path queue goes through its store
     - A trial that held records to edge 6 saw one cycle more, which the interface note allows, since a
       record transfers at edge 6 at the earliest.
   * - 5
     - the quota slot condition of the quota access tenant inverted
     - not shown by any run, including quota reads of idle tenants during traffic
   * - 6
     - the key write enabled on REJECT_QUOTA
     - Each reject in the ECO tests is followed by lookups of every key in its bucket, and none
       differs.

We did not run gate-level simulation of the ECO version, since it has no netlist yet, nor the lock
group, nor the extra draws on the frozen version.

Speed grade
-----------

The 1.2 GHz grade is the ECO version with three timing changes (implementation plan, Speed grade at
1.2 GHz), so it is held to the ECO bench unchanged, at ``clk`` = 833 ps. The bench is locked for the
grade: its files, the vector files and the ECO bench patch may not change.

Bench at 833 ps
~~~~~~~~~~~~~~~

Every run of the bench passes on the grade's RTL and on its synthesized and final netlists (run r13).
The reset run is paced by APB accesses on the 100 MHz ``pclk`` and lasts about 146 us whatever the
core clock, which is 147,000 ``clk`` cycles at 1.0 ns and 175,000 at 833 ps. The bench ends it after
200,000 cycles.

The bench as first locked for the grade ended that run after 150,000 cycles, at 125.1 us at 833 ps,
and did so on the ECO version's RTL at 833 ps as well, so the grade was left open on the reset run
and on the coverage, mutant and gate simulation checks that need every run (runs r11 and r12). Until
the locked bench took the longer watchdog, a copy of it with only that number changed stood in for
those four checks. With the locked bench holding the same number, the copy and its make rule were
taken out, and the grade's four checks come from its own sign-off run.

Module proofs
~~~~~~~~~~~~~

Each changed module is proved equal to its ECO version by k-induction in SymbiYosys
(``grade/proofs``, ``make grade-proofs``), reading both versions from the built copies.

.. list-table::
   :header-rows: 1

   * - Module
     - What is proved
     - Assumed
   * - ``ct_select``
     - every select register's next value, WAYS = 10
     - equal register start; at most one forwarded way while an operation is valid (an RTL assertion
       in every bench run); ``scan_en`` low
   * - ``ct_queue``
     - ``out_valid`` and ``out_record`` in every cycle from reset, WIDTH = 4
     - equal power-up state, since the head register has no reset; no push into a full queue (an RTL
       assertion); ``scan_en`` low
   * - ``ct_request_in``
     - every output and register
     - equal start, every input free

The queue proof holds its induction with invariants on the pointers and the stored entries, which it
proves too. ``ct_select`` passed on both smtbmc yices (3.6 minutes) and smtbmc z3 (5.1 minutes); CI runs
yices. No proof covers a sum wider than 16 bits. Each proof was seen to fail on a broken copy of its
module: a write pointer that moves on every push, a forwarded compare with ``<`` for ``<=``, and the two
slow-path counts swapped. In shift mode the queue versions differ inside (the ECO head loads while
held, the grade's keeps its value), which scan replaces with the shift path in the netlist.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, run r13)
     - Grade
   * - ``cycles_per_kop`` (limit 2000)
     - 2000
   * - ``hit_latency_cycles`` (limit 7)
     - 6
   * - line coverage
     - 99.1% (647 of 653)
   * - branch coverage
     - 98.6% (277 of 281)
   * - mutants caught, all modules
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20
   * - bench runs; gate simulation on the synthesized and final netlists
     - 16 of 16; 24 of 24

The survivor is the initial value of one tenant's one-over bit (tenant 130), the frozen version's
survivor, for which the argument above holds. The mutant check set two more aside by its own rule in
the draw over all modules and four in the control draw, and proved one equivalent.
The equivalence of the placed netlist with the grade's RTL runs in CI, and the project's own checks
(scan shift through every chain, control outputs known after reset, SLVT share, floorplan and pins)
run on the grade's final netlist in ``make signoff``.

Not run for the grade: extra mutant draws, gate-level simulation with delays, scan capture and
metastability, as for release 1.0.

Release 1.2
-----------

The base (``ct_slice_1g2s-base``) has the grade's RTL and runs the locked bench unchanged, with the
spare flops on the chains for the scan shift check.

The metal version's copy (``build/1g2s/metal/src``) is the grade's copy with the change's RTL and bench
patches. Its scoreboard has the tenant guard, and its vector files are written by the model with the
tenant guard setting: the locked files hold 174 updates of another tenant's key (47 by INSERT), each of
which is REJECT_TENANT now. The model's UPDATE takes the entry's own tenant about half the time when
the setting is on, so that successful updates stay in the files, and the quota scenario gains a block
that tries another tenant's key below, at and over the limit, each refusal followed on its bucket by a
LOOKUP and AGE. The files hold 45, 19 and 52 refusals (basic, quota, age).

The directed test ``tenant_guard`` runs in the quota run entry, so the bench keeps its twelve runs. It
covers another tenant's key by UPDATE and by INSERT below, at and over the limit, the tenant's own key
still UPDATED at the limit, a LOOKUP of another tenant's key still HIT, a LOOKUP, UPDATE or INSERT of the
same key in the slot right after a refusal, a CLOCK sweep and an AGE right behind refusals (no
reference bit set, the entry still expired), quota counts, and REJECT_EVENTS read back exactly. Four
checks of the ECO runs that expected UPDATED on another tenant's key now expect REJECT_TENANT. The
twelve runs take about 4 s in Verilator.

The test was seen to fail: on the grade's RTL without the change it stops at its first case (UPDATE
answered UPDATED), and the vectors run fails at the first refusal of ``basic.vec``. Seven faults of the
guard planted by hand in copies of the RTL (a write not gated, REJECT_EVENTS not counting, REJECT_TENANT
ahead of REJECT_QUOTA, the guard on LOOKUP, the guard on UPDATE only, the code left as UPDATED) each
failed it.

Results of the sign-off command on the change's RTL and the metal version's netlists (run r15): bench
16 of 16 runs, gate simulation 24 of 24, 99.1% of lines (649 of 655) and 98.6% of branches (279 of 283),
mutants 29 of 30 and 20 of 20. The survivor is the initial value of tenant 130's one-over bit, as in the
frozen version and the grade. An earlier draw on the first form of the change's RTL, whose write enables
were gated by the refusal, caught all 30, with one mutant in the guard (a code bit stuck at 1). The base
runs the locked bench with the grade's figures: 16 of 16 runs, 24 of 24, 99.1% (647 of 653) and 98.6%
(277 of 281), 29 of 30 and 20 of 20.
The random runs of the workload and table runs now refuse most of their updates of present keys, since
their tenants are drawn at random; successful updates are exercised by the vector files and the directed
tests.

Second base
-----------

The second base (``ct_slice_1g2lp``) runs the metal version's bench copy and vector files unchanged on
its own RTL, which is the metal version's with the gating patch and the APB side's patch. The gates
change no cycle at any port, so nothing in the bench was added for them. The APB side's patch changes
only what an access does after ``apb_psel`` falls without a completion, which happens only when the
master is reset; the locked reset run sweeps ``presetn`` over that case.

Results of the sign-off command on the second base's RTL and netlists (run r23, with the APB side's
patch): bench 16 of 16 runs, gate simulation 24 of 24, 99.1% of lines (645 of 651) and 98.6% of
branches (277 of 281), mutants 30 of 30 and 20 of 20; the patch took four lines and two branches away
with the register it removed. The draws of r17 and r22 on the second base kept one survivor, the
initial value of tenant 130's one-over bit, as in every version since the frozen one. In the trial runs of r16 the control group's draw also kept mutant 107
(``u_quota.clear`` stuck at 0 for tenant 130's over-quota flag), which survived, 19 of 20; so did the
release run of the release 1.2 metal version (r15), whose record gave 20 of 20 from the run before it.
In both r17 runs the sign-off command set mutant 107 aside by its rule for changes to a RAM's idle pins
or unused reads and drew another, so the draw on the same RTL differs between runs. The bench is locked
for this release, so the survivor got no new test here.

Module proofs
~~~~~~~~~~~~~

Each module that holds a macro is proved equal at its outputs to the metal version's, by k-induction in
SymbiYosys at depth 6 (``lp/proofs``, ``make lp-proofs``). Both copies use one macro model with the
kit's read rule (``lp/proofs/kit_rule_macros.sv``). An edge with the enable high returns a word that is
an input of the proof and the same for both copies, and an edge with the enable low returns a free
word of the copy's own. In the gated copy that second kind of edge never comes, so its macro holds its
data. The model stores no words. Instead it keeps the last command it performed (write, address, data
and mask) and a bit that toggles with each command, and the miter asserts both equal in the two
copies. Two macros that start equal and perform the same commands at the same edges hold the same
words, so up to the first edge at which the commands differ, a run with real macros is a run of the
model, and the command checks cover that edge too. A gate that drops or adds an edge breaks the
toggle bit even where the pins are equal.

.. list-table::
   :header-rows: 1

   * - Module
     - What is proved
     - Assumed
   * - ``ct_way``
     - every output in every cycle, both macros' commands
     - equal start; ``capture_enable`` only at the edge after one with ``read_enable``; ``scan_en`` low
   * - ``ct_bucket_state``
     - every output in every cycle (WAYS = 10), the status macro's commands, the 256 hand registers
     - as ``ct_way``
   * - ``ct_quota``
     - every output in every cycle, except ``quota_count`` and ``quota_limit``, which are compared at
       each capture that follows an enabled read; both ports' commands
     - equal start; ``scan_en`` low
   * - ``ct_forward``
     - ``read_valid`` is high only at an edge after one with ``hash_valid`` high, reset or not
     - none

The capture rule that the way and bucket state proofs assume is what the ``ct_forward`` proof shows.
In ``ct_slice`` every way and the bucket state take ``read_enable`` from ``hash_valid`` and
``capture_enable`` from ``read_valid``; that wiring was read, not proved.

The quota unit loads ``quota_count`` and ``quota_limit`` at every capture edge, also after an
operation that did not read the quota file (a LOOKUP, UPDATE or AGE with no credit or access in that
slot). The metal version then loads the free word and the second base the word it held, so the two
outputs differ there, and the strict form of the assertion fails on exactly that trace. The select unit
uses both only for an INSERT, which reads the quota file, and ``select_charge_count``, which it loads
from them for every operation, is used by the quota unit only with a charge, which only an INSERT
makes. That argument is by reading the select and quota RTL; no proof covers it at the block's ports.

The four proofs took 62 s in CI, one after another (``ct_bucket_state`` about 30 s, the rest under
20 s each). Depth 5 also proves; depth 4 leaves the induction undecided, which fails the target. Each
proof failed on a bad copy: the key macro's gate enabled by reads only (a key write dropped), the
status macro's gate enabled the same way, the quota file's write clock gated by the read enable, and
``read_valid`` that never clears once set. Without the capture rule the way proof fails at its
outputs, so the read rule is what the proof turns on. The make target failed on a copy of the project
whose gating patch enabled the key macro's gate by reads only.

Bench under the kit's read rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-kit-rule-bench`` builds the locked bench in Verilator with macro models that follow the kit's
read rule (``lp/kit_rule_models``): after an edge with the enable low the read data becomes a fresh
random word, since Verilator has two states. It runs the twelve bench runs of the metal version and of
the second base, each from its copy's folder and each with a seed of its own, and a run passes only
if the models also report how many random words they gave. On the metal version, whose macros are
clocked free, every run but the reset run passes; the quota run alone gave the quota file 304,329
random words. The metal version's reset run fails on the locked bench as on the project's models (its
APB side, README, Design state), and it is a listed miss of the target (``KIT_RULE_MISSES``): it still
runs and prints MISS, and a listed run that passes fails the target, as a run that fails unlisted does.
Both were seen: listing the second base's reset run, and listing nothing, each failed the target. This
backs by simulation, over the bench's runs, the argument above that no port depends on
``quota_count`` or ``quota_limit`` after an operation that did not read the quota file. On the second
base the models give no random word, since the gates remove every edge with the enable low, so there
the check adds nothing to the bench.

A copy of the metal version's RTL that takes an APB read's result from the quota file's read data one
edge after the read failed every run (for example a read of register 038 returned 000074e4 for 00000018
in the workload run), while the bench with the project's models failed only its APB run. Capturing a
way's key match at every edge instead of under its enable passed, because those registers are read
only in the cycle after they capture, so no port sees the difference.

Macro clocks
~~~~~~~~~~~~

``make lp-macro-clocks`` reads the final layout and walks from each of the 23 macro clock pins back
through buffers to a clock gate, whose enable must be the pin's own, and stops on any other driver.
It reports the arrival, the lead on the register mean, the pin slew and the gate's enable slack at SS
from the layout's parasitics. It runs among the second base's own checks.

Way count and the over-quota clear
----------------------------------

The bench takes the way count from the define ``BENCH_WAYS``, which is 10 when it is not given. The
scoreboard, the fills and sweeps, the own-oldest and fairness cases and the table and age runs already
followed ``WAYS``. The ``vectors`` run plays ``*_w8.vec`` at 8 ways, and the ECO bench patch builds the
full buckets of its runs with ``full_layout``, which pads a list of tenants with the filler up to
``WAYS`` and, at fewer ways, drops the last fillers, so the named tenants keep their ways. At 10 ways
every layout is the one it replaced.

Bench at 8 ways
~~~~~~~~~~~~~~~

``make bench-w8`` builds the bench with ``BENCH_WAYS`` = 8 on the 8-way derivative's own RTL (the
second base's copy with its ``WAYS`` patch) and runs its twelve runs at 833 ps from the derivative's
source folder, outside the sign-off command. Before the derivative had its patch, the target ran on a
copy of the second base's RTL with the default edited to 8 (run r18). All twelve runs pass, with 2000
cycles per 1000 operations, a hit latency of 6 cycles and a fairness deviation of 3 points. Before the
bench took the way count, two runs failed at 8 ways: ``vectors`` had no 8-way files, and
``eco_at_limit`` overflowed bucket 11 with a ten-entry layout. The target stops unless the top has
exactly one ``WAYS`` default, of 8.

At 10 ways the bench logs of all five versions from CI on 38bef1f were compared with those of run
r17. The eleven runs other than ``quota`` differ only in their file paths and in the line number of
the final ``$finish``. In the quota run the counts differ only by the pass over every tenant below (one
more core reset, 2,560 more INSERTED, 1,024 more INSERTED_EVICT and EVICTED records), and every count of
the ECO and tenant guard tests that follow it in the same simulation is unchanged.

Over-quota clear
~~~~~~~~~~~~~~~~

The quota run now ends with a pass over every tenant. After a core reset, tenant t takes ways 0 to 2 of
bucket t, and a filler tenant (255 for tenants 0 to 127, then 0 for the rest, after a FLUSH) takes the
other ways. The tenant's limit is set to 1, two below its count. Two inserts of the filler evict two of
the tenant's entries, and the second brings the tenant back to its limit. An insert in the next slot,
with the spacing checked, and another one after all tenants of the pass, must take the filler's own
oldest entry and leave the tenant's last one. If the tenant still counted as over quota, CLOCK would take
that entry instead, so each clear shows in a response and a slow-path record. The first probe reads
the clear through the credit forwarding (``previous_clear``) and the second from the stored over-quota
bit. The pass adds 3,584 requests and 1,024 evictions to the run, and its requests draw from their own
random source, so the runs that follow in the same simulation keep their stimulus.

``scripts/clear_faults.py`` (``make lp-clear-faults``) plants two faults in copies of the second base's
quota unit and runs its quota run, which also holds the ECO and tenant guard tests, on each:

.. list-table::
   :header-rows: 1

   * - Fault
     - Tenant 130
     - Tenant 71
     - Tenant 255
   * - clear stuck at 0 (mutant 107)
     - passes
     - passes
     - passes
   * - lost clear (clear and the credit's recompute both dropped)
     - fails at 289.4 us
     - fails at 128.0 us
     - fails at 245.1 us
   * - lost clear, bench before this change
     - passes
     - fails at 128.0 us
     - fails at 245.1 us

Each lost clear fails on a slow-path record whose victim is the tenant that should have been back at
its limit. The script fails when an outcome differs from the one it expects, as it did on the bench
before this change. The bench as it stood missed it for tenant 130, since the tenant's neighbour's limit write
recomputed the bit before any insert looked at it.

No input sequence shows the clear stuck at 0. The clear lowers a one-over tenant's bit at the edge of
its credit (edge 5 of the crediting operation), and the credit's recompute writes the same value one
edge later. In between, nothing that matters reads the bit:

* Only an INSERT uses the over-quota bits, through ``tenant_over`` in the ways and ``forward_over``,
  both captured at edge 3 of the operation, one edge after its read.
* An operation one slot behind captures at the credit's own edge, which still sees the old bit, and
  takes the clear from ``previous_clear``, which the clear does not feed.
* Requests transfer only on even edges, so no operation captures at the edge after a credit. The quota
  unit's own assertion that no insert reads in the cycle of a credit holds this in every bench run.
* A reset at the credit's edge stops the recompute, but initialisation then clears every bit before a
  request is accepted.

That the planted clear changes nothing but that one cycle is proved. ``lp/proofs/ct_quota_clear.sby`` (``make lp-clear-proofs``) compares the
second base's quota unit with a planted copy by k-induction at depth 6, under the kit's read rule as the
gating proofs do. Every output, register and macro command is equal in every cycle (the credited
count while it is in use), except that the over-quota vectors
may differ in the faulty tenant's bit while its credit's recompute is pending, or after a reset that no
initialisation write has followed yet. The proofs pass for tenants 130, 71 and 255 in about 19 s each,
and the same proof fails on the lost clear of tenant 130 at step 3, as the target expects. That only an
INSERT reads the bits, the capture edges and the order of reset and initialisation were read in the RTL,
not proved, and the proofs assume that both copies start equal and that ``scan_en`` is low.

The clear stuck at 0 is therefore a survivor that no test reaches. The clear duplicates what the
recompute does one edge later, and the design is not changed to remove a mutant. The sign-off
command sets it aside by its own rule in the draws since r17.

With this bench, run r18 gave every version 12 of 12 bench runs and 24 of 24 gate simulation runs,
with coverage and the mutant results of r17 (the frozen version's survivor was set aside in that
run's draw, so it caught 30 of 30).

Eight-way derivative
--------------------

The derivative is judged by the same bench, vectors and model as the second base, with the bench built
at ``BENCH_WAYS`` = 8 by the design's bench defines, so it is held to the same twelve runs as 10 ways.
Its sign-off run on the first full pass (run r19) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs; 2000 cycles per 1000 operations, hit latency 6 cycles, fairness deviation 3 points
   * - coverage of the 8-way RTL
     - 99.1% of lines, 98.6% of branches
   * - mutants of the 8-way RTL
     - 30 of 30, and 20 of 20 in control
   * - gate simulation on the synthesized and final netlists
     - 24 of 24
   * - equivalence and RTL checks of the final netlist
     - passed
   * - scan shift through every chain, reset from an unknown state (RTL and final netlist)
     - passed; 5,216 flops in eight chains

The released layout (run r23, with the APB side's patch) gave the same bench figures, 99.1% of lines
(645 of 651) and 98.6% of branches (277 of 281), mutants 29 of 30 and 20 of 20 (the survivor is the
initial value of tenant 130's one-over bit; r21's draw caught all 30), 24 of 24 in gate simulation, and
passed the equivalence, RTL, scan shift and reset checks; its eight scan chains hold 5,211 flops, 110
of them spares (5,216 with 114 spares in r19).

The list of lines and branches that no run reaches is the second base's of run r18, line for line. At
8 ways the bench's fairness buckets keep two protected ways each, and the bound passes at a deviation
of 3 points.
