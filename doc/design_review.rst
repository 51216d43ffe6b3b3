Design review
=============

The plan was reviewed before design work by reviewers who worked concrete
cases through it and reported only faults that they could show. A second
review of the plan added five cases. Each finding below gives the failing
case, its severity, the fix taken into the specification, and the bench run or
flow step that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lookups and inserts alternating in one bank give no fixed lookup
       latency. Seven lookups to bank 0 in a row would read at cycles 0, 2 to
       12, and the queue has no bound under one random lookup a cycle.
     - high
     - A lookup takes its bank the cycle after it is accepted. Inserts wait in
       the in-flight buffer, which every lookup compares, and ingest holds
       while it is full.
     - ``+test=lookups``: a lookup in every cycle to one bank while inserts
       wait, with the fixed latency asserted and the inserts seen to land
   * - 2
     - The south macro row did not fit the core: 309.3 um of macros, 88 um of
       channels and 24 um of strips against 413 um.
     - high
     - The transaction table moves into the logic band beside the barrier.
       Each row is about 371 um with 7 um channels.
     - The floorplan check in CI (macros inside the core, no overlap,
       orientation) and the placed layout
   * - 3
     - A core reset alone in mid-burst tears AXI4 writes. The unreset fabric
       takes the next burst's beats as the rest of the old one and counts old
       responses for new records.
     - high
     - core_rst_n is also the reset of the fabric side of both masters and of
       the transport's side, and the integration notes say so.
     - ``+test=resets``: core reset alone in mid-burst on both masters, with
       the bench's AXI models reset with it
   * - 4
     - Aborted transactions never release their slot or their tags, so the
       65th is held for good.
     - high
     - A skipped record counts as installed. A slot is freed once every record
       is installed or skipped and the completion is accepted.
     - ``+test=aborts``: more than 64 aborted transactions, then normal
       traffic, with STATUS.OPEN and lookups checked
   * - 5
     - After a core reset a lookup answers clear while an install may still be
       owed, and lookups during the reset are lost.
     - high
     - ``lkp_ready`` is low in core reset, and every lookup answers blocked
       from a core reset until the recovery-done command.
     - ``+test=resets``: a lookup in the first cycle after core reset
       (blocked) and after the command (clear)
   * - 6
     - The short revision lands at 55% utilization, not near 58%.
     - medium
     - The short core is also about 10 um narrower at each side inside the
       unchanged die.
     - The utilization and pin comparison scripts on the short revision (not
       built yet)
   * - 7
     - Choosing P by cells alone drops partitions and macros while P = 4
       fits.
     - medium
     - P is chosen nearest the plan in cells and macros together, and stays 4
       unless the netlist exceeds about 110,000 cells.
     - The run record of the first synthesis
   * - 8
     - The pass-through cannot run west to east on M7 (vertical), and
       repeaters in the macro channels collide with the pin escapes.
     - medium
     - The pass-through runs along the middle of the logic band on M6, with
       its pins in the middle of both edges.
     - The global-route congestion map and the pass-through's slack (not
       routed yet)
   * - 9
     - The kit's SRAM models OR a write into the old word, and the register
       file model has the wrong ports, so a wrapped ring fails the applier's
       CRC check.
     - medium
     - Each wrapper carries the project's own model, with two ports and the
       mask for the register file.
     - ``+test=wrap``: every ring wrapped and scoreboard ways reused
   * - 10
     - The throughput goal is within 1.2 beats per 1,000 cycles of its
       ceiling, and slot life bounds the write-response latency.
     - medium
     - The log master must send a W beat every cycle in steady state. The
       workload's write-response latency is fixed at 200 cycles.
     - ``+test=workload``: figure bench_ingest_beats_per_kcycle

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A slot is freed once its records are skipped, while log responses of
       an aborted transaction are still outstanding. The next transaction in
       that slot counts them as its own and is acknowledged before its records
       are durable. A committed slot closing at its last install can lose the
       waiting completion's tag.
     - high
     - A slot is freed only after every log response, every install or skip,
       and the completion's acceptance. The applier skips a record only after
       its slot has resolved, which needs the record's log response.
     - ``+test=errors``: an aborted multi-record transaction with late
       responses, followed by a transaction in the same slot
   * - 12
     - Lookups in every cycle to one bank starve inserts. The in-flight
       buffer fills, ingest stalls, the transaction cannot commit, and the
       engine hangs while the reader polls.
     - high
     - An insert or release that has waited 16 cycles takes its bank, with
       ``lkp_ready`` low for that one cycle. A lookup is answered within four
       cycles of its request.
     - ``+test=lookups``: a lookup offered in every cycle while ingest keeps
       flowing
   * - 13
     - Log and home bursts can cross a 4 KB boundary.
     - medium
     - Each log record has a 512-byte aligned entry. Home bursts are split at
       4 KB, and a record is installed after all its bursts' responses.
     - ``+test=axi``: a home record across 4 KB, with the bench checking every
       burst
   * - 14
     - A bit error in a record's length field makes ingest parse payload as
       the next header.
     - high
     - ``ing_tlast`` ends a transaction. After a failed check ingest discards
       to ``ing_tlast`` and aborts. Flush and apply use the stored beat count.
     - ``+test=crc``: length and flag errors with no install seen afterwards
   * - 15
     - A failed AXI write has no defined outcome, so a transaction that is not
       durable can be acknowledged, or a partition can block.
     - high
     - A failed record write aborts with status 2. A failed marker gives
       status 3, keeps the tags held and enters the recovery state. A failed
       home write keeps the tag held and enters the recovery state.
     - ``+test=errors``: SLVERR on a record, a marker and a home write

Review of the throughput repairs
--------------------------------

The changes that let append take unused ring turns, write long records as two
log bursts, put waiting inserts ahead of releases and open a transaction at
consecutive edges were reviewed the same way, from the requirements and the
specification alone. No case broke the two-burst scheme or the response
count, across 1 to 8 records of 1 to 8 beats in any partitions, responses in
any order between IDs, error responses and a core reset between the halves.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The text let a release that the full queue puts first hold off an
       insert that has waited 16 cycles, and pick a release that waits for an
       in-flight insert of its key, which cannot read.
     - medium
     - Text only: an insert that has waited 16 cycles takes turns with such
       a release, and a release that waits for an in-flight insert is never
       chosen, as the scoreboard model and the RTL do.
     - ``make model`` (scoreboard, deadlock and wait bounds); ``+test=lookups``
   * - 17
     - Append taking the flush turn while it cannot write (ring full) would
       stop flush, and a transaction whose beats are all in the ring would
       wait for home writes.
     - medium
     - Text only: append takes other turns only while the ring is not full,
       as the RTL does.
     - ``+test=full_ring``
   * - 18
     - The interface gave 108 scan chains where the specification gives 110.
     - medium
     - Interface corrected to 110.
     - ``make scan-sim``, ``make check-floorplan``
   * - 19
     - Append can take the flush turn while the unread beats are an older
       record's last ones, so that record's second burst goes out a few turns
       late.
     - low
     - Stated in the specification (Ring and schedule). Not changed: it costs
       a few cycles on one record and no rate in the bench.
     - ``make bench-rates``
   * - 20
     - ``log_bready`` was called always high, the ring rotation fixed, and
       eight-beat records below four partitions short of the bound, although
       one partition meets it.
     - low
     - Text corrected.
     - none needed
   * - 21
     - The rate bench's window error (figures up to 1.9% over their bound)
       exceeds its 1% pass margin, so a rate truly at 97% could pass.
     - low
     - Fixed: the bench counts installed beats over a fixed window of
       16,000 cycles after a settling time, reads every case within 0.1%,
       and fails a reading more than 0.5% above its bound.
     - ``make bench-rates``, ``make bench-rates-case``
   * - 22
     - The clear bound after a backlog rested on a measured rate.
     - low
     - The specification derives it from the mechanism, about 311 cycles
       within the 352 given.
     - ``+test=lookups``
   * - 23
     - No upper edge is given for STATUS.OPEN after the last install while
       releases wait, so no test can check it.
     - low
     - Not fixed; listed as open in the README.
     - none
   * - 24
     - The edge at which the log master counts a first half was not stated;
       counted late, a first half's early response would pass and the marker
       could go before the second half's response.
     - low
     - Stated: counted from the cycle after the choice, before its AW can be
       accepted, as the RTL does.
     - ``+test=errors`` and the log checker's marker rule; the mutant that
       passes every response fails 8 runs

Review of the ring schedule below four partitions
-------------------------------------------------

The changes that let flush take unused append and apply turns below four
partitions, with eight-beat flush and staging buffers there, were reviewed
the same way, and the cases were run from the ports at one to three
partitions. No case lost, doubled or reordered a log or home beat, or hung:
every uniform shape of 1 to 8 records of 1 to 8 beats in turn, W and AW
ready at random, responses shuffled between IDs, log responses held for
6,000 cycles and home responses for 9,000, SLVERR on every fifth or seventh
log response, and core resets in mid-traffic. A scratch copy of the
testbench, built at two and three partitions with the fold in its model,
passed all 12 runs with seeds 1 and 2 at both counts. Over 15 to 30 seeds,
``axi`` failed a few on every RTL tried, with log W more than the
testbench's limit of eight beats ahead of AW while AW was slow, and
``csr_passthru`` failed a few on the RTL before the staging change, with
STATUS.OPEN counting a new slot later than the testbench expects (README,
Open).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - At three partitions, records alternating between one and eight beats
       read 900.0 of 947.4, and between seven and eight 937.5 of 967.7: each
       eight-beat record met its ring at the same turn, and ingest stopped
       for a cycle at every one.
     - medium
     - The staging buffer holds eight beats below four partitions. Records
       alternating between four and eight beats read 960.0 of 960.0 with the
       spare apply turns of item 28.
     - ``make bench-rates``: ``rates_p3_4x1-8_0``, ``rates_p3_4x7-8_0``
   * - 26
     - Records sent in pairs to one partition (partitions 0, 0, 1, 1, ...)
       read 553.3 of 666.7 at two partitions and 581.8 of 969.7 at three.
     - medium
     - With the eight-beat staging buffer 666.7 and 859.0. Not fixed
       further: the rates are specified for records spread over the
       partitions, and the Throughput section states that order lowers them.
       Listed as open in the README.
     - scratch bench only
   * - 27
     - At three partitions the fold sends partition values 0 and 3 to ring
       0, so half of all random keys use one ring, and random four-beat
       records read 640.3.
     - medium
     - Not fixed; listed as open in the README.
     - scratch bench only

Review of records of two lengths
--------------------------------

Records of two lengths were sent so that every ring takes both in turn, at
one to four partitions, for every pair of lengths from 1 to 8, with every
port ready. Before the change below, five of the 112 cases fell short, all
with eight-beat records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - At four partitions, transactions of four-beat and of eight-beat
       records in turn read 941.1 of 960.0, seven and eight beats 952.4 of
       967.7, and three and eight beats 916.8 of 956.5. At three partitions,
       four and eight beats record by record read 922.9 of 960.0. Flush read
       only in its own turn at four partitions, and an apply turn that passed
       while an eight-beat record filled the apply buffer was lost.
     - medium
     - Flush takes unused append and apply turns at every partition count,
       and apply also reads in its check engine's spare turn when append and
       flush leave it unused (specification, Ring and schedule). The four
       cases read 959.9, 967.8, 956.3 and 960.0, with no buffer entry added.
     - ``make bench-rates``: ``rates_p4_4x4t8_0``, ``rates_p4_4x7t8_0``,
       ``rates_p3_4x4-8_0``; ``make bench-rates-pairs``, 112 cases
