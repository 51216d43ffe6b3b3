Sign-off of the short revision with two-length records
======================================================

The short layout of commit fcc32bf was built from an empty build folder on
a clean checkout of commit 19fa66b with ``make gds VARIANT=short THREADS=8``
(04:18 to 04:32). Its flow figures after the ECO stage equal those of the
layout that commit fcc32bf built at 6 threads: +10.8 ps of setup at SS and
+9.1 ps of hold.

Whole sign-off
--------------

``make signoff VARIANT=short THREADS=8 SIGNOFF_JOBS=6`` ran on a clean
checkout of commit e64990f, whose RTL, constraints and flow are those of
commit 19fa66b, with an empty build folder and nothing else heavy on the
machine but the project checks below (11:12 to 11:44); a swap file of 48 GB was added before it. It built the base layout
first, since the pin comparison reads the base's routed pins (06:36 to
06:53), then the short layout (06:54 to 07:13). Their flow figures after the
ECO stage equal the earlier builds': base +13.7 ps of setup at SS and +9.1
ps of hold, short +10.8 ps and +9.1 ps.

The sign-off command then found no locked limits beside that checkout and
gave the lock check N/A, where it must compare them. The run was stopped
after three minutes of checks and gave no verdict. The checkout was moved,
with its build folder, to where the locked limits lie beside it, and ``make
signoff VARIANT=short THREADS=8 SIGNOFF_JOBS=6`` was started again at
07:17. Every layout stage found the hash of its inputs unchanged and kept
its output, so the command judged the layouts built above. Its lock check
passed.

The command passed these checks and left size open on its row. It then
ran the constraint audit of ``func`` from 09:50 to 12:25 (2 h 35 min; in
the base's whole sign-off of the same netlist, about 1 h 30 min) and
started that of ``shift`` at 12:25. The static drop had not been solved:
its VDD script was written at 09:48 and had not run. The run was stopped at
13:05, after about 20,800 s of checks, because the shift audit, the drop
and the routing check's last part could not end before the session's time
ran out. It gave no verdict, so it counts as failed; a run stopped for time
is not an attempt at a target. The main process held about 20 GB and swap
stayed unused.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  size         1 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  design       14 of 14 items passed, 204 s
   PASS  bench        17 of 17 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  grid         7 of 7 items passed, 999 s
   PASS  gatesim      24 of 24 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1412 s
   PASS  rtl          7 of 7 items passed, 1982 s
   PASS  crossings    3 of 3 items passed, 4618 s
   PASS  placement    4 of 4 items passed, 5763 s
   PASS  electrical   13 of 13 items passed, 8105 s
   PASS  parasitics   3 of 3 items passed, 8111 s
   PASS  corners      11 of 11 items passed, 8130 s
   PASS  slack        36 of 36 items passed, 8130 s
   PASS  power        5 of 5 items passed, 9036 s
   PASS  drc          3 of 3 items passed, 9641 s

The size row reads 134,155 logic cells against 126,000. The DRC deck ran
on 217 of the die's 1,081 windows; 133,853 markers in 12 rules that stock
blocks break are not judged. The audit of ``shift`` had reached 988 of
3,250 ports in its first pass when the run was stopped. The RTL check left
315 of 166,200 compare points to 20,000 random cycles; mutant 18 survived,
as in the base's run. The slack check's timing equals that of the slack
and drop checks alone below: setup +25.5 ps at SS (``u_flush.lb_slot[0]``
to ``u_barrier.cpl_queue[18][3]``), hold +4.3 ps at FF in both modes (a
staging register to an SRAM write-data pin of lane 5), output setup +99.4
ps (``home_awaddr[11]``).

Time on this machine
--------------------

The machine ran slower in this session than in the last: the base layout
took 17 min and the short 19 min to build at 8 threads, against 11 and 14
min for the same layouts on a clean checkout in the last session, and the
``func`` audit took 2 h 35 min, against about 1 h 30 min. The slack check
ended at 8,130 s, against 5,863 s in the base's whole run. At this pace the
``shift`` audit alone would have ended at about 15:00, and the whole run
would have needed about 8 h of checks after 37 min of layout, more than a
session holds; at the last session's pace the base's took 5 h 4 min. Why
the machine was slower was not looked into; beside the audit, which runs on
one core, only the project checks below ran, for half an hour.

Project checks
--------------

The project checks that ``make signoff VARIANT=short`` runs after the
command, each followed by its bad case, ran at 4 threads on a second
checkout of commit e64990f whose build folder held a copy of this run's two
layouts, from 11:12 to 11:44, while the command ran. All passed, and each
bad case failed as it must: the feed points (451 VDD and 451 VSS, matching
the grid), the floorplan check (110 chains of at most 500 flops), the
routing check (0 unrouted and 0 open of 187,668 signal nets, no router
violation), the rate bench (47 of 47 rates) and its sweep of pairs (4 of 4
shards, 112 rates), the SLVT share (7.4%), the four-state bench runs (12 of
12), the scan shift of every chain, the hold cells (23,400, 12.7% of
184,025 cells), the clock report (core_clk 306.9 ps mean at SS, 59.5 ps
spread at the registers) and the pin comparison (3,272 pins agree).

Slack and drop alone
--------------------

While the base's whole sign-off ran, ``signoff run signoff/lce.toml -D
variant=short -j 2 --only slack,ir --out build/signoff/short-preview`` ran
on this layout (04:33 to 06:16). It is no sign-off: the command gave
SIGNOFF PARTIAL, with 2 checks passed and the other 30 not run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4762 s
   PASS  ir           2 of 2 items passed, 5879 s
   figures: period_ns=0.851 setup_slack_ns=0.025524 hold_slack_ns=0.004348

===================  ===============  ==================================================
Item                 Margin           Path or place, from the run's report
===================  ===============  ==================================================
Setup, func, SS      +25.5 ps         ``u_flush.lb_slot[0]`` to
                                      ``u_barrier.cpl_queue[18][3]``
Output setup, SS     +99.4 ps         ``home_awaddr[11]``
Hold, FF, both       +4.3 ps          ``gen_part[3].u_partition.gen_stage[3].data[326]``
modes                                 to an SRAM write-data pin of lane 5
Output hold, FF      +52.3 ps         ``log_wdata[187]``
Static drop, VDD     2.02%            ``u_barrier.u_slot_table`` (at most 3%)
Static drop, VSS     2.44%            ``u_scoreboard.gen_bank[0].gen_way[2]``
===================  ===============  ==================================================

The ECO stage's own extraction read this layout's worst hold at +9.1 ps;
sign-off's reads +4.3 ps, 4.8 ps lower, within the largest gap of 7.7 ps
that run record "Hold correlation of the ECO" found between the two. The
command solved each supply once in this run, with the 451 feed points of
each net.

What stays open: the whole sign-off of this layout, ``make signoff
VARIANT=short THREADS=8 SIGNOFF_JOBS=6`` on a clean checkout, run alone from
the start of a session, where the machine runs it at the pace of the last
session's (about 5 h of checks). The last layout of this revision that
finished a whole sign-off is that of commit d7e010d (run record "Sign-off
of the short revision after the throughput repairs").
