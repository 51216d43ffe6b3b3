Throughput below four partitions
================================

At two and three partitions, transactions of records of five to eight beats
fell short of the requirements' rate of min(P/3, 1) beats a cycle, bounded by
the log master at b/(b + 1) for b record beats a transaction. The rate bench
listed only the eight-beat cases as misses; at three partitions the five- to
seven-beat cases missed too, and the bench had no row for them. Each case now
has a row that failed on the RTL of commit 5509624 and passes on that of
commit 0997a96, and ``signoff/pending`` lists no rate. A review of that
change found records of mixed lengths still short at three partitions, which
commit dc40eef mends.

==================  ===============================  ======  ======  ======
Rate bench row      Case                             Before  After   Bound
==================  ===============================  ======  ======  ======
``rates_p3_4x5_0``  four 5-beat records, P = 3       930.2   952.4   952.4
``rates_p3_4x6_0``  four 6-beat records, P = 3       923.0   959.9   960.0
``rates_p3_4x7_0``  four 7-beat records, P = 3       875.0   965.6   965.5
``rates_p3_4x8_0``  four 8-beat records, P = 3       825.7   969.6   969.7
``rates_p3_1x8_0``  one 8-beat record, P = 3         799.9   889.0   888.9
``rates_p2_4x8_0``  four 8-beat records, P = 2       627.7   666.6   666.7
``rates_p2_1x8_0``  one 8-beat record, P = 2         640.0   666.6   666.7
``rates_p2_4x5_0``  four 5-beat records, P = 2       666.6   666.8   666.7
``rates_p2_4x6_0``  four 6-beat records, P = 2       666.6   666.6   666.7
``rates_p2_4x7_0``  four 7-beat records, P = 2       666.6   666.8   666.7
==================  ===============================  ======  ======  ======

Beats installed per 1,000 cycles, from ``make bench-rates`` with the bench of
commit 0997a96 on both RTLs; the RTL of commit dc40eef reads the same within
0.2. The rows of four records of five to seven beats restart the turn, so that the k-th record of the case goes to partition
k mod P, and now run at every partition count (333.4 each at one
partition). Every other row of the bench kept its figure within 0.3.

Cause
-----

Below four partitions the rings reach min(P/3, 1) only if no ring turn goes
unused while a beat waits: at two partitions every turn is needed, at three
97% of them for eight-beat records. A scratch bench that counted each ring's
turns at three partitions, with four eight-beat records a transaction, found
17% of them unused and the log's W channel idle in 15% of cycles. Two things
left turns unused. Flush read only in its own turn, and with four beats of
buffer it stopped whenever a whole burst waited there for the W channel.
Ingest is one stream in order, so while it fed one partition a long record,
the other partitions' append turns went unused, and flush could not take
them.

Repair
------

``lce_partition`` now takes ``NUM_PARTITIONS``. Below four partitions flush
also takes an append turn that append leaves unused and an apply turn that
apply and append both leave unused, and its buffer holds eight beats. Its
room is then counted with the reads under way, since a read can come in any
cycle. Apply keeps to its own turn, because the two partitions that share a
check engine must fill in different cycles. Each change alone left rows
short in the scratch bench: with the larger buffer alone, four eight-beat
records at three partitions read 842.1, and with the extra turns alone
876.8. Letting a first half go before the record's last beat is in the ring
gained nothing (877.0), and that rule stays.

The review below found that at three partitions, records whose lengths
alternate between one and eight beats read 900.0 of 947.4, and between seven
and eight 937.5 of 967.7. Each partition's eight-beat record then meets its
ring at the same turn every time, an apply turn falls while the four staged
beats fill, and ingest stops a cycle at every such record while the rings
are 90% busy. Below four partitions the staging buffer now holds eight beats
too (commit dc40eef), and the two cases are rows of the bench:

=======================  ==================================  ======  ======  ======
Rate bench row           Case                                Before  After   Bound
=======================  ==================================  ======  ======  ======
``rates_p3_4x1-8_0``     records of 1 and 8 beats in turn    900.0   947.3   947.4
``rates_p3_4x7-8_0``     records of 7 and 8 beats in turn    937.5   967.8   967.7
=======================  ==================================  ======  ======  ======

``make bench-rates`` at commit dc40eef: 44 rates, 44 passed, BENCH PASS.

At four partitions a generate keeps flush in its own turn with buffers of
four beats. ``make synth`` on commits 5509624, 0997a96 and dc40eef gave the
same netlist, byte for byte:

.. code-block:: text

   MD5      fba8ad0c5ea47087c6d3881a87a21392  build/synth/lce.v, all three commits
   SHA-256  87fe8da1b4a89ad60f15055cd1b1cfb777469abeb80315ed9e926dbb81a76368

The SHA-256 is the one that both whole sign-offs of the layouts of commit
d7e010d read as their synthesized netlist (run records "Sign-off of the base
revision after the throughput repairs" and "Sign-off of the short revision
after the throughput repairs"), so both layouts stand and no layout stage
was run again.

Rate bench
----------

The bench's random streams stepped a state passed to a function as inout,
and in Verilator that function returned zero. Every record beat had been
zero but for its header fields and CRC, every key zero but for the bits that
steer its partition, every home address zero, and the four key seeds of the
random-key row had moved nothing. The streams now step the bench's own
state (commit b8910fd). On the RTL of commit 5509624 every row then kept its
figure within 0.1, with the same four misses.

The bench now checks the log as well. It keeps each partition's record beats
in the order they were made and pairs each W burst with its AW. A marker
must be one beat, and a record burst must start with some partition's next
beat and go on with that partition's. A beat that never reaches the log
fails its case. ``make bench-rates-case`` runs the bench once with one
expected beat changed, and sees it fail:

.. code-block:: text

   BENCH FAIL: P=3 beat 1 of a log burst differs from partition 2's next record beat
   bench-rates-case: the bench failed the wrong log beat, as it must

Every log burst matched on both RTLs. A copy of the bench with a settling
time of 6,000 cycles and a window of 48,000 read every row within 0.03% of
the present bench's figure. A scratch bench that started each of the bench's
shapes at each of the three first partitions read every one at two and three
partitions within 0.1% of its bound.

Review and testbench below four partitions
------------------------------------------

The change was reviewed from the requirements and the specification, with
cases run from the ports (design review, items 25 to 27). Besides the mixed
lengths above, records sent in pairs to one partition and random keys at
three partitions fall short, and both stay open in the README. No case lost,
doubled or reordered a beat or hung. The review's bench checks every log and
home beat and every completion; on the RTL of commit dc40eef ten of its
cases at one to three partitions passed those checks again: AW and W ready
50 to 70% of the time with responses shuffled, log responses held for 6,000
cycles, home responses for 9,000, SLVERR on every fifth or seventh log and
ninth home response, a core reset in mid-traffic at two and three
partitions, and six records of one to eight beats with gaps in the stream.

A scratch copy of the testbench was built at two and three partitions with
the fold in its model and its four-partition expectations scaled. On the
RTL of commits 5509624 and 193441b every run passed at seeds 1 to 3 but for
a few seeds of two runs, the same on both RTLs: ``csr_passthru`` found
STATUS.OPEN counting a new slot later than the testbench expects (``edge
1200: STATUS.OPEN reads 4 with at least 5 transactions holding slots``), and
``axi`` found log W more than the testbench's eight beats ahead of AW while
AW and W were ready 15% of the time. Neither shows at four partitions (20
seeds each). On the RTL of commit dc40eef all 12 runs passed at seeds 1 and 2 at both counts. Of
``axi`` and ``csr_passthru`` at seeds 3 to 30 (three partitions) and 3 to 15
(two), 80 of 82 passed: every ``csr_passthru`` seed, and ``axi`` but for
seed 17 (three) and seed 10 (two), which failed with W ahead of AW as on the
RTL before. The copy is not in the repository, since its model of the rates and timings holds at four partitions.

Sign-off checks
---------------

On a checkout of commit dc40eef whose build held the synthesized netlist and
hard links to the final DEF and GDS of both revisions' layouts of commit
d7e010d, ``signoff run signoff/lce.toml -D variant=base --only
lock,function,logic -j 6`` and the same for ``short`` ran side by side
(08:30 to 08:56), each in about 1,540 s:

.. code-block:: text

   SIGNOFF PARTIAL lce-base (not signed off): 10 passed; open: size; not applicable: frozen; not run: placement, ...
   SIGNOFF PARTIAL lce-short (not signed off): 10 passed; open: size; not applicable: frozen; not run: placement, ...

==========  =============================================================
Check       Both revisions
==========  =============================================================
lock        3 of 3 items
size        open on its row, 132,890 logic cells by the command's count
design      14 of 14 items
structure   7 of 7 items, the same 11 constant outputs and 2 unread inputs
bench       17 of 17 items, workload 941.1, lookup latency 3
coverage    99.87% of lines, 99.86% of branches
mutants     28 of 30 and 20 of 20, survivors 18 and 25 as before
gatesim     24 of 24 items
equiv       6 of 6 items
rtl         7 of 7 items; 313 (base) and 311 (short) of 166,137 compare
            points on 20,000 random cycles
crossings   3 of 3 items
==========  =============================================================

Their reports give the netlist's SHA-256 as 87fe8da1... and the DEFs'
as 050b75bd... (base) and e39be418... (short), the inputs of the whole
sign-offs. The same two runs at commit 0997a96, before the staging change,
gave the same results.

Not run
-------

- No whole sign-off was run at commit dc40eef, since one takes about five
  hours. The layout, deck and timing checks of the whole sign-offs of
  commit d7e010d stand on the same netlist, DEF and constraints.
- No build below four partitions is synthesized or timed. There, flush's
  choice of turns feeds the ring address register, and each partition has
  eight more 512-bit buffer entries (4,096 flip-flops).
- The testbench in the repository runs at four partitions only; the
  scratch copy above is the only run of it at two and three partitions, and
  the two kinds of failure it found were not looked into.
