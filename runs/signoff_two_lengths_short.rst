Sign-off of the short revision with two-length records
======================================================

The short layout of commit fcc32bf was built from an empty build folder on
a clean checkout of commit 19fa66b with ``make gds VARIANT=short THREADS=8``
(04:18 to 04:32). Its flow figures after the ECO stage equal those of the
layout that commit fcc32bf built at 6 threads: +10.8 ps of setup at SS and
+9.1 ps of hold.

This layout has had no whole sign-off. A whole sign-off takes about five
hours and one runs at a time, and the base revision's whole sign-off of
the same netlist ran in this session (run record "Sign-off of the base
revision with two-length records"). A ``make signoff VARIANT=short`` started
at 04:03 beside the base's was stopped after a minute, in its base layout's
placement, to keep to one whole sign-off at a time.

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
VARIANT=short THREADS=8 SIGNOFF_JOBS=6`` on a clean checkout, run alone.
