Release 1.0
===========

Release 1.0 is ``make signoff RELEASE=1`` of each revision, each on a clean
checkout with an empty build folder, one at a time. ``RELEASE=1`` runs the
sign-off command with ``--release`` in place of ``--record``: the release
bars apply, nothing may be open, and the record check compares the run's
figures with those that the signed-off runs wrote to ``runs/signoff.csv``.

==========  ========  ==================  ================================
Revision    Commit    Verdict             Run
==========  ========  ==================  ================================
``base``    67861c9   SIGNOFF PASS        ``release-base``, below
``short``   17e4966   SIGNOFF PASS        ``release-short``, below
==========  ========  ==================  ================================

Commit 17e4966 differs from 67861c9 only in this run record, the README and
``runs/runs.csv``: every design, constraint, flow, script and sign-off file
is the same in both. Both release runs gave SIGNOFF PASS with the record
check passed, and release 1.0 is made.

Base revision
-------------

``make signoff RELEASE=1 VARIANT=base THREADS=8`` ran on a clean checkout of
commit 67861c9 with the build folder empty, from 22:30 on 2026-12-25.
Synthesis and the layout to GDS with its ECO took 6 minutes (22:30 to
22:36). The routed DEF has the same content (MD5 8c318d19...) as that of the
signed-off run on commit be66caf (run record "Third sign-off of the base
revision"). The sign-off command, with ``--release`` and ``-j 6``, ran from
22:36 for 13,229 s of checks, to about 02:17, and gave:

.. code-block:: text

   SIGNOFF PASS lce-base: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

``report.json`` of the run states ``release: true`` and no check left
unrun. Its checks were compared, item by item, with the ``report.json`` of
the signed-off run on be66caf: every item has the same name, status and
text, apart from the build folder's path in the texts of coverage, drc and
mutants, and the bench's simulation time (5.2 s here, 8.4 s there), which is
not a recorded figure. The one other difference is the record check, which
a run with ``--record`` does not judge:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s

Its items, from the run's report: no figure is missing from
``runs/signoff.csv``, every recorded figure was measured, and each of the 15
figures lies within its bar (2% of the recorded value; slack within 2% of
the period, 17 ps). Every figure equals the recorded one; the core area
measured 104,845.36 um2, recorded rounded to 104,845, hence its two
printed values:

======================  ===========  ===========  ========
Figure                  This run     Recorded     Bar
======================  ===========  ===========  ========
setup_slack_ns          0.023632     0.023632     0.017
hold_slack_ns           0.001173     0.001173     0.017
power_mw                299.48       299.48       5.99
wire_length_um          2.3741e+06   2.3741e+06   4.75e+04
die_area_um2            1.0783e+05   1.0783e+05   2.16e+03
core_area_um2           1.0485e+05   1.0484e+05   2.1e+03
cell_area_um2           31778        31778        636
synth_cells             1.2969e+05   1.2969e+05   2.59e+03
timed_endpoints         2.2206e+05   2.2206e+05   4.44e+03
exceptions              8            8            0.02
excepted_endpoints      228          228          0.02
period_ns               0.851        0.851        0.017
max_delays_ns           0.851        0.851        0.017
bench ingest beats      941.2        941.2        18.8
bench lookup latency    3            3            0.06
======================  ===========  ===========  ========

Worst slack of each clock in ``func``, in ps, read from the worst path of
each path group in the run's reports, equal to the signed-off run's:

======  ==============  ==============  ==============
Corner  core_clk        cfg_clk         dma_clk
        setup / hold    setup / hold    setup / hold
======  ==============  ==============  ==============
SS      +23.6 / +14.5   +323.4 / +44.2  +146.0 / +59.1
TT      +156.5 / +11.3  +455.2 / +30.9  +293.3 / +36.0
FF      +203.7 / +1.2   +525.2 / +20.1  +342.1 / +20.5
======  ==============  ==============  ==============

The constraint audit (exceptions, constrained, clocks, sdc) ended at
11,896 s of the run; ir at 12,660 s and routing at 13,229 s.

After the sign-off command, ``make signoff`` ran the project's checks, each
followed by its bad case from ``tests/cases/``, until 02:41. All passed, and
each bad case failed as it must:

.. code-block:: text

   check-feed-points: signoff/feeds_base.toml matches the grid
   Floorplan check: all passed
   check-floorplan-case: the check failed the bad floorplan, as it must
   check-floorplan-case: the check failed the bad chain list, as it must
   SLVT share 6.9% (at most 28%): pass
   slvt-share-case: the count failed the bad share, as it must
   0 failed
   SCAN PASS
   scan-sim: every chain of build/flow/base/scan_chains.tsv shifts as listed
   scan-sim-case: the simulation failed the bad chain list, as it must
   hold_cells: classified 16765 hold cells
   hold-cells-case: the breakdown failed the unclassified hold cell, as it must
   hold-cells-case: the breakdown failed the layout without components, as it must
   SS      core_clk          registers          51791  268.45   299.46  323.65    55.20
   clock-report-case: the report failed the corner without libraries, as it must
   clock-report-case: the report failed the clock that reaches no register, as it must
   clock-report-case: the report failed the clock nets without parasitics, as it must
   signoff: base passed the sign-off command and every project check

``0 failed`` closes the four-state bench, whose 10 runs each printed
``BENCH PASS``; the clock line is the core_clk tree at SS, 299.46 ps mean
insertion and 55.20 ps skew at the registers, as in the signed-off run.

Short revision
--------------

``make signoff RELEASE=1 VARIANT=short THREADS=4`` ran on a clean checkout
of commit 17e4966 with the build folder empty, from 03:09 on 2026-12-26.
Since the pin comparison reads the base's routed pins, it first built the
base layout to GDS (to 03:17) and then the short one (to 03:25), each with
its ECO stage. Each routed DEF has the same content as that of the
signed-off run on b5a58ac (run record "Sign-off of the short revision"):
MD5 43fda71f... for the short revision and 8c318d19... for the base. The
sign-off command, with ``--release`` and ``-j 6``, ran from 03:25 for
13,267 s of checks, to about 07:07, and gave:

.. code-block:: text

   SIGNOFF PASS lce-short: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

``report.json`` of the run states ``release: true`` and no check left
unrun. Its checks were compared, item by item, with the ``report.json`` of
the signed-off run on b5a58ac: every item has the same name, status and
text, apart from the build folder's path in the texts of coverage, drc and
mutants, and the bench's simulation time (6.6 s here, 5.8 s there), which is
not a recorded figure. The one other difference is the record check, which
a run with ``--record`` does not judge:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s

Its items, from the run's report: no figure is missing from
``runs/signoff.csv``, every recorded figure was measured, and each of the 15
figures lies within its bar (2% of the recorded value; slack within 2% of
the period, 17 ps). Every figure equals the recorded one:

======================  ===========  ===========  ========
Figure                  This run     Recorded     Bar
======================  ===========  ===========  ========
setup_slack_ns          0.012924     0.012924     0.017
hold_slack_ns           0.001363     0.001363     0.017
power_mw                298.65       298.65       5.97
wire_length_um          2.3325e+06   2.3325e+06   4.67e+04
die_area_um2            1.035e+05    1.035e+05    2.07e+03
core_area_um2           96130        96130        1.92e+03
cell_area_um2           31626        31626        633
synth_cells             1.2969e+05   1.2969e+05   2.59e+03
timed_endpoints         2.2206e+05   2.2206e+05   4.44e+03
exceptions              8            8            0.02
excepted_endpoints      228          228          0.02
period_ns               0.851        0.851        0.017
max_delays_ns           0.851        0.851        0.017
bench ingest beats      941.2        941.2        18.8
bench lookup latency    3            3            0.06
======================  ===========  ===========  ========

Worst slack of each clock in ``func``, in ps, read from the worst path of
each path group in the run's reports, equal to the signed-off run's (the
``shift`` reports also equal that run's):

======  ==============  ==============  ==============
Corner  core_clk        cfg_clk         dma_clk
        setup / hold    setup / hold    setup / hold
======  ==============  ==============  ==============
SS      +12.9 / +11.8   +264.6 / +48.0  +145.1 / +58.9
TT      +157.4 / +10.3  +424.1 / +29.6  +288.5 / +34.7
FF      +203.5 / +1.4   +509.4 / +19.1  +336.4 / +18.3
======  ==============  ==============  ==============

The constraint audit (exceptions, constrained, clocks, sdc) ended at
12,292 s of the run; ir at 12,798 s and routing at 13,267 s.

After the sign-off command, ``make signoff`` ran the project's checks, each
followed by its bad case from ``tests/cases/``, until 07:17. All passed, and
each bad case failed as it must:

.. code-block:: text

   check-feed-points: signoff/feeds_short.toml matches the grid
   PASS utilization            57.6% of 96130 um2 (target 58%, within 1 points)
   Floorplan check: all passed
   check-floorplan-case: the check failed the bad floorplan, as it must
   check-floorplan-case: the check failed the bad chain list, as it must
   SLVT share 6.7% (at most 28%): pass
   slvt-share-case: the count failed the bad share, as it must
   0 failed
   SCAN PASS
   scan-sim: every chain of build/flow/short/scan_chains.tsv shifts as listed
   scan-sim-case: the simulation failed the bad chain list, as it must
   hold_cells: classified 18399 hold cells
   hold-cells-case: the breakdown failed the unclassified hold cell, as it must
   hold-cells-case: the breakdown failed the layout without components, as it must
   SS      core_clk          registers          51791  290.38   318.53  342.65    52.27
   clock-report-case: the report failed the corner without libraries, as it must
   clock-report-case: the report failed the clock that reaches no register, as it must
   clock-report-case: the report failed the clock nets without parasitics, as it must
   compare_pins: PASS, 3268 pins agree
   compare-pins-case: the comparison failed compare_pins_bad, as it must
   compare-pins-case: the comparison failed compare_pins_bad_north, as it must
   signoff: short passed the sign-off command and every project check

``0 failed`` closes the four-state bench, whose 10 runs each printed
``BENCH PASS``. The clock line is the core_clk tree at SS, 318.53 ps mean
insertion and 52.27 ps skew at the registers, as in the signed-off run. The
pin comparison read the two routed DEFs of this run: 1,111 west, 1,758
east, 329 south and 68 north pins and the 2 supply pins, none differing;
before its two bad cases it passed the base against itself and against a
short outline drawn from it.
