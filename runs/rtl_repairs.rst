RTL repairs after release 1.0
=============================

Five faults of the released RTL were shown from the ports, and each now has a
test in the project's benches that fails on the released RTL and passes on
the repaired one. The repairs go into one new layout of each revision, under
the same limits, die and pins.

==================================================  ==========================================  ==============================
Fault                                               Test                                        Released RTL
==================================================  ==========================================  ==============================
A ring that fills behind a long record's log burst  bench run ``full_ring``                     0 of 34 transactions complete
deadlocks the engine
The home master waits for AWREADY before WVALID     end of bench run ``axi``                    ``home_wvalid`` still low 32
                                                                                                cycles after ``home_awvalid``
One partition loses an apply turn per record        ``make bench-rates``                        266.7 of 333.3 at one partition
Ingest takes one-beat records every other cycle     bench run ``ingest_rate``                   500.2 of 888.9
Ports take a transfer at the first edge of a core   bench runs ``resets``, ``reset_offsets``,   lookup accepted at f + 3,
reset                                               ``errors``                                  register write taken in reset
==================================================  ==========================================  ==============================

Causes and repairs
------------------

The partition offered a record of five to eight beats to the log master once
four beats were in its flush buffer, while its last beats could still wait
for ring space that only the applier frees, and the applier waited for
marker responses queued behind that burst. A record is now offered only when
every beat of it is in the ring or the flush buffer (specification, Buffers).

The applier let a write job leave its W queue only after the record's AW was
accepted. W now leads its AW, and the slave may hold WREADY low. The log
master had no such dependency.

After each record the partition cleared its apply head for a cycle and the
applier waited for the record's last beat before its next read, so every
record cost one turn of the three-cycle rotation. Reads of back-to-back
records now use every apply turn, and flush offers a record as its last beat
is read. Below four partitions two limits then showed: 16 records a partition
waiting for home responses, too few for 200-cycle responses, and an apply
buffer that held eight-beat records back for three turns. The pending depth
is 32 below four partitions, and a three-beat hold per partition empties the
apply buffer ahead of the home write. At four partitions the netlist of
these two is unchanged.

Ingest asked its insert credit for up to five entries of the four-entry
in-flight buffer, the scoreboard read only the head of its release queue, so
a release of one bank waited behind one of the other, and ``ins_free`` did
not count inserts sure to land at the next edge. Each is mended in ingest or
the scoreboard, and ``ingest_rate`` gives 887.3 at ingest and 887.5 at the
home port.

The ready outputs were registers cleared at the edge where the logic behind
them takes its reset, and the register slave decided a handshake one
cfg_clk cycle before completing it. The core reset now passes three more
core_clk stages after its synchronizer, so the core logic takes it at edges
f + 6 to r + 5, and a register of each core port closes the port from f + 4
to r + 5 for its ready and, into the unit, its valid. The register slave
sees the reset two stages ahead of the core logic, so it completes no
handshake at cfg_clk edges f + 5 to r + 5 and every write it accepts lands
before the reset (specification, reset table).

The ingest rates made the scoreboard's release backlog visible in the
``lookups`` run: a key was answered blocked after the 64 cycles that the
specification promised. The 64 cycles now hold only while at most eight
releases of either bank are caused from 351 cycles before the key's release
to 63 cycles after it, and the longest wait, 64 releases of one bank with a
lookup of that bank in every cycle, is bounded at 352 cycles (specification,
Scoreboard). A second measurement on the final RTL found the earlier
condition, eight releases of the key's own bank up to its release, too weak:
eight releases of bank 0 behind 56 of bank 1 cleared 193 cycles after their
cause. The bench's lookup model still uses that earlier condition, so it
requires clear answers in cases where the specification allows either.
Every bench run passes with it.

Rates
-----

``make bench-rates`` at commit b96f6b4, beats per 1,000 cycles installed. The
released figures come from the same bench built on the RTL of commit 67a5f64,
and the ``ingest_rate`` figures from that bench run:

=====================================================  ========  ========  =======
Case                                                   Released  Repaired  Bound
=====================================================  ========  ========  =======
One partition, four 4-beat records, responses at once  266.7     333.0     333.3
One partition, same, responses after 200 cycles        266.7     333.3     333.3
One partition, 8-beat records                          242.4     333.3     333.3
Two partitions, four 4-beat records, after 200         534.0     666.2     666.7
Three partitions, four 4-beat records, after 200       800.0     940.1     941.2
Four partitions, eight 1-beat records                  500.2     887.3     888.9
(bench run ``ingest_rate``)
Workload run                                           941.2     941.1     941.2
=====================================================  ========  ========  =======

Thirteen cases miss and stand in ``signoff/pending``, each with its figure.
Transactions of eight-beat records reach about 560 from two partitions on,
against 666.7 to 969.7, because the log master sends one record at a time
and past the four beats of its flush buffer a long record's W beats follow
the flush reads. Ingest opens one transaction in four cycles, which holds
transactions of one one-beat or two-beat record to 250 or 500. Both limits
were in the released RTL as well, and neither is mended here.

Synthesis and layout
--------------------

=====================================  ===============  ===============
Figure                                 Released         Repaired
=====================================  ===============  ===============
Cells after synthesis                  129,734          131,228
Flip-flops                             53,037           53,218
Logic cells, buffers and ties aside    129,693          130,750
Synthesis estimate at 851 ps           met              met, 0 ps
=====================================  ===============  ===============

The size check now holds the netlist to 1.5 times the planned 84,000 cells,
126,000, and misses it by 4,750 cells (row ``lce:size:cells``).

Both revisions were laid out again from commit b96f6b4, the base at 8 threads
and the short revision at 4, as the sign-off runs build them. The flow's
figures after the ECO stage:

=====================  ============  ============
Figure                 ``base``      ``short``
=====================  ============  ============
Setup, flow, SS        +10.7 ps      +10.3 ps
Hold, flow             +6.1 ps       +5.9 ps
Router violations      0             0
Open nets              0             0
=====================  ============  ============

On commit b96f6b4 the sign-off command's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks passed (coverage 99.85% of lines and
99.84% of branches, 28 of 30 and 20 of 20 mutants caught), the four-state
bench passed all 12 runs, and every project check passed on both layouts:
the floorplan and scan targets (53.2% and 57.9% placed utilization), the
SLVT share, the routed slack, the routing check, the feed points, the hold
cells, the clock report, the scan shift of the short revision and the pin
comparison, 3,268 pins agreeing.

The project's equivalence check of the synthesized netlist gave no answer on
this RTL: its reference holds x where the applier's three-entry read queue
and its round-robin request can be read past their end, which no state
reached from reset does. With an x of the reference taken as any value the
synthesized and routed netlists were proved equal to the RTL, and the bad
case failed. The scan shift simulation's bad case and the equivalence bad
case had matched the old netlist's chain lengths and gate numbers, and now
find their edits by pattern.

Sign-off of the base revision
-----------------------------

``make signoff VARIANT=base THREADS=8`` ran on a clean checkout of the tree of
commit b96f6b4 with an empty build folder, from 21:09 on 2026-12-26. The
layout was rebuilt in 9 minutes with the same flow figures as above, and the
sign-off command (``--record``, ``-j 6``) started at 21:18; the routed DEF has
the same content as that of the layout above. By 01:03 on 2026-12-27, when the
run was stopped unfinished, 20 checks had ended: 19 passed and the size check
was open on its pending row. The constraint audit of mode ``shift`` had run
since 22:57 and that of ``func`` had not started, so ``sdc``, ``constrained``,
``exceptions``, ``clocks``, ``macros``, ``routing``, ``ir`` and ``goals`` gave
no verdict, and neither did the project checks that ``make signoff`` runs
after the command.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   OPEN  size         1 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  grid         7 of 7 items passed

The slack check's worst paths, from its reports: setup +17.9 ps at SS in
``func``, and hold +2.0 ps at FF in both modes.

Not run or not met
------------------

No whole sign-off of the repaired layouts has ended at this commit, so
neither revision is signed off, and with the size row open the best verdict
is SIGNOFF OPEN. The base's next whole run, on commit 30f6e59, is in the run
record "Sign-off of the repaired base revision". The reset rule's claim that a write accepted at f + 3 or
f + 4 lands before the core logic's reset is argued from the RTL and not
seen at the ports. The register slave's gate under ``cfg_rst_n`` alone was
not caught by the bench of commit b96f6b4, whose register master drops its
valids at the first edge after that pin falls.

Bench case for ``cfg_rst_n`` alone
----------------------------------

From commit 3f25abf the ``resets`` run keeps a write of MARKER_BASE_HI and
reads of ID and MARKER_BASE_HI offered through 16 pulses of ``cfg_rst_n``
alone, falling at each point of the slave's round, and fails any handshake
at cfg_clk edges F + 3 to R + 2, where the slave's logic is in reset, and
any read that does not return the last write taken. With the gate under
that reset removed from the three readies in a scratch copy of the RTL,
every one of the 12 runs of the older bench passed, and the new ``resets``
run failed with 11 errors in the two-state simulator and 12 in the
four-state one:

.. code-block:: text

   ERROR 3575.418 ns edge 4196: register port took a read address at cfg_clk edge F + 3 of a cfg reset alone, while the cfg logic was in reset
   ERROR 3854.874 ns edge 4524: register 01c reads 0000ba6f with response 0, expected 00006b77

On the RTL of this record all 12 runs pass in both simulators, and the
``resets`` run grows from 4,174 to 5,251 cycles. With this bench, on commit
73e779a, ``signoff run --only lock,design,bench,mutants,coverage -j 8``
passed all five: coverage 99.86% of lines (1,432 of 1,434) and 99.85% of
branches (663 of 664), and 28 of 30 and 20 of 20 mutants caught, with
survivors 19 and 25 as before. The write accepted at
f + 3 or f + 4 of a core reset stays argued: the slave accepts no further
access until the reset has ended, so the next access comes after the reset
has cleared every register it could reach, and no port can show it.
