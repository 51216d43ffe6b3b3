Throughput repairs
==================

Three throughput faults of the RTL of commit 9fa6316 were shown from the
ports against the requirements' rate of min(P/3, 1) beats a cycle, bounded by
the log master at b/(b + 1) for b record beats a transaction. Each case now
has a row in the rate bench that failed on that RTL and passes on the
repaired one.

=================================================  ======================  ============  ============  ======
Fault                                              Rate bench row          Before        After         Bound
=================================================  ======================  ============  ============  ======
Eight one-beat records with random keys stop on    ``rates_p4_8x1_0``      841.1         888.7         888.9
the scoreboard's insert credit
Records of six to eight beats hold the log         ``rates_p4_4x6_0``      727.8         960.1         960.0
master                                             ``rates_p4_4x7_0``      622.2         965.7         965.5
                                                   ``rates_p4_4x8_0``      557.6         969.6         969.7
                                                   ``rates_p4_1x8_0``      532.8         888.3         888.9
Ingest opens one transaction in four cycles        ``rates_p1_1x1_0``      250.1         333.3         333.3
                                                   ``rates_p4_1x1_0``      250.0         508.2         500.0
                                                   ``rates_p4_1x2_0``      500.0         666.4         666.7
=================================================  ======================  ============  ============  ======

Beats installed per 1,000 cycles at four partitions unless the row names
one, from ``make bench-rates``. The random-key row gives the lowest of four
key seeds (849.4, 841.1, 859.9 and 849.8 before). The one- and two-beat rows
at two and three partitions moved the same way (249.8 to 509.5, 500.0 to
666.9), and every other row kept its figure within the bench's window of a
few thousand cycles.

Causes and repairs
------------------

The scoreboard gave each bank one operation an edge, and a waiting insert and
release of one bank took turns. A one-beat record needs an insert and later a
release, so at 0.89 records a cycle both banks were busy in most edges;
random keys bunched on one bank, the four-entry in-flight buffer filled and
ingest's insert credit held ``ing_tready`` low in about 15% of cycles. A
waiting insert now goes ahead of a release of its bank unless the release
queue, grown from four to eight entries, is full or the release has waited
16 cycles. The credit was then low in 0.8 to 1.5% of cycles. A deeper
in-flight buffer (six or eight entries) reached only 858 to 878, because
every release still took turns with the inserts. The scoreboard model
follows the new rule and passes (3,150,952 states). Releases clear faster
than before under lookups, and the specification's table of release-to-clear
times was measured again with the same scratch testbench for both RTLs.

The log master sends one burst at a time, as AXI4 requires, and a record of
five to eight beats was one burst whose later beats followed its ring's
flush reads, one in three cycles, past the four beats of the flush buffer.
Such a record now goes to the log as two bursts, its first four beats and
the rest 256 bytes on, each offered only once its beats are read from the
ring, so other partitions' bursts fill the W channel meanwhile. Both bursts
carry the record's AWID, and the log master passes the barrier one response
per record: it counts by slot the first halves sent and not yet matched,
drops a response while the count is not zero, and carries a dropped error
into the slot's next response that it passes on. Eight beats arriving in
eight cycles then filled the four-beat staging buffer, so append now also
takes the flush or apply turns that their owners leave unused, and the flush
turn while three or more beats are staged and flush trails append by fewer
than four beats. Apply reads stay in their own turn. An eight-beat flush
buffer would have cost about 8,000 flip-flops; the counters cost about 1,900
cells. At two and three partitions eight-beat records rise from about 560 to
636 to 825, but the second half's flush reads still leave the W channel idle
there, and the four rows stay listed.

Ingest trusted the barrier's slot offer again only two cycles after taking a
slot. The barrier now promises a slot for the next cycle from two registered
flags, at least one and at least two slots free, and refuses a take right
behind a take while a closing slot waits for the table's write port. With
that alone one-beat records reached only 278 to 318, because the marker and
completion reads of the table each started only once their port register was
empty; a read can now start in the cycle its port's entry is taken. The log
master also paused a cycle after every 64th marker while its address sum
caught up, which cost 0.8% at one marker every other cycle; a second sum,
one count ahead, serves that cycle.

Testbench and checks
--------------------

The testbench's log checker now takes a long record as exactly two bursts,
four beats at its entry and the rest 256 bytes above, holds the log AWLEN to
3, allows a marker only after every burst of its transaction has its
response, and the errors run fails single bursts, first halves and second
halves (3, 6 and 5 of them). All 12 runs pass in both simulators. On scratch
copies of the RTL, a second half written 192 bytes above the entry failed 9
runs, and passing every burst's response to the barrier, so that a marker
could follow a first half's response alone, failed 8.

On the RTL and testbench of commit 44752f7,
``signoff run --only lock,design,bench,mutants,coverage -j 4`` passed all
five checks: coverage 99.87% of lines (1,496 of 1,498) and 99.86% of
branches (689 of 690), and 27 of 30 and 19 of 20 mutants caught.

.. code-block:: text

   note: survivor 18 (all): rtl/lce_barrier.v:85: bit 0 of 'state[s]' stuck at 1, in the logic of u_barrier.is_owed
   note: survivor 24 (all): rtl/lce_scoreboard.v:445: u_apply.rel_bank stuck at 0 in 'inf_bank[i] == rel_bank', in the logic of u_scoreboard.new_ahead
   note: survivor 25 (all): rtl/lce_scoreboard.v:219: u_scoreboard.bank_one_older inverted in '!release_can[0] || bank_one_older', in the logic of u_scoreboard.release_bank
   note: survivor 109 (control): rtl/lce_flush.v:413: 'drop & !add' stuck at 0, in the logic of u_flush.split_open

Survivors 18 and 25 are the two argued in the run record "Mutation
survivors". Survivor 24 is the one that the lookups run's full-set case
killed there; with inserts now ahead of releases that case no longer told
the two apart. Survivor 109 left one slot's count of first halves high after
a dropped response, which no run showed because no run wrote a long record
in every slot. A reworked lookups case and a new aborts case now kill both,
and the check then caught 28 of 30 and 20 of 20 (run record "Mutation
survivors").

Synthesis and scan
------------------

=====================================  ===============  ===============
Figure                                 Commit b96f6b4   Repaired
=====================================  ===============  ===============
Cells after synthesis                  131,228          134,562
Logic cells, buffers and ties aside    130,750          134,075
Flip-flops                             53,218           53,817
core_clk flip-flops                    at most 52,000   52,572
Scan chains                            108              110
=====================================  ===============  ===============

The size check's bar is 126,000, missed now by 8,075 cells (row
``lce:size:cells``). The log master's per-slot counts cost about 1,900
cells, the eight-entry release queue about 660 and the slot promise about
180. The core_clk flip-flops need 106 chains of at most 500, so the block
has 110 chains in place of 108. The pins of the two new chains continue
west of the register pins on the south edge, and every one of the 3,268
earlier pins of both revisions keeps its exact place and layer (compared
with the layouts of commit b96f6b4). No cut of 572 flip-flops, which 108
chains would need, was found that kept the three repairs.

Layout
------

Both revisions were laid out again under the same limits and die, the base
at 8 threads and the short revision at 6, and their ECO stages ran again at
commit 7af4bac, which keeps 5 ps of setup in hand: the short's routed setup
had been +0.4 ps, on the ingest ports' CRC terms, and sign-off read the
short 0.4 ps below the flow at release 1.0. The base's ECO gave the same
layout as before.

=====================  ============  ============
Figure                 ``base``      ``short``
=====================  ============  ============
Setup, flow, SS        +10.5 ps      +5.8 ps
Hold, flow             +6.0 ps       +1.3 ps
Placed utilization     53.5%         58.3%
SLVT, placed           8.3%          7.4%
Global-route overflow  0             0
Router violations      0             0
Open nets              0             0
=====================  ============  ============

The short's worst hold in the flow is a scan shift hop timed with the
flow's 23 ps of hold uncertainty, against sign-off's 8 ps; its ECO rounds
that aimed at 6 ps were taken back because their cells did not route or won
too little.

Slack check of the short revision
---------------------------------

``signoff run signoff/lce.toml -D variant=short --only slack -j 8`` on the
short layout of commit 7af4bac took 4,560 s and passed all 36 items:

.. code-block:: text

   setup/func/SS | 0.005059 ns (at least 0), ing_tdata[243] to u_ingest.m_low_term[125]$_DFF_P_/D
   output_setup/func/SS | 0.095302 ns (at least 0), u_flush.aw_line[12]$_DFFE_PP_/QN to log_awaddr[18]
   hold/func/FF | 0.002469 ns (at least 0), gen_part[3].u_partition.gen_stage[2].data[476]$_DFF_P_/QN to gen_part[3].u_partition.gen_stage[3].data[508]$_DFF_P_/SI
   output_hold/func/FF | 0.055617 ns (at least 0), u_flush.log_wdata[99]$_DFF_P_/QN to log_wdata[99]

Setup is +5.1 ps at SS, 0.7 ps below the flow's +5.8 ps, on the path that
the ECO's setup margin was set for; with the margin at 0 the flow had read
+0.4 ps. Hold is +2.5 ps at FF in both modes, on a scan shift hop that the
flow read at +1.3 ps with its larger hold uncertainty. The other checks of a
whole sign-off were not run on this layout, nor any on the base's.

The same check on the base layout of commit 7af4bac took 3,627 s and failed
two items of 36:

.. code-block:: text

   setup/func/SS | 0.015213 ns (at least 0), ing_tdata[140] to u_ingest.m_low_term[88]$_DFF_P_/D
   fail hold/func/FF: -0.000909 ns (at least 0), u_apply.gen_part[3].read_home[0]$_DFF_P_/QN to u_apply.gen_part[3].disp_home[0]$_DFF_P_/D; 1 of 110688 endpoints miss, by 0.000909 ns in all
   fail hold/shift/FF: -0.000909 ns (at least 0), u_apply.gen_part[3].read_home[0]$_DFF_P_/QN to u_apply.gen_part[3].disp_home[0]$_DFF_P_/D; 1 of 110798 endpoints miss, by 0.000909 ns in all

The capture register sits behind its own clock gate and its clock arrives
66 ps after the launch register's (0.236 against 0.169 ns at FF), and the
data path is two cells. The flow's ECO read every hold path at +6.0 ps or
more and so left this one unpadded. The two items stand in
``signoff/pending`` with the figure; an ECO on the routed base that pads
this endpoint is the next step, before the base's whole sign-off.
