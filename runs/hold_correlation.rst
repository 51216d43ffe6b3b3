Hold correlation of the ECO
===========================

The ECO stage (``flow/eco.tcl``) pads hold to a margin on its own extraction
of the routed layout. The sign-off command's slack check of the base layout
of commit 7af4bac read hold at FF 0.9 ps short on one end, where the ECO had
read +6.8 ps (README, "Open"). This record compares the two readings of that
layout end by end, and sets the ECO's margin from the comparison.

Run ``corr-7af4bac``
--------------------

``make hold-correlation VARIANT=base THREADS=4`` with ``HOLD_SIGNOFF_TABLE``
set to the timing table of functional mode at FF of the sign-off command's
slack check of the same layout (``signoff run --only slack``, the run behind
the README's figures for commit 7af4bac). ``flow/hold_ends.tcl`` opens the
ECO's saved database with the ECO's three corners, constraints and
extraction, and writes the worst hold slack of every end at FF;
``scripts/hold_correlation`` subtracts sign-off's slack of each end from it:

.. code-block:: text

   ends: 112695 in the ECO's reading, 110688 in sign-off's, 110688 in both
   sign-off's worst hold: -0.91 ps at u_apply.gen_part[3].disp_home[0]$_DFF_P_/D
   ends below 12 ps in the ECO's reading: 8992
   gap (ECO less sign-off, ps) by whole ps: -25:1 -23:9 -22:24 -21:61 -20:86
     -19:9 -18:1 -17:4 -16:17 -15:499 -14:80 -13:27 -12:35 -11:7 -10:2 -8:1
     -7:11 -6:32 -5:40 -4:50 -3:29 -2:130 -1:1327 0:4335 1:1837 2:298 3:33
     4:5 5:1 7:1
   largest 12 gaps:
       ...
       4.10  ECO    6.52  sign-off    2.42  u_ingest.a_data[414]$_DFF_P_/SI
       4.16  ECO    7.95  sign-off    3.79  u_apply.gen_part[3].disp_home[9]$_DFF_P_/SI
       4.21  ECO   11.61  sign-off    7.40  gen_part[2].u_partition.gen_lane[5].u_ram.u_macro/addr_in[6]
       4.44  ECO    7.76  sign-off    3.32  gen_part[0].u_partition.gen_stage[2].data[12]$_DFF_P_/SI
       5.60  ECO    9.52  sign-off    3.92  gen_part[0].u_partition.gen_stage[2].data[32]$_DFF_P_/SI
       7.70  ECO    6.79  sign-off   -0.91  u_apply.gen_part[3].disp_home[0]$_DFF_P_/D

Of the 8,992 ends that the ECO reads below 12 ps, sign-off reads all but two
at most 4.44 ps lower; one scan hop reads 5.60 ps lower and the failing end
7.70 ps lower. The gaps of -10 to -25 ps are registers behind the inputs, to
which the flow adds its 15 ps port hold margin and sign-off does not.

At the failing end sign-off sees a slower capture clock and a faster data
path: the last leaf wire of the gated clock (from ``clkbuf_leaf_3__056186_``,
nine loads behind ``u_apply.gen_part[3].u_disp_gate``) carries 9.7 ps of
wire delay and 34.4 ps of slew at the register in sign-off's reading, against
8.5 ps and 31.4 ps in the ECO's, and the data net from ``remap40636`` loads
14.1 fF against 15.7 fF. In a one-off session outside the tree, the ECO's
timer with sign-off's FF parasitics read in place of its own extraction gave
-0.89 ps on this end, sign-off's figure; the difference therefore lies in
the extraction, not in the constraints or the timer.

Margin
------

The ECO's hold margin rose from 6 to 9 ps (commit d7e010d): on this
comparison every end that the ECO pads to 9 ps or more reads at least
+1.3 ps in sign-off. The port margin of 15 ps stays. The comparison covers
one layout, functional mode and FF; shift mode at FF reads the same failing
end, and the margin's reach on a new layout is judged only by the sign-off
command's slack check of that layout.

Layouts of commit d7e010d
-------------------------

A clean checkout of commit d7e010d with an empty build folder ran ``make
gds VARIANT=base THREADS=8`` and ``make gds VARIANT=short THREADS=8`` side by
side. The routed databases of both revisions equal those of commit 7af4bac
byte for byte (the short's earlier stages had run at 6 threads, which gave
the same result); only the ECO differs:

=========  ===============  ==================  ======================  ======
Revision   Before the ECO   After the ECO       Changes                 Router
           (setup SS /      (setup SS /
           hold FF)         hold FF)
=========  ===============  ==================  ======================  ======
base       +10.7 / +3.0 ps  +10.4 / +9.0 ps     7,110 added (HB1xp67),  0
                                                29 resized
short      -7.6 / +1.3 ps   +5.8 / +1.5 ps      7,300 added, 275        0
                                                resized
=========  ===============  ==================  ======================  ======

The figures are the ECO's own extraction (``eco.log``). The short's worst
hold end at FF, +1.5 ps, is a scan hop into ``u_apply.home_wdata[397]``
that carries the 15 ps port margin, which two rounds did not raise; without
that margin it reads about +16 ps. The design area is 58,093 um2 on the base
and 58,427 um2 on the short revision, 55.6% and 60.9% of their cores by the
flow's count. ``make hold-cells`` counts 21,162 hold cells on the short
revision (11.7% of 180,402 cells), 15,862 of them on scan shift paths,
against 16,688 at commit 7af4bac.

Run ``corr-short-d7e010d``
--------------------------

The sign-off command's slack check alone on the short layout of commit
d7e010d (``signoff run --only slack -j 1``, with the two hold rows still in
the pending list, so that it failed those two items and passed all 36
timing items) read setup +5.1 ps at SS (``ing_tdata[243]`` to a CRC term)
and hold +4.2 ps at FF. ``make hold-correlation VARIANT=short`` on that run:

.. code-block:: text

   ends: 112695 in the ECO's reading, 110688 in sign-off's, 110688 in both
   sign-off's worst hold: 4.23 ps at gen_part[0].u_partition.ap_fill_data[358]$_DFF_P_/SI
   ends below 12 ps in the ECO's reading: 4731
   gap (ECO less sign-off, ps) by whole ps: -24:1 -23:7 -22:14 -21:66 -20:21
     -18:2 -17:48 -16:71 -15:285 -14:62 -13:3 -7:2 -6:4 -5:3 -4:14 -3:41
     -2:114 -1:763 0:2062 1:953 2:154 3:27 4:6 5:7 6:1
   largest 12 gaps:
       ...
       5.83  ECO   11.94  sign-off    6.11  gen_part[0].u_partition.ap_fill_data[356]$_DFF_P_/SI
       6.02  ECO   10.25  sign-off    4.23  gen_part[0].u_partition.ap_fill_data[358]$_DFF_P_/SI

On the second layout the largest gap is 6.0 ps, again on scan hops, within
the 7.7 ps that set the margin.

Whole sign-off stopped
----------------------

``make signoff VARIANT=base THREADS=8 SIGNOFF_JOBS=6`` on the same checkout
ran from 16:37 and was stopped after 4,734 s, at the grid check. The slack
check failed 2 of 38 items, and only because hold now passes: the two rows
``lce:slack:hold/func/FF`` and ``lce:slack:hold/shift/FF`` excused nothing,
and the command fails a pending row that excuses nothing. Its timing
reports read setup +16.3 ps at SS and hold +3.9 ps at FF (the scan hop into
``gen_part[0].u_partition.gen_stage[2].data[32]``, which the ECO had padded
to 9 ps) in functional mode. Every other check that had ended passed: lock,
structure, design, bench, coverage, placement, equiv, gatesim, mutants
(survivors 18 and 25), rtl (311 of 166,137 compare points on random cycles),
power, electrical, parasitics, corners and grid, with size open on its
pending row. The two rows were removed and the whole sign-off started again
(run record "Sign-off of the base revision after the throughput repairs").
