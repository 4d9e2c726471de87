Interface
=========

The slice is one connection-tracking lookup engine. It holds a 10-way set-associative table of 256
buckets, answers lookup, insert, update and age requests from the parser, and sends misses, evictions
and aged-out entries to the slow path. This note gives everything that is seen at the ports and
registers. The reference model (``model/ct_model.py``) follows it, and the testbench checks against it.

Release 1.0 has two versions. The frozen release is the design as first signed off, and the ECO release
is the same layout with one change made as an ECO. They differ only in how an INSERT from a tenant
exactly at its limit is answered (see Quota rule of each release). The model follows the ECO release
when its ECO setting is on. The 1.2 GHz grade of release 1.1 is seen at its ports exactly as the ECO
release, in the same cycles, with ``clk`` at up to 1.2 GHz. Everything below that holds for the ECO
release holds for the grade.

Release 1.2 has two versions of the grade. The base (``ct_slice_1g2s-base``) is the grade laid out
again with spare cells and is seen at its ports as the grade. The metal version
(``ct_slice_1g2s-metal``) is the base with one change made in metal alone, the tenant guard: an UPDATE,
or an INSERT that passes its quota step, whose key is present in an entry of another tenant is refused
with REJECT_TENANT (see Tenant guard). That is its only difference from the base. The frozen and ECO
releases, the grade and the base never refuse a request for its tenant. Everything below that holds for
the ECO release holds for both versions of release 1.2, except where the tenant guard says otherwise.
The model follows the metal version when its ECO and tenant guard settings are both on.

Release 1.3, the 1.2 GHz part's second base (``ct_slice_1g2lp``), is seen at its ports exactly as the
metal version of release 1.2, in the same cycles, tenant guard included. Its RTL holds the tenant guard
and gates the clock of each macro by that macro's own enable, which lowers its power and changes
nothing at the ports or registers. Everything below that holds for the metal version holds for it.

Release 1.4, the 8-way derivative (``ct_slice_w8``), is the second base's RTL with ``WAYS`` = 8. It is
seen at its ports as the second base, in the same cycles, except where its smaller buckets show (see
8-way derivative).

Ports
-----

Every port except the APB group and ``pclk`` belongs to ``clk``. The request, response and slow-path
groups sit on the south edge, the rest on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous input
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous input
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake; ``req_ready`` comes straight from a flip-flop
   * - ``req_opcode``
     - in
     - 6
     - [1:0] operation, [5:2] TCP state for INSERT and UPDATE
   * - ``req_tenant``
     - in
     - 8
     - tenant
   * - ``req_action``
     - in
     - 20
     - action index; AGE takes its bucket from [7:0]
   * - ``req_key``
     - in
     - 144
     - flow key
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``rsp_status``
     - out
     - 4
     - response code
   * - ``rsp_tcp_state``, ``rsp_action``
     - out
     - 4, 20
     - stored state and action (HIT only, else zero)
   * - ``slow_valid``, ``slow_ready``
     - out, in
     - 1, 1
     - slow-path handshake
   * - ``slow_reason``
     - out
     - 2
     - why the record was sent
   * - ``slow_tenant``, ``slow_tcp_state``, ``slow_action``, ``slow_key``
     - out
     - 8, 4, 20, 144
     - the record's fields
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - APB3 address (byte address, word aligned) and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; ``scan_out`` is 0 in the RTL, and the chains are stitched in the layout

Key layout, most significant field first: VNI 24, zone 16, source address 32, destination address 32,
source port 16, destination port 16, protocol 8 (``req_key[143:120]`` is the VNI).

Streams
-------

All three streams follow the usual valid/ready rules. A transfer happens on a rising edge of ``clk``
at which valid and ready are both high. A source never withdraws a valid beat or changes it before it
transfers. The slice keeps these rules on ``rsp_`` and ``slow_``, and the testbench keeps them on
``req_``; the slice does not check them.

Every accepted request gives exactly one response, and responses come in request order. A request gives
at most one slow-path record, and records come in request order among themselves. The order between the
response stream and the slow-path stream is free, so a receiver must not assume that a record arrives
before or after the response of the same request.

Slot phase
~~~~~~~~~~

Operations use two-cycle slots. A free-running toggle divides ``clk`` edges into even and odd ones, and
``req_ready`` can be high only in the cycle before an even edge, so requests transfer only on even edges.
A request offered in the other cycle waits one cycle. Two accepted requests are therefore at least two
cycles apart. The toggle runs from the end of the core reset, so the first edge after initialisation at
which ``req_ready`` is high is even; the testbench must not assume which absolute cycle that is.

``req_ready`` is high exactly when all of the following hold for the coming even edge: the core is out of
reset, initialisation and FLUSH are not running, ``CTRL.ENABLE`` is 1, no flush is waiting to start, no
APB quota access has claimed the slot, and the response queue and the slow-path queue each have a place
that no earlier request has reserved. A request reserves a place in each queue when it transfers, and
gives each back when its response or record transfers, or its slow-path place at edge 5 if it sends no
record. With ``rsp_ready`` and ``slow_ready`` held high and no APB quota access, ``req_ready`` is high
in every second cycle, which gives one operation every two cycles.

Latency
~~~~~~~

Counting the edge at which a request transfers as edge 0, its response is written into the response
queue at edge 5, and ``rsp_valid`` is high for it from edge 5, so it can transfer at edge 6 at the
earliest. The hit latency is therefore 6 cycles, within the requirement of 7. A slow-path record can
transfer at edge 6 at the earliest. Each output queue holds four records.

Operations
----------

``req_opcode[1:0]`` selects the operation. The slice behaves as if operations ran one at a time in the
order in which they were accepted: each one sees the table, counts, CLOCK hands and over-quota bits
that every earlier operation left. The pipeline overlaps them, and forwards results between them so that
this holds for operations on the same bucket or the same tenant in consecutive slots.

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
   * - 0
     - LOOKUP
   * - 1
     - INSERT
   * - 2
     - UPDATE
   * - 3
     - AGE

Table
~~~~~

The bucket of a key is its hash (see Hash). Each bucket has ``WAYS`` ways (10 in this build, chosen at first synthesis from the 6 to 10 that the
requirements allow). Each way
holds one entry: key (144 bits), tenant (8), TCP state (4), timeout epoch (16) and action (20), and has a
valid bit, a reference bit and an age bit. Each bucket has a CLOCK hand, a way number from 0 to WAYS-1.
A key is present in a bucket when a valid way holds exactly that key, whatever the tenant of the
request; the tenant is a field of the entry, not part of its key. No key is ever held in two valid
ways of one bucket. In the metal version of release 1.2 the entry's tenant decides whether an UPDATE
or INSERT of a present key may change it (see Tenant guard); it never makes the key absent.

Times are in epochs. ``EPOCH`` is a register that software advances. An entry has expired when its
timeout epoch lies before EPOCH, that is when the 16-bit difference ``timeout - EPOCH``, read as a signed
number, is negative. New and renewed entries get the timeout epoch ``EPOCH + TIMEOUT`` (modulo 2^16).
An EPOCH or TIMEOUT write lands between two requests, and which two is free. One that lands between
edges 3 and 4 of a request gives it the old EPOCH for its expiry test and victim choice and the new one
for the timeout that it writes.

Quota
~~~~~

Each tenant ``t`` has a 16-bit count of the valid entries that it owns and a 16-bit limit. A tenant is
*over quota* when count > limit, and *at its limit* when count = limit. After reset every limit is
0xFFFF and every count is 0. Software sets limits over APB (see Registers). Inserting a new entry
charges the inserting tenant (count + 1), and removing or evicting an entry credits its tenant
(count - 1), both in the same operation. In both releases an insert charges its tenant only while the
count is below the limit. A charge therefore never makes a tenant over quota, and a tenant becomes over
quota only when its limit is lowered below its count.

LOOKUP
~~~~~~

If the key is present, the response is HIT with the entry's TCP state and action, and the way's
reference and age bits are set. An entry that has expired but has not been aged yet still hits. Otherwise the response is MISS, and a
slow-path record with reason MISS
carries the request's key, tenant, ``req_opcode[5:2]`` and action.

INSERT
~~~~~~

1. Quota. If the inserting tenant's count is over its limit, the response is REJECT_QUOTA and nothing
   changes, even when the key is present. A tenant exactly at its limit is answered by the rule of the
   release (see Quota rule of each release). Below the limit the steps that follow apply.
2. Present key. If the key is present, the entry is updated as by UPDATE and the response is UPDATED.
   A present key never takes a victim, and the count does not change. In the metal version of
   release 1.2, if the entry belongs to another tenant, the response is REJECT_TENANT and nothing
   changes (see Tenant guard).
3. Free way. Otherwise the new entry goes into the lowest way that is not valid. The tenant is charged
   and the response is INSERTED.
4. CLOCK victim. If the bucket is full and holds an entry of an over-quota tenant, the CLOCK sweep
   chooses the victim. The sweep looks at the ways in the order hand, hand+1, ... (modulo WAYS). The
   first entry of an over-quota tenant whose reference bit is clear is the victim. Each entry of an
   over-quota tenant with its reference bit set that the sweep passes before the victim gets its
   reference bit cleared. If every entry of an over-quota tenant had its reference bit set, the sweep
   clears all their reference bits and takes the first over-quota entry from the hand. The hand then
   points at the way after the victim. Entries of tenants that are not over quota are never touched.
5. Own oldest. If the bucket is full and holds no entry of an over-quota tenant, the victim is the
   inserting tenant's own entry with the earliest timeout epoch, compared by the signed 16-bit value of
   ``timeout - EPOCH``, ties going to the lowest way. The hand does not move.
6. Otherwise the response is REJECT_FULL and nothing changes.

With a victim (4 or 5), the victim goes to the slow path with reason EVICTED and its own key, tenant,
state and action, and the new entry takes its way. The response is INSERTED_EVICT. The victim's tenant is
credited and the inserter charged; when the victim is the inserter's own entry, the count does not
change. A new entry has TCP state ``req_opcode[5:2]``, action ``req_action``, timeout epoch
``EPOCH + TIMEOUT``, its reference bit set and its age bit clear.

The over-quota state of a tenant that a victim credits changes at once: the next operation already sees
it (second review, case R2-1).

Quota rule of each release
~~~~~~~~~~~~~~~~~~~~~~~~~~

An INSERT compares its tenant's count with the tenant's limit as every earlier operation and quota
access left them, including a charge or credit by the operation in the slot just before.

The ECO release column holds for the grade and the base of release 1.2 as well. The metal version of
release 1.2 differs from it only for a key present in another tenant's entry.

.. list-table::
   :header-rows: 1

   * - Inserting tenant
     - Frozen release
     - ECO release
     - Metal version of release 1.2
   * - count < limit
     - steps 2 to 6
     - steps 2 to 6
     - steps 2 to 6; step 2 answers REJECT_TENANT for another tenant's entry
   * - count = limit, key present in the tenant's own entry
     - REJECT_QUOTA, nothing changes
     - UPDATED, the entry is updated as by UPDATE, the count does not change
     - UPDATED, the entry is updated as by UPDATE, the count does not change
   * - count = limit, key present in another tenant's entry
     - REJECT_QUOTA, nothing changes
     - UPDATED, the entry is updated as by UPDATE, the count does not change
     - REJECT_TENANT, nothing changes
   * - count = limit, key absent, the bucket holds an entry of the tenant
     - REJECT_QUOTA, nothing changes
     - INSERTED_EVICT, the tenant's own oldest entry is the victim, the count does not change
     - INSERTED_EVICT, as in the ECO release
   * - count = limit, key absent, the bucket holds no entry of the tenant
     - REJECT_QUOTA, nothing changes
     - REJECT_QUOTA, nothing changes
     - REJECT_QUOTA, nothing changes
   * - count > limit
     - REJECT_QUOTA, nothing changes
     - REJECT_QUOTA, nothing changes
     - REJECT_QUOTA, nothing changes, also for another tenant's key

In the ECO release an insert at the limit never takes a free way or a CLOCK victim, because either would
charge the tenant past its limit. A bucket that is not full, or that holds entries of over-quota tenants,
therefore still gives up the tenant's own oldest entry. That entry is chosen as in step 5, by the
earliest timeout epoch with ties to the lowest way. It goes to the slow path with reason EVICTED, the new
entry takes its way as for any victim, and the CLOCK hand and the other reference bits do not change.
In the ECO release, the grade and the base of release 1.2, a present key is updated even when its
entry belongs to another tenant, as in step 2. The metal version of release 1.2 refuses it with
REJECT_TENANT.

UPDATE
~~~~~~

If the key is present, the entry's TCP state and action are replaced by the request's, its timeout epoch
is renewed, its reference bit is set, and the response is UPDATED. Otherwise the response is NOT_FOUND.
The tenant field, the count and the age bit do not change. UPDATE never sends a slow-path record.

Up to the base of release 1.2, UPDATE ignores ``req_tenant`` and updates a present key whatever the
entry's tenant. In the metal version of release 1.2, an UPDATE whose key is present in an entry of
another tenant than ``req_tenant`` is answered REJECT_TENANT and changes nothing (see Tenant guard).

Tenant guard
~~~~~~~~~~~~

The tenant guard exists only in the metal version of release 1.2 (``ct_slice_1g2s-metal``), on top of
the ECO release's quota rule. The frozen and ECO releases, the grade of release 1.1 and the base of
release 1.2 (``ct_slice_1g2s-base``) have no guard and never send REJECT_TENANT.

- It applies to an UPDATE, and to an INSERT that passes its quota step (step 1, with the ECO release's
  rule at the limit), whose key is present in an entry whose tenant differs from ``req_tenant``.
- Such a request is answered REJECT_TENANT (code 11) and changes nothing: no entry field, no reference
  or age bit, no CLOCK hand, no count, and no slow-path record is sent.
- An INSERT from a tenant over its limit is answered REJECT_QUOTA first, as before, whoever owns the
  key. At the limit, an INSERT of a key present in the tenant's own entry is UPDATED and one of a key
  present in another tenant's entry is REJECT_TENANT (see Quota rule of each release).
- An UPDATE or INSERT of a key present in the request tenant's own entry, and one of an absent key, is
  answered as in the ECO release.
- LOOKUP and AGE do not change. A LOOKUP of a key present in another tenant's entry is still HIT, with
  the entry's state and action, and sets its reference and age bits.
- REJECT_EVENTS counts REJECT_TENANT responses.
- The order rule of Operations holds: an operation right behind a refused one on the same bucket sees
  no write from it.

AGE
~~~

AGE names its bucket in ``req_action[7:0]`` and ignores the key and tenant. It takes the lowest valid
way that has expired. If that way's age bit is set, the entry saw traffic since the last AGE: its timeout
epoch is renewed, the age bit is cleared (the reference bit keeps its value), and the response is
RENEWED. Otherwise the entry is removed
(valid bit cleared), its tenant credited, a slow-path record with reason AGED carries its key, tenant,
state and action, and the response is AGED. If no valid way has expired, the response is AGE_NONE and
nothing changes. One AGE handles one entry, so software must send up to WAYS AGE requests to a bucket
until it answers AGE_NONE, and must handle every entry within 32,767 epochs of its expiry; past that the
signed difference wraps and the entry reads as live again. TIMEOUT is at most 0x7FFF for the same reason.

Response codes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rsp_status``
     - Name
     - Operation
   * - 0
     - HIT
     - LOOKUP, key present
   * - 1
     - MISS
     - LOOKUP, key absent (slow-path record MISS)
   * - 2
     - INSERTED
     - INSERT into a free way
   * - 3
     - INSERTED_EVICT
     - INSERT with a victim (slow-path record EVICTED)
   * - 4
     - UPDATED
     - UPDATE of a present key, or INSERT of a present key (metal version of release 1.2: of a key
       in the request tenant's own entry)
   * - 5
     - NOT_FOUND
     - UPDATE, key absent
   * - 6
     - REJECT_QUOTA
     - INSERT refused by its tenant's quota (see Quota rule of each release)
   * - 7
     - REJECT_FULL
     - INSERT into a full bucket with no victim
   * - 8
     - AGED
     - AGE removed an entry (slow-path record AGED)
   * - 9
     - RENEWED
     - AGE renewed an entry
   * - 10
     - AGE_NONE
     - AGE found no expired entry
   * - 11
     - REJECT_TENANT
     - UPDATE, or INSERT past its quota step, of a key present in another tenant's entry; metal
       version of release 1.2 only (see Tenant guard)

Codes 12 to 15 are never sent. Code 11 is sent only by the metal version of release 1.2
(``ct_slice_1g2s-metal``); the frozen and ECO releases, the grade and the base of release 1.2 never
send it. ``rsp_tcp_state`` and ``rsp_action`` are the stored entry's for HIT and
zero for every other code.

.. list-table::
   :header-rows: 1

   * - ``slow_reason``
     - Name
     - Fields
   * - 0
     - MISS
     - the LOOKUP request's key, tenant, ``req_opcode[5:2]`` and action
   * - 1
     - EVICTED
     - the victim entry's key, tenant, state and action
   * - 2
     - AGED
     - the removed entry's key, tenant, state and action

Code 3 is never sent.

Hash
~~~~

The bucket is a Toeplitz hash of the 144-bit key ``x`` under the hash key ``k`` held in the HASH_KEY
registers: bit ``b`` of the bucket (b = 0 to 7) is the XOR over i = 0 to 143 of ``x[i] & k[i + b]``.
This uses key bits 150 to 0. HASH_KEY holds 152 bits as planned, and bit 151 is read as zero and
ignored when written. The reset value is ``0x6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2b`` (bits 151:0).

Registers
---------

The APB3 interface has a 12-bit byte address. Bits [1:0] are ignored, so an unaligned address reaches
the word that contains it. Every register is 32 bits wide,
unused bits read as zero and are ignored on writes. An access to an address not in the table completes
with PSLVERR, reads zero and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] ENABLE: the slice accepts requests. [1] FLUSH: writing 1 starts a flush; reads 0
   * - 0x004
     - STATUS
     - RO
     - 0x1 during initialisation
     - [0] BUSY: initialisation or flush running or waiting. [1] KEY_STALE: the hash key was written
       since the last flush
   * - 0x008
     - EPOCH
     - RW
     - 0x0
     - [15:0] current epoch
   * - 0x00C
     - TIMEOUT
     - RW
     - 0x0100
     - [14:0] lifetime of new and renewed entries, in epochs; bit 15 reads zero
   * - 0x010 to 0x020
     - HASH_KEY0 to HASH_KEY4
     - RW
     - see Hash
     - HASH_KEYn holds key bits [32n+31:32n]; HASH_KEY4 holds [151:128] in [23:0]
   * - 0x030
     - QUOTA_INDEX
     - RW
     - 0x0
     - [7:0] tenant for QUOTA_LIMIT and QUOTA_COUNT
   * - 0x034
     - QUOTA_LIMIT
     - RW
     - 0xFFFF
     - [15:0] limit of tenant QUOTA_INDEX
   * - 0x038
     - QUOTA_COUNT
     - RO
     - 0x0
     - [15:0] count of tenant QUOTA_INDEX
   * - 0x040
     - LOOKUP_EVENTS
     - RW, write clears
     - 0x0
     - accepted LOOKUP requests
   * - 0x044
     - HIT_EVENTS
     - RW, write clears
     - 0x0
     - HIT responses
   * - 0x048
     - INSERT_EVENTS
     - RW, write clears
     - 0x0
     - INSERTED and INSERTED_EVICT responses
   * - 0x04C
     - EVICT_EVENTS
     - RW, write clears
     - 0x0
     - INSERTED_EVICT responses
   * - 0x050
     - REJECT_EVENTS
     - RW, write clears
     - 0x0
     - REJECT_QUOTA and REJECT_FULL responses, and REJECT_TENANT responses in the metal version of
       release 1.2
   * - 0x054
     - AGED_EVENTS
     - RW, write clears
     - 0x0
     - AGED responses

Event counters are 32 bits and wrap. Any write to an event counter clears it (the written value is
ignored). A write to STATUS or QUOTA_COUNT completes with PSLVERR and changes nothing. A write to
HASH_KEY0 to HASH_KEY4 while ``CTRL.ENABLE`` is 1 completes with PSLVERR and changes nothing, since a
new key would strand the entries already in the table.

Quota accesses
~~~~~~~~~~~~~~

QUOTA_LIMIT and QUOTA_COUNT live in the quota file, not in flip-flops. An access to either waits until
initialisation and any flush have ended, then takes two slots of the pipeline (``req_ready`` stays low
for them) and completes once it has read or written the file. A limit write also recomputes the
tenant's over-quota state from its count and the new limit. A quota access lands between two requests:
every request accepted before its slot sees the old limit, every one after sees the new one, and which
two requests those are is free. The testbench therefore checks limit changes against traffic of other
tenants, or with the stream idle.

Control
~~~~~~~

- Writing ``CTRL.ENABLE`` = 0 stops accepting requests at the next slot; requests already accepted
  complete.
- Writing ``CTRL.FLUSH`` = 1 stops accepting requests, waits until every accepted request has written
  its results (responses and records may still be queued), then clears every valid, reference and age
  bit, every count, every CLOCK hand and the over-quota vector in 256 cycles. Limits and registers keep
  their values. Requests are accepted again once it ends, if ENABLE is 1. A flush asked for while
  initialisation or a flush runs or waits to start is ignored, and KEY_STALE is cleared. A CTRL write
  that asks for a flush both ways runs one.
- Writing ``CTRL.ENABLE`` from 0 to 1 while KEY_STALE is 1 runs a flush first. Every flush, however
  started, clears KEY_STALE when it starts.
- Quota accesses and register accesses work while ENABLE is 0.
- An APB write completes once the register holds the new value; a write to CTRL completes before the
  flush that it starts has ended (STATUS.BUSY shows it).

APB crossing
~~~~~~~~~~~~

Register state lives in the ``clk`` domain. The APB side takes an access from its first cycle with
``apb_psel`` high, since address, data and direction are valid from the setup phase, and raises
``apb_pready`` only in the access phase, but for one case under ``presetn`` (see APB reset);
``apb_penable`` and ``apb_paddr[1:0]`` are therefore not read. The APB side turns each access into a four-phase request
and acknowledge across the two clocks, with two-flop synchronizers on the request and the acknowledge
and the address, data and direction held stable while the request is high. Every access has wait states
(``apb_pready`` low) until the core's acknowledge has crossed back; a quota access waits for its slot as
well.
``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high, and
``apb_prdata`` is zero otherwise. After an acknowledge, the APB side takes no new request into the core
until it has seen the acknowledge low again.

Resets
------

Both resets are active low and may assert and release at any time. Each receiving clock domain has its
own two-flop synchronizer of each reset that concerns it, for assertion and release alike: ``rst_n`` is
synchronized into ``clk`` and into ``pclk``, ``presetn`` into ``pclk``. Every flip-flop behind a
synchronizer is reset synchronously, so both clocks must run while a reset is asserted. The synchronizer
outputs also hold ``req_ready``, ``rsp_valid``, ``slow_valid`` and ``apb_pready`` low, so no port
completes a transfer while the logic behind it is in reset. Both resets must be asserted at power-up:
without ``presetn`` the APB side starts from an unknown state and can raise ``apb_pready`` with
``apb_psel`` low during the core reset.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

It takes effect at the second ``clk`` edge after ``rst_n`` falls (the third if the first edge sees it
metastable). A request that transfers before that edge may be lost with the pipeline; it was accepted
before the logic behind the port was in reset. From then on, every request, response and record in
flight is dropped, every register returns to its reset value, and ``req_ready``, ``rsp_valid`` and
``slow_valid`` are low. After ``rst_n`` rises and the synchronizer releases, initialisation clears the
table, every count and the over-quota vector and sets every limit to 0xFFFF, in 256 cycles with
``req_ready`` low; STATUS.BUSY is 1 meanwhile.

On the APB side, ``rst_n`` reaches the ``pclk`` domain through its own synchronizer. While it is
asserted there, an APB access in flight that has not yet seen its acknowledge completes with
PSLVERR, and every new access completes with PSLVERR and reaches no register. A read then returns zero.
A new access is refused only at the fourth ``pclk`` edge that sees the reset, because the APB side
still sees the reset for up to three edges after ``rst_n`` rises and an access in the first cycle after
release must succeed.

APB reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~

It resets the APB side only: ``apb_pready`` is low and the crossing's request drops. The core keeps
running, and every register, the table and the counts keep their values. If the core is still working
on an access whose request has dropped, it completes or abandons that access without acknowledging it,
and takes no new request until it has seen the request low and its acknowledge is low (second review,
case R2-2). A quota write whose slot has started still lands.

The APB side takes a transfer only while ``apb_psel`` is high. An access that has not started its
request when ``presetn`` falls, such as a back-to-back access waiting for the acknowledge of the one
before it to drop, is abandoned once the master in reset drops ``apb_psel``: no request starts for it,
and nothing that the bus shows during the reset reaches a register. Releases 1.0 to 1.2 do not meet
this. Their APB side keeps such an access after ``apb_psel`` falls and can start its request in the
``pclk`` edges before it sees ``presetn``, with the direction, address and data that the bus shows
then, so a write shown there lands (README, Design state).

The APB side sees ``presetn`` only through its synchronizer, from the second ``pclk`` edge after it
falls (the third if that edge samples it metastable), while the master in reset drops ``apb_psel`` at
once. An access that completes before then, by its acknowledge or by the refusal under a core reset,
still raises ``apb_pready`` for one ``pclk`` cycle, in which ``apb_psel`` may already be low. This is
the one case in which ``apb_pready`` rises outside an access phase; APB ignores PREADY there, and the
master is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

Let Tp = 10 ns (``pclk``) and Tc = 1 ns (``clk``).

- ``rst_n`` must stay low for at least 3 Tp + 3 Tc (33 ns): two edges of each synchronizer plus one
  edge of margin for a metastable first sample, in the slower domain, so that both domains see it; and
  three ``clk`` edges, so that the core's synchronous resets act.
- ``presetn`` must stay low for at least 3 Tp + 3 Tc (33 ns): three ``pclk`` edges for the APB side to
  see it and drop the request, then three ``clk`` edges for the core's request synchronizer to see the
  request low.
- After either reset releases, an APB access may start in the first ``pclk`` cycle; it waits in its
  wait states until the crossing is free. A quota access waits until initialisation has ended, and any
  other access completes meanwhile (STATUS.BUSY reads 1).

Both resets may be asserted together, in either order and overlapping in any way; the slice then ends in
the state of a core reset, and every APB access in flight completes with PSLVERR or not at all
(``presetn`` low drops it without a response, as APB allows).

Initialisation and FLUSH against traffic
----------------------------------------

``req_ready`` stays low while initialisation or a flush runs, so no request meets them. Responses and
records that were queued before a flush still leave the queues during it. An APB quota access waits
until the flush ends. Register accesses other than quota accesses complete during a flush.

8-way derivative
----------------

Release 1.4 (``ct_slice_w8``) is the second base's RTL with the default of the top's ``WAYS`` parameter
set to 8, and nothing else changed. Every rule above that names ``WAYS`` holds with 8, so each bucket
has ways 0 to 7. The model follows the derivative with 8 ways and its ECO and tenant guard settings on.

.. list-table::
   :header-rows: 1

   * - Item
     - 10 ways
     - 8 ways
   * - ``WAYS``
     - 10
     - 8
   * - Table capacity (256 buckets)
     - 2,560 entries
     - 2,048 entries
   * - Valid entries in a full bucket
     - 10
     - 8
   * - CLOCK hand
     - way 0 to 9 (4 bits)
     - way 0 to 7 (3 bits)
   * - CLOCK sweep (INSERT, step 4)
     - hand, hand+1, ... modulo 10
     - hand, hand+1, ... modulo 8, and a victim in way 7 leaves the hand at 0
   * - AGE requests that one bucket can need before AGE_NONE
     - up to 10
     - up to 8
   * - Highest QUOTA_COUNT (one tenant holds the whole table)
     - 2,560
     - 2,048
   * - Pins
     - south and west edges in the order of the Ports table, west pins 0.48 um apart
     - the same edges and order on a smaller outline, west pins 0.336 um apart

A bucket is full two entries sooner. An INSERT of a ninth key into a bucket, from a tenant below its
limit, therefore goes on to steps 4 to 6 (a CLOCK victim, the tenant's own oldest entry or REJECT_FULL)
where 10 ways would still give it a free way. The quota rules and the way choices of INSERT and AGE are
the same, over ways 0 to 7.

The latency (a response can transfer at edge 6 at the earliest), the rate of one operation every two
cycles, the response and slow-path codes and fields, and the register map are the same at both way
counts. No response, slow-path record or register carries a way number, a CLOCK hand or a bucket
status word, and no register reads the table. Initialisation and FLUSH clear one bucket per cycle and
take 256 cycles at either count.

The bucket status word is internal. At 8 ways it holds 24 bits of the 32-bit status macro word (valid
bits in [7:0], reference bits in [15:8] and age bits in [23:16]) against 30 at 10 ways, and the unused
top bits are written as zero. The CLOCK hands are kept apart from the word, in 3-bit flip-flops.
