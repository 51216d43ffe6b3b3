Sign-off of the short revision
==============================

``make signoff VARIANT=short THREADS=4`` ran on a clean checkout of commit
b5a58ac, whose layout inputs are those of commit 951ab08, with the build
folder empty. Both layouts were first built to GDS with the ECO stage, at
4 threads, side by side (``make gds VARIANT=base`` and ``make gds
VARIANT=short``, 17:59 to 18:08), since the pin comparison reads the base's
routed pins; ``make signoff`` then found every stage's inputs unchanged and
kept them. The routed DEF of each revision has the same content as that of
the runs ``scan_margin_short`` and ``slack-951ab08``, which the partial runs
of run record "Sign-off checks of the short revision" judged. The sign-off
command, with ``--record`` and ``-j 6``, ran from 18:09 for 13,122 s of
checks, to about 21:48, and gave:

.. code-block:: text

   SIGNOFF PASS lce-short: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its 15 figures are the ``lce-short`` rows of ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_ingest_beats_per_kcycle=941.2 bench_lookup_latency_cycles=3
   synth_cells=1.2969e+05 die_area_um2=1.035e+05 core_area_um2=96130
   cell_area_um2=31626 wire_length_um=2.3325e+06 power_mw=298.65
   period_ns=0.851 setup_slack_ns=0.012924 hold_slack_ns=0.001363
   timed_endpoints=2.2206e+05 exceptions=8 excepted_endpoints=228
   max_delays_ns=0.851

Checks
------

==============  ======  ===============================================================
Check           Result  Figures and notes, from the run's log and report
==============  ======  ===============================================================
lock            pass    limits equal the specification's
size            pass
structure       pass    11 constant outputs and 2 unread inputs, each listed
design          pass
bench           pass    941.2 beats per 1,000 cycles, lookups within 3 cycles
coverage        pass
equiv           pass    scan_en at 0, scan outputs not compared
gatesim         pass
mutants         pass    survivor 19, equivalent under legal stimulus
rtl             pass    310 of 163,797 compare points rest on 20,000 random cycles,
                        not on a proof (308 in the base's run, on the same netlist)
placement       pass    legal; the farthest cell 12.42 um from a tap (at most 30)
crossings       pass
drc             pass    217 of 1,081 windows; 13 rules that stock blocks break are
                        not judged
lvs             pass    metal and vias traced to the cells' pins; the kit has no
                        LVS deck
grid            pass
power           pass    298.6 mW at TT on the workload, 100% of 709,510 pins
                        annotated
electrical      pass
parasitics      pass
slack           pass    36 of 36 items
corners         pass
exceptions      pass    8 exceptions over 228 endpoints, each with its reason
constrained     pass    222,056 endpoints timed, none unconstrained
clocks          pass
sdc             pass
ir              pass    2.07% on VDD, 2.44% on VSS, at the 451 + 451 feed points
macros          pass
routing         pass    2,332,535 um of signal wire, 0 opens of 175,938 nets,
                        0 shorts, 0 rule faults
goals           pass    throughput, die area (103,505 um2, at most 110,000),
                        lookup latency
levels          n/a     no hardened block inside
faults          n/a     no fault listed
record          n/a     15 figures written to ``runs/signoff.csv``
==============  ======  ===============================================================

The constraint audit (exceptions, constrained, clocks, sdc) ended at
11,979 s of the run, 2.0 hours of it after the corners check, at
``patience = 3``.

Timing
------

Worst slack of each clock, in ps, on sign-off's extraction with 5% OCV,
read from the worst paths of each path group in the run's reports. The
figures equal those of the partial run ``short-slack-ir``:

======  ======  ==============  ==============  ==============
Mode    Corner  core_clk        cfg_clk         dma_clk
                setup / hold    setup / hold    setup / hold
======  ======  ==============  ==============  ==============
func    SS      +12.9 / +11.8   +264.6 / +48.0  +145.1 / +58.9
func    TT      +157.4 / +10.3  +424.1 / +29.6  +288.5 / +34.7
func    FF      +203.5 / +1.4   +509.4 / +19.1  +336.4 / +18.3
shift   SS      +7,228 / +11.8  +7,315 / +48.0  +7,381 / +58.9
shift   TT      +7,378 / +10.3  +7,434 / +29.6  +7,462 / +34.7
shift   FF      +7,455 / +1.4   +7,500 / +19.1  +7,504 / +18.3
======  ======  ==============  ==============  ==============

- Setup at SS, +12.9 ps, is on the input ``cpl_ready``; the base has
  +23.6 ps (run record "Third sign-off of the base revision").
- Output ports: setup +105.4 ps at SS (``home_wdata[303]``) and hold
  +51.3 ps at FF (``home_wdata[341]``), from the slack check's items.
- Hold at FF, +1.4 ps, is on a register-to-register path into a partition
  stage register, in both modes; the layout read +6.0 ps. This margin is
  listed as a weakness in the README and the integration notes.

Project checks
--------------

After the sign-off command, ``make signoff`` ran the project's own checks,
each followed by its bad case from ``tests/cases/``, until 21:58. All passed,
and each bad case failed as it must:

.. code-block:: text

   check-feed-points: signoff/feeds_short.toml matches the grid
   PASS utilization            57.6% of 96130 um2 (target 58%, within 1 points)
   SLVT share 6.7% (at most 28%): pass
   bench-four-state: 10 bench runs, 0 failed
   SCAN PASS (108 chains, longest 498 flops, 754 shift cycles)
   hold_cells: classified 18399 hold cells
   clock_report: core_clk at SS 318.53 ps mean, 52.27 ps skew at the registers
   compare_pins: PASS, 3268 pins agree (west 1111, east 1758, south 329, north 68)
   signoff: short passed the sign-off command and every project check

The floorplan check passed every item on the short layout; its bad
floorplan and bad chain list failed. The pin comparison passed the base
against itself and against a short outline drawn from it, and failed both
bad cases (one moved west pin, one north pin moved in x).

With this run, ``make signoff VARIANT=short`` from a clean checkout gives
SIGNOFF PASS for ``lce-short`` and every project check passes. Both
revisions now have a recorded SIGNOFF PASS under the same limits.
