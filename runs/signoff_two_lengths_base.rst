Sign-off of the base revision with two-length records
=====================================================

The base layout of commit fcc32bf was built from an empty build folder with
``make gds VARIANT=base THREADS=8`` (03:48 to 04:04), from the netlist of the
ring schedule of run record "Records of two lengths". Its flow figures after
the ECO stage are +13.7 ps of setup at SS and +9.1 ps of hold, with no
global-route overflow and no router violation.

First run
---------

``make signoff VARIANT=base THREADS=8 SIGNOFF_JOBS=6`` started the sign-off
command (``--record``, ``-j 6``) at 04:04. Other jobs ran beside it: the
short layout, a second run of the command's timing checks on the short
layout, and the clock report of the base with its three corners side by
side (about 5 GB each). The command passed 13 checks and left size open on
its row, and then, at about 05:28, after the DRC check, the kernel's
out-of-memory killer stopped its main process at 23.6 GB:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  size         1 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  bench        17 of 17 items passed, 245 s
   PASS  placement    4 of 4 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 1450 s
   PASS  crossings    3 of 3 items passed, 1557 s
   PASS  mutants      2 of 2 items passed, 2500 s
   PASS  rtl          7 of 7 items passed, 2911 s
   PASS  lvs          7 of 7 items passed, 4340 s
   PASS  drc          3 of 3 items passed, 4948 s
   Killed

The run gave no verdict, so it counts as failed. The RTL check left 315 of
166,200 compare points to 20,000 random cycles. The make target went on to
the project's checks, which were stopped once the command was started again.
The command was then started again with only CI's run beside it, and the
short layout's timing checks were stopped at 06:27 to leave it room.

Second run
----------

``signoff run signoff/lce.toml -D variant=base -j 6 --out
build/signoff/lce-base --record``, the command line of ``make signoff``,
started at 05:44 on the same layout.

It left no recorded verdict. The session that ran it ended before its
verdict was read, and the build folder that held its log was not kept, so
the run counts as failed. The base layout of commit fcc32bf has no whole
sign-off on record.

Third run
---------

``make signoff VARIANT=base THREADS=8 SIGNOFF_JOBS=6`` ran on a clean
checkout of commit 19fa66b with an empty build folder. The machine has 47 GB
of memory; a swap file of 48 GB was added before the run, since the first
run's main process had reached 23.6 GB when it was killed. This run's main
process held about 24 GB from its first half hour to its end; swap use
stayed under 1 MB. Beside it ran only a ``make signoff VARIANT=short`` that
was stopped after a minute, the short layout's build (04:18 to 04:32) and
the short layout's slack and drop checks alone (run record "Sign-off of the
short revision with two-length records"), which ended at 06:16.

The layout was built from the netlist of commit fcc32bf (04:03 to 04:14),
and its flow figures after the ECO stage equal those of the first run: +13.7
ps of setup at SS and +9.1 ps of hold. The sign-off command (``--record``,
``-j 6``) started at 04:14, ran the constraint audit of ``shift`` from
about 06:14 and of ``func`` from about 07:44, and ended after 18,248 s of
checks, at about 09:18, with:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 79 s
           fail cells: 1.3416e+05 cells (at most 1.26e+05), buffers and ties
           aside; 84000 planned [open: 134,155 logic cells ...]
   PASS  slack        36 of 36 items passed, 5863 s
   PASS  ir           2 of 2 items passed, 17703 s
   PASS  routing      6 of 6 items passed, 18248 s
   SIGNOFF OPEN lce-base (not signed off): 27 passed; open: size; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ======  ===============================================================
Check           Result  Figures and notes, from the run's log and report
==============  ======  ===============================================================
lock            pass    limits equal the specification's
size            open    134,155 logic cells against 126,000, on row ``lce:size:cells``
structure       pass    7 of 7 items; 11 constant outputs and 2 unread inputs, each
                        listed
design          pass    14 of 14 items
bench           pass    17 of 17 items
coverage        pass    3 of 3 items
equiv           pass    ``scan_en`` at 0, scan outputs not compared
gatesim         pass    24 of 24 items
mutants         pass    29 of 30 and 20 of 20 caught; survivor 18 (run record
                        "Mutation survivors")
rtl             pass    315 of 166,200 compare points (registers' next states)
                        rest on 20,000 random cycles, not on a proof
crossings       pass    3 of 3 items
drc             pass    226 of 1,128 windows; 133,954 markers in 14 rules that
                        stock blocks break are not judged
lvs             pass    metal and vias traced to the cells' pins, 0 of 182,394
                        nets open; the kit has no LVS deck
power           pass    301.0 mW at TT on the workload, 100% of 732,505 pins
                        annotated
grid            pass    7 of 7 items
placement       pass    4 of 4 items; the farthest cell 12.42 um from a tap
electrical      pass    13 of 13 items
parasitics      pass    3 of 3 items
slack           pass    36 of 36 items
corners         pass    11 of 11 items
ir              pass    2.62% on VDD, 2.75% on VSS (at most 3%)
exceptions      pass    3 of 3 items
constrained     pass    19 of 19 items
clocks          pass    22 of 22 items
sdc             pass    24 of 24 items
macros          pass    15 of 15 items
routing         pass    0 opens of 182,392 signal nets, 0 shorts, 0 rule
                        violations, no net above M7
goals           pass    941.3 beats per 1,000 cycles, die 107,831 um2, lookup
                        latency 3 cycles
==============  ======  ===============================================================

Its 15 figures are the ``lce-base`` rows of ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_ingest_beats_per_kcycle=941.3 bench_lookup_latency_cycles=3
   synth_cells=1.3464e+05 die_area_um2=1.0783e+05 core_area_um2=1.0485e+05
   cell_area_um2=32616 wire_length_um=2.4075e+06 power_mw=301.01
   period_ns=0.851 setup_slack_ns=0.010725 hold_slack_ns=0.003714
   timed_endpoints=2.2526e+05 exceptions=8 excepted_endpoints=232
   max_delays_ns=0.851

Timing:

- Setup at SS, +10.7 ps, is on the input ``log_awready`` to
  ``u_flush.log_awid[0]``; output setup +97.5 ps (``home_awaddr[42]``).
- Hold at FF, +3.7 ps, is a scan hop between two staging registers
  (``gen_part[2].u_partition.gen_stage[2].data[15]`` to ``gen_stage[3]``), in
  both modes. The ECO stage's own extraction read +9.1 ps, 5.4 ps more.
  Output hold at FF +51.3 ps (``log_wdata[64]``).

Static drop: the command solved VSS at least twice with the same feed
points, as in the short revision's whole sign-off of the layout of commit
d7e010d. The solution of 07:40 to 07:45 read 4.61%; in it the M7 segments
at the feed points of the VSS rows at y = 55 and 135 um carried about 5 mA
in all, row by row, against 14 to 153 mA at each of the other nine rows. The
solution of 09:06 to 09:11 read 2.75%, and the check judged that one. Read
from the command's solution files; why it solved VSS again was not looked
into.

Project checks: ``make signoff`` then ran the project's checks on the run's
own build, from about 09:18 to 09:40. All passed, and each bad case failed
as it must: the feed points (516 VDD and 473 VSS, matching the grid), the
floorplan check (53.9% of 104,845 um2, 110 chains of at most 500 flops), the
routing check (0 unrouted and 0 open of 182,346 signal nets, no router
violation), the rate bench (47 of 47 rates) and its sweep of pairs (112 of
112), the SLVT share (8.4%), the four-state bench runs (12 of 12), the scan
shift of every chain, the hold cells (19,190, 10.7% of 178,703 cells) and
the clock report (core_clk 311.2 ps mean at SS, 50.5 ps spread at the
registers). The target exited 1 with ``signoff: base failed: sign-off``,
since it passes only on SIGNOFF PASS.
