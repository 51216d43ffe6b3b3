Third sign-off of the base revision
===================================

``make signoff VARIANT=base`` ran on a clean checkout of commit be66caf,
whose layout inputs are those of commit 951ab08 (the scan inputs with the
layout's port hold margin), at 8 threads. The layout was rebuilt from the
netlist to GDS with the ECO stage, from 11:57; the sign-off command, with
``--record`` and ``-j 6``, then ran for 15,473 s, to about 16:21, and gave:

.. code-block:: text

   SIGNOFF PASS lce-base: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

This is the first whole run of the sign-off command to end in SIGNOFF PASS.
Its 15 figures replace those of the second run in ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_ingest_beats_per_kcycle=941.2 bench_lookup_latency_cycles=3
   synth_cells=1.2969e+05 die_area_um2=1.0783e+05 core_area_um2=1.0485e+05
   cell_area_um2=31778 wire_length_um=2.3741e+06 power_mw=299.48
   period_ns=0.851 setup_slack_ns=0.023632 hold_slack_ns=0.001173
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
rtl             pass    308 of 163,797 compare points rest on 20,000 random cycles,
                        not on a proof
placement       pass
grid            pass
power           pass    299.5 mW at TT on the workload, 100% of pins annotated
crossings       pass
drc             pass    226 of 1,128 windows; 13 rules that stock blocks break are
                        not judged
parasitics      pass
electrical      pass
slack           pass    36 of 36 items
corners         pass
macros          pass
ir              pass    2.64% on VDD, 2.76% on VSS
lvs             pass    metal and vias traced to the cells' pins; the kit has no
                        LVS deck
exceptions      pass    8 exceptions over 228 endpoints, each with its reason
clocks          pass
constrained     pass    222,056 endpoints timed
sdc             pass
routing         pass    2,374,120 um of signal wire, 0 opens, shorts or rule faults
goals           pass    throughput, die area, lookup latency
levels          n/a     no hardened block inside
faults          n/a     no fault listed
record          n/a     15 figures written to ``runs/signoff.csv``
==============  ======  ===============================================================

The constraint audit (exceptions, clocks, constrained, sdc) ran from about
13:51 to 16:06, ``func`` first and ``shift`` after it, at ``patience = 3``.

Timing
------

Worst slack of each clock, in ps, on sign-off's extraction with 5% OCV, read
from the worst paths of each path group in sign-off's reports:

======  ======  ==============  ==============  ==============
Mode    Corner  core_clk        cfg_clk         dma_clk
                setup / hold    setup / hold    setup / hold
======  ======  ==============  ==============  ==============
func    SS      +23.6 / +14.5   +323.4 / +44.2  +146.0 / +59.1
func    TT      +156.5 / +11.3  +455.2 / +30.9  +293.3 / +36.0
func    FF      +203.7 / +1.2   +525.2 / +20.1  +342.1 / +20.5
shift   SS      +7,238 / +14.5  +7,290 / +44.2  +7,356 / +59.1
shift   TT      +7,379 / +11.3  +7,417 / +30.9  +7,447 / +36.0
shift   FF      +7,451 / +1.2   +7,487 / +20.1  +7,497 / +20.5
======  ======  ==============  ==============  ==============

- Setup at SS, +23.6 ps, is on ``ing_tdata[157]`` to
  ``u_ingest.m_low_term[94]``; the layout read +10.4 ps. Outputs: setup
  +84.8 ps at SS, hold +52.0 ps at FF.
- Hold at FF, +1.2 ps, is on a partition stage register to the scan input of
  the next (``gen_part[1].u_partition.gen_stage[2].data[483]`` to
  ``gen_stage[1].data[507]``/SI), in both modes; the layout read +6.0 ps at
  FF. The gap of 4.8 ps stays within the ECO stage's 6 ps margin, but leaves
  only 1.2 ps: a layout change that moves this path needs the margin kept.
- In ``shift`` no scan input is among the worst hold paths; the second run's
  misses of up to 5.1 ps at ``scan_in`` are gone with the scan inputs' margin.
- These figures equal those of the partial run ``slack-951ab08`` on the same
  layout inputs in the main working copy, so the layout rebuilt exactly.

Project checks
--------------

After the sign-off command, ``make signoff`` ran the project's own checks,
each followed by its bad case from ``tests/cases/``, until about 16:34. All
passed, and each bad case failed as it must:

.. code-block:: text

   check-feed-points: signoff/feeds_base.toml matches the grid
   SLVT share 6.9% (at most 28%): pass
   bench-four-state: 10 bench runs, 0 failed
   SCAN PASS (108 chains, longest 498 flops, 754 shift cycles)
   hold_cells: 16,765 hold cells, 9.8% of 171,504 cells
   clock_report: core_clk at SS 299.46 ps mean, 55.20 ps skew at the registers
   signoff: base passed the sign-off command and every project check

The floorplan check passed every item, with placed utilization at 53.2%
(target 53%, within 1 point). The final layout's 16,765 hold cells split
into 13,039 on scan shift paths (SI), 1,857 at ring macro inputs, 955 on port
paths and 914 between registers.

With this run, ``make signoff VARIANT=base`` from a clean checkout gives
SIGNOFF PASS for ``lce-base`` and every project check passes.
