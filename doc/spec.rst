Log commit engine specification
===============================

The log commit engine (LCE) makes multi-key remote transactions durable before
they are acknowledged. It receives records from the RDMA transport, checks
them, holds their keys in a scoreboard, appends them to four partition rings,
writes them to a persistent-memory log, writes a commit marker once every
record of a transaction is durable, acknowledges the transaction, and then
installs each record at its home address. A 576-bit bus of the packet buffer
also passes through the block.

The block is one flat hard macro, ``lce``, closed on ASAP7 at 1.175 GHz at the
slow corner (SS, 0.63 V, 100 C). Ports and registers are listed in the
interface description ("Log commit engine interface"). What the chip top must
provide is in the integration notes ("Log commit engine integration notes").

Records and transactions
------------------------

A record is a whole number of 64-byte beats, from 1 to 8. Its first beat
carries the header. A transaction is a run of 1 to 8 records that the
transport sends back to back, and ``ing_tlast`` marks the last beat of the
transaction. The record header occupies the low 24 bytes of the first beat.
The rest of the first beat, and every later beat, is payload.

======================  =========  ==============================================
Field                   Bits       Meaning
======================  =========  ==============================================
tag                     15:0       Transport's transaction tag
first                   16         First record of the transaction
last                    17         Last record of the transaction
length                  20:18      Beats in the record, minus one
reserved                31:21      Zero
crc                     63:32      CRC-32C of the record
key                     127:64     64-bit key
home                    191:128    Home byte address; bits 5:0 and 63:48 ignored
======================  =========  ==============================================

Byte ``i`` of a beat is ``tdata[8i+7:8i]``. The CRC is CRC-32C (Castagnoli,
reflected, initial value all ones, final XOR all ones) over the bytes of every
beat of the record in order, with the crc field taken as zero.

The engine picks the record's partition from a hash of its key, so every
record of one key goes to one ring and is installed in log order.

Key hash
~~~~~~~~

Ingest and the lookup port use the same hash. With ``f = key[31:0] ^ key[63:32]``:

=============  =====================================================================
Output         Definition
=============  =====================================================================
partition      ``f[1:0] ^ f[9:8] ^ f[17:16] ^ f[25:24]``
index (9 b)    ``f[10:2] ^ f[19:11] ^ f[28:20] ^ {6'b0, f[31:29]}``
bank           ``index[8]``
set            ``index[7:0]``
partial tag    ``{key[47:32] ^ key[15:0], key[63:48] ^ key[31:16]} ^ 32'h9E37_79B9``
=============  =====================================================================

Below four partitions the partition value is folded onto the rings that
exist. At three partitions value 3 goes to partition 0, at two bit 0 names
the partition, and at one every record goes to partition 0.

Two keys that agree in bank, set and partial tag alias. An alias can block a
lookup, never clear one.

Transaction checks
~~~~~~~~~~~~~~~~~~

Ingest checks each transaction as it arrives. A transaction is accepted only
when all of the following hold, and is otherwise aborted with status 1:

* Its first record has first = 1, and no later record has first = 1.
* Every record carries the tag of the first record.
* Only the last record has last = 1, and its final beat, and no earlier beat,
  has ``ing_tlast`` = 1.
* It holds at most 8 records.
* Every record's CRC matches.

After the first failed check, ingest discards the rest of the transaction up to
and including the beat with ``ing_tlast``, without parsing it. A record whose
header beat fails a check (its first flag, tag or record count) is not
appended. A record whose header passed is appended as its beats arrive, and
ends in the ring even when its CRC, its last flag or ``ing_tlast`` then fails. A record whose
beats were already taken into a ring stays there, is written to the log like
any other, and is skipped by the applier. Records of the transaction after the
failure are never appended. Because ``ing_tlast`` and not the header closes a
transaction, a damaged length or flag cannot make ingest parse payload as a
header.

The length that ingest counted is stored with each record (the record
descriptor), and flush and apply use that count. A record cut short by
``ing_tlast`` is stored with the beats that arrived and fails its CRC.

Transaction slots
~~~~~~~~~~~~~~~~~

The engine gives each transaction one of 64 slots at its first beat, and holds
ingest (``ing_tready`` low) while no slot is free. A first beat can be accepted
at the edge after another first beat while a second slot is free and no ended
transaction waits to have its record count written in the transaction table.
Otherwise it waits one cycle, so ingest opens a transaction at least every
other cycle while slots are free. Which free slot it takes is
not fixed, and shows only in the log AWID. Because beats leave ingest in the
order accepted (interface description, section "Ingest, AXI4-Stream slave"),
an aborted transaction without records completes only after the record
accepted before it has entered its ring. A slot goes through these states:

==========  =================================================================
State       Left when
==========  =================================================================
open        the transaction's last beat has left ingest, appended or
            discarded (closed)
closed      every log write of its records has its response (resolved)
marker      the commit marker's write has its response
resolved    every record is installed or skipped and the completion is accepted
==========  =================================================================

A closed slot whose transaction failed a check, or one of whose record writes
got an error response, resolves as aborted without a marker. Where both
happened, the status is 1. Otherwise the
barrier writes the commit marker, and the slot resolves as committed when the
marker's response is OKAY, or as aborted with status 3 when it is an error.
The completion is offered on the completion port once the slot resolves.

A slot is freed only when all three hold: every log response of its records
has returned, every record is installed or skipped, and the completion has
been accepted. A new transaction can therefore never see responses, installs
or a completion of the one before it in the same slot. When the completion's
acceptance at edge e is the last of the three, STATUS reads whose address is
accepted from e + 5 count the slot free. When the last install's home write
response at edge e is the last, they do so from e + 8 at the earliest, and
later while releases wait for the scoreboard.

=======  ===============================================================
Status   Meaning
=======  ===============================================================
0        Committed: every record is in the log and the marker is written
1        Aborted: a transaction check failed at ingest
2        Aborted: a record's log write got an error response
3        Aborted: the commit marker's write got an error response
=======  ===============================================================

Completions are returned in the order that slots resolve, which can differ from
the order of the transactions. With the completion port idle, ``cpl_valid`` is
first high a fixed number of edges after the event that resolves the slot:

================================================================  ======
Event at edge e                                                   Edge
================================================================  ======
Marker write response (status 0 or 3)                             e + 4
Last record write response (status 2, or 1 with records logged)   e + 6
Acceptance of the last beat of a transaction aborted at ingest    e + 11
with no record in the log (status 1)
================================================================  ======

A completion is offered later while completions queued ahead of it wait for
``cpl_ready``, while the barrier reads the transaction table for a marker,
while marker responses arrive at consecutive edges (no slot resolves at an edge
with a marker response), and, for status 1, while its last beat waits in ingest
behind a record ahead. With ``cpl_ready`` always high a scratch bench measured
up to 8, 14 and 15 edges for the three rows. Completions can therefore leave
the order of these events by the difference between the rows plus the length
of such a run, at most 64 edges.

Write responses
~~~~~~~~~~~~~~~

Both masters take ``bresp`` values OKAY and EXOKAY as success and SLVERR and
DECERR as failure. The outcome of each failure is fixed:

======================  =====================================================
Failed write            Outcome
======================  =====================================================
record to the log       Transaction aborted with status 2, no marker, its
                        records skipped and their tags released. ERROR bit
                        LOG_WRITE is set.
commit marker           Transaction aborted with status 3. Its records are
                        skipped but their tags stay held. ERROR bit
                        MARKER_WRITE is set and the scoreboard enters the
                        recovery state.
record to its home      The record counts as installed for the slot, but its
                        tag stays held. ERROR bit HOME_WRITE is set and the
                        scoreboard enters the recovery state.
======================  =====================================================

In the recovery state every lookup answers blocked until software writes the
recovery-done command. After a failed marker or home write response accepted at
edge e, lookups accepted from e + 1 answer blocked, and a STATUS read whose
address is accepted at e + 4 or later returns RECOVERY 1. A failed second CRC
check sets the state when the applier has read the record. With nothing ahead
of the record in its partition, lookups answer blocked from 13 cycles after the
marker response for a one-beat record, and three cycles later for each further
beat (34 for eight beats). The recovery-done write takes effect before its
response. For a write accepted at cfg_clk edge a, lookups accepted from a + 1
answer normally, the response is offered at a + 4, and every STATUS read after
the response returns RECOVERY 0. A tag that stays held keeps its key blocked after that
too, until the next core reset.

Log and marker layout
~~~~~~~~~~~~~~~~~~~~~

The log is four regions of 2 MB, one for each partition, from ``LOG_BASE``,
which is 4 KB aligned. Partition ``p``'s record with log sequence number ``n``
(counted from zero since the last core reset) is written at
``LOG_BASE + p * 2 MB + (n mod 4096) * 512``. Each record has a 512-byte log
entry whatever its length, so a record burst never crosses a 4 KB boundary.
A record of five to eight beats is written as two bursts, its first four beats
at the entry and the rest 256 bytes above it.

Marker ``m`` (counted from zero since the last core reset) is one beat at
``MARKER_BASE + (m mod 4096) * 64``:

==========  ========  ==========================================
Field       Bits      Meaning
==========  ========  ==========================================
tag         15:0      Transport's tag of the transaction
records     19:16     Number of records
reserved    31:20     Zero
sequence    63:32     Marker number ``m``
reserved    511:64    Zero
==========  ========  ==========================================

Home writes
~~~~~~~~~~~

The applier installs a committed record by writing all its beats, header beat
included, from the record's home address. A burst never crosses a 4 KB
boundary: where a record would cross one, it is written as two bursts, the
first up to the boundary. A record counts as installed only after the
responses of all its bursts.

Units and pipeline
------------------

=================  ===============  ===============================================  =================
Unit               Module           Function                                         Macros
=================  ===============  ===============================================  =================
Ingest             lce_ingest       AXI4-Stream slave, header parse, transaction
                                    checks, CRC-32C of one beat a cycle, key hash,
                                    append, insert, slot requests
Partition (4)      lce_partition    Staging buffer, ring, three-slot schedule,       8 x 256x64
                                    record descriptors, flush and apply buffers
Flush              lce_flush        Log master, record and marker arbitration,
                                    log write responses
Commit barrier     lce_barrier      Transaction slots, counts, marker requests,      1 x 64x64 two-port
                                    completion port
Applier            lce_apply        In-order commit check per partition, CRC
                                    re-check, home master, tag release
Scoreboard         lce_scoreboard   Two banks of four ways, insert and release       8 x 256x32
                                    queues, lookup port, overflow count,
                                    recovery state
Registers          lce_csr          AXI4-Lite slave on cfg_clk, register file on
                                    core_clk
Pass-through       lce_passthru     Two dma_clk stages of the 576-bit bus
=================  ===============  ===============================================  =================

Wrappers hold every macro (``lce_sram_ring``, ``lce_sram_tag``,
``lce_sram_slot``), clock gate (``lce_clock_gate``) and synchronizer
(``lce_sync``). Each SRAM wrapper carries the project's own behavioural model,
because the kit's models OR a write into the old word and the kit's register
file model has one port where its LEF has two.

The block is planned at about 84,000 cells, and sign-off allows the
synthesized netlist 1.5 times that, 126,000 cells with buffers and ties aside.
The netlist at ``NUM_PARTITIONS`` = 4 has 134,155 such cells (134,682 in all),
1.60 times the plan, so the block misses its planned size by 8,155 cells, 6.5%
over the bar. Most of the cells hold or select the 512-bit entries of the
staging, flush and apply buffers, whose 64 entries take 32,768 of the
53,838 flip-flops. The miss stands in ``signoff/pending`` as
``lce:size:cells``.

Ring and schedule
~~~~~~~~~~~~~~~~~

Each partition's ring is 512 bits wide and 256 beats deep. Its eight macros
share one address, and macro ``m`` holds lane ``m`` (bits 64m to 64m+63). The
single port serves append, flush and apply in a rotation of three cycles,
each client in its own turn. The rotation of partition ``p`` is shifted by ``p`` cycles, so that no
more than two partitions read for the applier in one cycle.

========================  ===============================================
Client                    Cycle, with c counting from core reset
========================  ===============================================
append (write)            (c + p) mod 3 = 0
flush (read)              (c + p) mod 3 = 1
apply (read)              (c + p) mod 3 = 2
========================  ===============================================

While append can write (the ring is not full), it also takes a flush or
apply turn that its owner leaves unused, and the flush turn while three or
more beats are staged and flush trails append by fewer than four beats. A
record of five to eight beats arriving at one beat a cycle would otherwise
hold ingest. The three or fewer unread beats are most often those of the
record still arriving, which cannot be offered before its last beat is
appended, but they can be the last beats of an older record, whose second
burst then waits a few turns. Flush keeps its turn whenever it trails by
four beats or more. Flush in turn takes an append turn that append leaves
unused, and an apply turn that both apply and append leave unused, so a
record's later beats never wait for flush's own turn while the ring idles.

An apply read's beat reaches the applier's buffer two cycles after the
read, in the cycle where (c + p) mod 3 = 1 for a read in the partition's own
turn. Partitions 2e and 2e + 1 share check engine e and reach it in
different cycles, so each engine has a third cycle in every three where no
own read arrives. The applier counts c from core reset too, and gives that
spare cycle to partition 2e in the first three cycles of each six and to
partition 2e + 1 in the other three. A partition alone on its engine
(partition 0 at one partition, partition 2 at three) has both cycles that
are not its own. A partition reads in a turn whose beat arrives in its spare
cycle when append and flush leave that turn unused. Apply turns lost while
the apply buffer was full, or while a filled record waited for the dispose
stage, are made up there. The applier knows each cycle which partition's
beat arrives without a select from the partitions. A record's first beat is
read only once the last beat of the record before has reached the apply
read register, so that the header lands no sooner than the check result of
the record ahead.

A ring holds at most 64 records, and their descriptors (slot, counted
length, CRC result) sit in a 64-entry table beside it. A descriptor is freed
when the applier starts to read or skips its record, and ring space as the
applier reads each beat or skips the record.

Buffers
~~~~~~~

==================  =====  =========================================================
Buffer              Beats  Sizing
==================  =====  =========================================================
staging             4, 8   The workload's four-beat record arrives in four cycles
                           and drains at one beat in three, so at most three wait.
                           Below four partitions it holds eight, so that an
                           eight-beat record arriving at one beat a cycle never
                           holds ingest while its ring has turns to give.
flush               4, 8   A record of up to four beats goes to the log as one
                           burst, and a longer one as two, its first four beats
                           and the rest. A burst is offered once all its beats are
                           read from the ring, and a first half only once the
                           record's last beat is in the ring too, so no burst
                           waits for ring space, which only the applier frees, or
                           for a flush read. Other partitions' bursts go out
                           between the two halves. Four beats at four partitions;
                           below four, eight, so that flush reads on while a
                           burst waits for the W channel.
apply               8      The whole record is re-checked before any of it is
                           written to its home. Below four partitions each
                           partition also has a hold of three beats that empties
                           the buffer ahead of the home write, because the rings
                           there have almost no turn to spare for making up lost
                           reads. At four partitions the spare turns do that.
==================  =====  =========================================================

Every buffer entry is a 512-bit register behind its own clock gate, enabled by
the entry's write.

Flush and the log master
~~~~~~~~~~~~~~~~~~~~~~~~

Flush reads a partition's next record into the partition's flush buffer as
its flush turns come round, and offers its bursts to the log master as the
Buffers table states. The log master takes one
ready burst or waiting marker at a time, round robin over the four partitions
with markers first, issues its AW, and sends its W beats back to back. The
next AW goes out while the previous burst's W beats are still being sent, so
W carries a beat in every cycle while records are ready. ``log_bready`` is
high outside the core reset edges of the reset table.

Log AWID is ``{0, slot}`` for a record, both bursts of a long record
included, and ``{1, slot}`` for a marker. The barrier counts record responses
by slot, so responses for different slots can arrive in any order. The log
master passes it one response per record: it counts by slot the first halves
that it has sent and not yet matched (from the cycle after it chooses one,
before its AW can be accepted), drops a record response of a slot whose
count is not zero, and carries a dropped response's error into the next
response of that slot that it passes on. Responses of one ID return in order,
so a slot's last response is always passed on, and a failed first half shows
as a failed record write at the latest with its slot's last response.

Commit barrier
~~~~~~~~~~~~~~

Slot counters and states are flip-flops. The two-port 64x64 register file
holds each slot's transport tag (bits 15:0, written at the first record) and
record count (bits 19:16, written when the slot closes), using the write mask.
The barrier reads it to build markers and completions.

Applier
~~~~~~~

The applier takes each partition's records in log order. It waits until the
record's slot has resolved, so a record is never skipped before its own log
write has its response. Then:

* a record that failed its CRC at ingest is skipped without being read. It was
  never inserted, so it releases nothing;
* any other record is read into the apply buffer, and its CRC is checked again
  as it is read. If the CRC matches and the slot committed, the record is
  written to its home and its tag is released after the last burst's
  response. If the CRC matches and the slot aborted, the record is dropped
  and its tag released, except for status 3, where the tag stays held;
* a record whose second CRC check fails, whether its slot committed or
  aborted, is not written, but counts as skipped for its slot. Its tag stays
  held, ERROR bit APPLY_CRC is set and the scoreboard enters the recovery
  state.

The second check can be provoked from the ports by CONTROL bit INJECT_APPLY_CRC,
which inverts bit 0 of the next record's computed CRC.

Home AWID is the partition number. Responses of one partition return in order,
as AXI4 requires for one ID, and the applier keeps up to 16 records a partition
waiting for them at four partitions and 32 below. At four partitions a
partition gets at most a quarter of the log master's beats, so 200-cycle
responses keep about 12 four-beat records waiting. Below four a partition can
take a four-beat record every 12 cycles, which keeps about 17 waiting. The home
master raises ``home_wvalid`` without waiting for ``home_awready``.

Scoreboard
~~~~~~~~~~

The scoreboard has two banks of 256 sets of four ways. Each way is a 256x32
macro of partial tags, and the valid bits are flip-flops. Ingest inserts a
record's key after the record's last beat has passed its CRC check. A record
that fails is never inserted.

An insert waits in the four-entry in-flight buffer until a cycle in which its
bank has no lookup. It then writes its partial tag into the first free way of
its set. When all four ways are held, the insert is counted in the overflow
counter instead. A release from the applier waits in an eight-entry queue,
reads its set and clears the first valid way whose tag matches. If none matches, it
decrements the overflow counter. A release waits for the in-flight inserts of
its bank, set and tag that were in the buffer when it was queued, and for no
later ones, so that a key inserted again and again cannot hold the release
queue. One operation uses a bank at an edge: the lookup accepted at the edge
before, else an insert write, else a release read. A waiting insert goes
ahead of a release of its bank unless the release queue is full or the
release has waited 16 cycles. An insert that has waited 16 cycles itself
takes turns with such a release, and a release that waits for an in-flight
insert is never chosen. Inserts go first because ingest's insert credit leaves
room for little more than the insert accepted at the last edge, while
releases can wait in the queue. Inserts of one bank land oldest first.

A lookup takes its bank in the cycle after it is accepted, and its answer is
fixed at three cycles. It compares the four ways read from the bank, every
in-flight insert and the overflow count, and merges them in one cycle. It
answers blocked when any way or in-flight insert matches, when the overflow
count is not zero, or in the recovery state. The count changes one cycle after
the insert or release that changes it. An insert that overflowed at the edge
before is counted as pending meanwhile, so it blocks at once, and a release's
decrement only holds lookups blocked one cycle longer, within the bound
below.

So that lookups in every cycle cannot starve inserts and releases, an insert or
release that has waited 16 cycles takes its bank: ``lkp_ready`` is low for one
cycle, and that cycle gives each bank one operation. ``lkp_ready`` is never low
for two cycles in a row outside reset, so a lookup waits at most one cycle and
is answered within four cycles of its request. A release counts its wait from
the cycle in which it was queued.

A release's cause is the last install response of its record, or the
applier's decision to drop the record. The applier passes one release a
cycle to the scoreboard through one release register, taking the partitions
in turn, and the release reaches the queue three cycles later at the
earliest. The register and the eight-entry queue are shared by both banks.
The oldest queued release of each bank may read its set, one release a
cycle. When the oldest releases of both banks can read in one cycle, the one
queued first reads, so once queued a release never waits behind a later
release of the other bank.
With a lookup of its bank in every cycle, a release reads its set only in
the cycle after a stall. A release that has waited the limit also stalls
lookups in the cycle of its own read, which gives the next release of the
bank a read two cycles later, so releases of one bank that have waited the
limit read in runs of one every other cycle.

A release can wait behind releases of the other bank in the register and the
queue, and behind releases of other partitions caused after its own. Eight
releases of either bank all read their sets well within 64 cycles of the last
one's cause when no other release is caused from 351 cycles before it to 63
cycles after it. At four partitions the applier keeps up to 64 records
waiting for home responses, so a release can find 63 of them, the release
register and a full queue ahead of it, 72 releases in all. A scratch
testbench that returned the home responses back to back, with a lookup of the
bank in every cycle, measured the longest time from a cause to the first
lookup that answers clear, over three seeds, which gave equal figures:

====================================================  ============  ===================
Releases                                              No inserts    Inserts of the bank
====================================================  ============  ===================
8 of one bank                                         29            30
16 of one bank                                        42            48
32 of one bank                                        66            85
48 of one bank                                        90            117
64 of one bank                                        113           150
64 of one bank, every lookup on the other bank        4
8 of bank 0 behind 56 of bank 1, lookups on bank 1    101           133
8 of one partition, then 24 of the others             65
====================================================  ============  ===================

The bound on clear answers at the ports rests on these figures and on the
mechanism. With inserts of the bank at their limit and a lookup in every
cycle, releases of the bank read at most one in four cycles, so a backlog of
72 releases and a release that is dropped rather than installed read within
73 x 4 + 19, about 311 cycles, inside the 352 cycles given below. The
measured rows stay well under that.

The scoreboard is in the recovery state from every core reset, and after a
failed marker write, a failed home write or a failed second CRC check, until
software writes the recovery-done command. The reset empties the valid bits,
so until then a key whose install was owed before the reset would otherwise
answer clear.

Lookup timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  ======================================
Case                                                       Answer
=========================================================  ======================================
Lookup accepted at edge n                                  ``lkp_rsp_valid`` high at edge n + 3
Key's record: last beat accepted at edge m, CRC good       blocked from lookups accepted at m + 4
Release of the key caused at edge r, at most eight          clear from lookups accepted at r + 64,
releases of either bank caused from r - 351 to r + 63       if nothing else holds the key
Release of the key caused at edge r, any backlog           clear from lookups accepted at r + 352,
                                                           if nothing else holds the key
Lookup accepted between m and m + 3                        either answer
Recovery state                                             blocked
Overflow count not zero                                    blocked
=========================================================  ======================================

Registers
~~~~~~~~~

The register file lives in the core_clk domain and is reset by the core reset.
The AXI4-Lite slave runs on cfg_clk. Because cfg_clk is core_clk divided by two
with aligned rising edges, the two are timed together and no synchronizer is
needed between them. A write is passed to the core domain as a level that the
core domain turns into one pulse, and read data is taken from the core domain
at the next cfg_clk edge.

Throughput
----------

The log master carries every record beat and one marker beat for each
transaction, so a workload of 16-beat transactions (four records of four beats,
in partitions 0, 1, 2 and 3 in that order in every transaction) can reach at
most 16/17 of a beat a cycle, or 941.2 beats per 1,000 cycles. The
specification's goal is 940, so the log master must send a W beat in every
cycle of steady state. The goal holds for that order. In a random order two
records of one partition can meet at a transaction boundary, the four-beat
staging buffer then holds ingest, and the rate is lower. With a write-response
latency of 200 cycles, a slot whose records find the log master free lives
about 700 cycles, which at one transaction in 17 cycles would hold about 41 of
the 64 slots. The workload offers a beat in every cycle, however, which is
more than the log master carries, so records queue in the rings ahead of it
and every transaction waits longer than the one before. The queue grows until
all 64 slots are open. From then on the full table holds ingest back for one
cycle in every transaction, which brings ingest down to the log master's rate,
and a slot lives 64 x 17, about 1,090 cycles. The workload run therefore reads
up to 64 slots open while it meets the throughput bound. A source that offers
no more than 16 beats in 17 cycles would see about 41.

The workload run measures 941.3 beats per 1,000 cycles. The rate bench
(``make bench-rates``) runs one engine at each partition count, with a beat
offered in every cycle, records taken by the rings in turn and every port
ready. Each rate must reach 99% of the lower of the rings' P/3 and the log
master's bound, or stand as a listed miss in ``signoff/pending``; no rate
stands there. It also checks every log burst's beats against the records'.
It measures, in beats per 1,000 cycles installed:

==========  ================  ================  ================  ============
Partitions  Four 4-beat       Four 4-beat       Four 8-beat       Bound, 4-beat
            records, at once  records, after    records, at once  / 8-beat
                              200 cycles
==========  ================  ================  ================  ============
1           333.4             333.3             333.3             333.3 / 333.3
2           666.5             666.8             666.6             666.7 / 666.7
3           941.1             941.1             969.8             941.2 / 969.7
4           941.4             940.8             969.7             941.2 / 969.7
==========  ================  ================  ================  ============

Transactions of a single record, responses at once:

==========  ===========  ===========  ===========  ===========  ===============================
Partitions  One beat     Two beats    Four beats   Eight beats  Bound, 1 / 2 / 4 / 8 beats
==========  ===========  ===========  ===========  ===========  ===============================
1           333.3        333.4        333.4        333.3        333.3 / 333.3 / 333.3 / 333.3
2           500.0        666.6        666.5        666.6        500.0 / 666.7 / 666.7 / 666.7
3           500.0        666.7        800.1        889.4        500.0 / 666.7 / 800.0 / 888.9
4           500.0        666.6        800.0        888.8        500.0 / 666.7 / 800.0 / 888.9
==========  ===========  ===========  ===========  ===========  ===============================

Transactions of four records of five to seven beats, the k-th record of the
case in partition k mod P, responses at once:

==========  ===========  ===========  ===========  =====================
Partitions  Five beats   Six beats    Seven beats  Bound, 5 / 6 / 7
==========  ===========  ===========  ===========  =====================
1           333.4        333.4        333.4        333.3 / 333.3 / 333.3
2           666.8        666.6        666.8        666.7 / 666.7 / 666.7
3           952.4        960.1        965.7        952.4 / 960.0 / 965.5
4           952.4        959.9        965.6        952.4 / 960.0 / 965.5
==========  ===========  ===========  ===========  =====================

At four partitions, transactions of eight one-beat records with random keys
reach 888.9 against 888.9 with each of four key seeds. A single record of
eight beats at one partition, responses after 200 cycles, reaches 333.4.

Records of two lengths a and b are loaded evenly when every ring takes both
in turn. At two and four partitions the bench then alternates transactions
of four a-beat records with transactions of four b-beat records (a|b), and
at one and three partitions it alternates the lengths record by record in
transactions of four records (a/b). The bound is the lower of the rings'
P/3 and 2(a + b) / (2(a + b) + 1). The default run holds these cases:

==========  ===========  ==========  ======
Partitions  Lengths      Installed   Bound
==========  ===========  ==========  ======
3           1/8          947.3       947.4
3           7/8          967.8       967.7
3           4/8          960.0       960.0
4           4|8          959.9       960.0
4           7|8          967.8       967.7
==========  ===========  ==========  ======

``make bench-rates-pairs`` runs every pair 1 <= a < b <= 8 at every
partition count, 112 cases in four shards, each held to the same bars.

The bench counts the beats installed at the home port over a fixed window of
16,000 cycles, which opens 2,000 cycles after each case's warm-up because
one-beat transactions install up to 33 beats behind their steady rate for
about 1,600 cycles after ingest starts. At any start after that, the window
reads every case within 0.1% of its long-run rate. A reading more than 0.5%
above its bound fails the case, since no engine can reach it.

Clocks, resets and modes
------------------------

===========  ========  =========================================================  ==================
Clock        Period    Relation                                                   Sinks
===========  ========  =========================================================  ==================
core_clk     851 ps    Main                                                       Every unit but the
                                                                                  two below, all
                                                                                  41 macros
cfg_clk      1702 ps   core_clk divided by two outside the block, rising edges    AXI4-Lite slave
                       aligned, timed with core_clk
dma_clk      1000 ps   Asynchronous                                               Pass-through
===========  ========  =========================================================  ==================

Each clock has its own reset, active low and asynchronous at its pin. Each
passes a two-stage synchronizer in its own domain, and all logic behind it uses
a synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. Data registers (buffer entries, the pass-through stages' data) have no
reset, and valid bits and state do.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ========================  ============================================================
Reset          Minimum low time          Effect
=============  ========================  ============================================================
core_rst_n     8 core_clk cycles         Empties rings, buffers, slots, the scoreboard and its queues,
                                         and returns the registers to their reset values. The
                                         scoreboard enters the recovery state. With f the last
                                         core_clk edge before the pin falls and r the last before it
                                         rises, the core logic is in reset at edges f + 6 to r + 5.
                                         ``ing_tready``, ``lkp_ready`` and both masters' ``bready``
                                         are low at edges f + 4 to r + 6, and ``cpl_valid``,
                                         ``lkp_rsp_valid`` and both masters' ``awvalid`` and
                                         ``wvalid`` at f + 7 to r + 6. A lookup accepted up to f + 3
                                         is answered three edges later, from the state before the
                                         reset. The AXI4-Lite slave accepts no access (AW, W or
                                         AR) at the cfg_clk edges from f + 5 to r + 5, though the
                                         response of an access accepted before can still be taken
                                         there.
cfg_rst_n      4 cfg_clk cycles          Clears the AXI4-Lite slave's handshake state. With F the
                                         last cfg_clk edge before the pin falls and R the last before
                                         it rises, the slave's logic is in reset at edges F + 3 to
                                         R + 2, and it accepts no access (AW, W or AR) at edges
                                         F + 3 to R + 3. The response of an access accepted before
                                         can still be taken up to F + 3, and is lost after it. A
                                         write whose data the slave has accepted takes effect. The
                                         engine and the register file are not affected.
dma_rst_n      4 dma_clk cycles          Clears both pass-through stages, so ``pt_out`` is zero from
                                         the third dma_clk edge after the pin falls until data
                                         entered after the reset reaches it.
=============  ========================  ============================================================

The minimum lengths cover the two synchronizer stages, the reset of the logic
behind them, and in the core domain the cfg_clk edge at which the AXI4-Lite
slave sees the reset. core_rst_n is also the reset of the fabric side of both
AXI4 masters and of the transport's side of the ingest and completion ports, so
no burst is left half sent and no old response returns. A core reset loses the
record of installs still owed, so every lookup answers blocked from then until
software writes the recovery-done command.

Modes
~~~~~

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. OCV is 5%
early and late. In ``func`` the clocks run as above. In ``shift`` every clock
runs at 10 ns, ``scan_en`` is 1, and the chains shift. Every flip-flop is on a
scan chain of at most 500 flip-flops within one clock domain, and no chain ends
on a synchronizer's first stage. The chain count is ``SCAN_CHAINS`` in the RTL.
The plan's 80 chains held too few flops: the netlist has 52,593 core_clk, 91
cfg_clk and 1,154 dma_clk flops, which need 106, 1 and 3 chains of at most 500,
so ``SCAN_CHAINS`` is 110. Chains 0 to 105 are core_clk's, 106 is cfg_clk's
and 107 to 109 are dma_clk's.
Clock gates stand behind ``lce_clock_gate``, whose test enable is ``scan_en``.

Floorplan
---------

The outline is fixed from the placed area of the frozen netlist: 55,787 um2 of
standard cells, taps and macros at placement (layout of commit db6c01f), of
which the macros take 25,515 um2 (32 x 16.72 x 42.00 + 8 x 8.36 x 42.00 +
8.36 x 28.00). Core edges sit on a 2.16 um grid from the origin, where the
0.27 um rows and the 0.048 um M4 tracks meet, and the die adds 2.16 um on each
side of the base core.

=========================  ======================  ======================
                           ``base``                ``short``
=========================  ======================  ======================
Target utilization         53%                     58%
Core area needed           55,787 / 0.53 =         55,787 / 0.58 =
                           105,258 um2             96,184 um2
Core height                sqrt(105,258 / 2) =     die height - 2.16 -
                           229.4, taken as         3.60 = 218.16 um
                           228.96 um (106 steps)   (101 steps)
Core width                 2 x 228.96 = 457.92 um  96,184 / 218.16 = 440.9,
                                                   taken as 440.64 um
Core area                  104,846 um2             96,130 um2
Core origin                (2.16, 2.16)            (10.80, 2.16)
Die                        462.24 x 233.28 um      462.24 x 223.92 um
Die area                   107,831 um2             103,505 um2
=========================  ======================  ======================

The short die is 96% of the base height, rounded down to the 0.048 um track
pitch, so its north edge gives up 9.36 um (4.01%). Its core keeps the base's
centre line and loses 8.64 um at each side. The floorplan check holds placed
utilization within 1 point of each revision's target.

==========================================  =================  ==================  =====
Use                                         Kit macro          Size (um)           Count
==========================================  =================  ==================  =====
Ring, partitions 0 to 3, lanes 0 to 7       fakeram_256x64     16.72 x 42.00       32
Scoreboard, banks 0 and 1, ways 0 to 3      fakeram7_256x32    8.36 x 42.00        8
Transaction table                           fakeregfile_64x64  8.36 x 28.00        1
==========================================  =================  ==================  =====

The data flows west to east in eight 64-bit lanes. The ring and scoreboard
macros sit in two rows flush with the north and south core edges, and the logic
fills the band between them. The north row holds lanes 0 to 3 and scoreboard
bank 0, and the south row lanes 4 to 7 and bank 1. In each row the four macros
of one lane stand together. Macro pins are all on the left edge on M4, so
macros are placed unrotated or mirrored in facing pairs, with their pins facing
vertical channels of about 7 um. Each row is 16 x 16.72 + 4 x 8.36 um of macros
and ten channels, about 371 um. The transaction table sits in the logic band
beside the barrier, west of the middle.

The west edge carries 1,111 pins and the east edge 1,758, in lane order, with
lanes 0 to 3 in the upper half and lanes 4 to 7 in the lower half, all below
90.2% of the base height. The pass-through pins lie in the middle of both
edges, its first stage at the west end of the band and its second at the east
end. The lookup pins are on the north edge above scoreboard bank 0, and the
registers, clocks, resets and scan pins on the south edge, with ``core_clk`` in
its middle.

Signals use M1 to M7. The grid has rails on M1 and M2, straps on M5 and M6, and
VDD and VSS pins as M7 straps. M8 and M9 are left to the top, whose M8 straps
(a VDD and VSS pair every 20 um) are the feed points for IR drop. Static IR
drop is at most 3% of the supply on each rail.

The ``short`` revision keeps the die width, south edge and every west, east
and south pin (name, layer, position and size). Its north pins keep their x
and move down with the edge, and both macro rows are placed again for the new
height, the north row flush with the new north core edge.
