Sign-off checks of the short revision
=====================================

The short revision's layout of commit 951ab08 (run ``scan_margin_short``,
``make gds VARIANT=short`` at 4 threads) has not yet had a whole sign-off.
While the base ran its whole sign-off, partial runs of the sign-off command
judged the short layout's timing, drop and part of its layout checks. A
partial run ends in SIGNOFF PARTIAL and is no sign-off; it tells which
checks a whole run of this layout is expected to pass.

Run ``short-slack-ir``
----------------------

``signoff run signoff/lce.toml -D variant=short --only slack,ir -j 4``,
without ``--record``, from 12:05 to 13:39:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4670 s
   PASS  ir           2 of 2 items passed, 5615 s
   figures: period_ns=0.851 setup_slack_ns=0.012924 hold_slack_ns=0.001363
   SIGNOFF PARTIAL lce-short (not signed off): 2 passed; not run: ...

Worst slack of each clock, in ps, on sign-off's extraction with 5% OCV,
read from the worst paths of each path group in sign-off's reports:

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

- Setup at SS, +12.9 ps, is on the input ``cpl_ready`` to
  ``u_barrier.accepted[51]``; the layout read +13.3 ps. The base reads
  +23.6 ps at SS (run ``slack-951ab08``), so the short revision, at 57.6%
  placed against 53.2%, keeps about half of the base's setup room.
- Hold at FF, +1.4 ps, is on ``u_ingest.a_data[17]`` to the partition stage
  register ``gen_part[1].u_partition.gen_stage[1].data[17]``; the layout read
  +6.0 ps at FF, the same 4.6 ps gap as on the base. In ``shift`` the worst
  hold paths are the functional ones; no scan input is among them, as the
  scan inputs now carry the layout's port hold margin (commit 951ab08).
- Output ports: setup +105.4 ps and hold +51.3 ps at their worst.

IR drop, at the 451 VDD and 451 VSS feed points of the short revision's M8
straps and the workload's power at TT: 2.07% on VDD (14.5 mV, at a repair
buffer at x 191.9, y 220.1 um, near the north edge) and 2.44% on VSS (17.1 mV, at a
scoreboard macro), against 3%. The base read 2.64% and 2.76% (run record
"Second sign-off of the base revision"); why the short revision drops less
was not analysed.

Run ``short-layout``
--------------------

``signoff run signoff/lce.toml -D variant=short --only
drc,lvs,routing,macros,electrical,corners,grid,parasitics -j 3``, started at
13:40 beside the base's whole sign-off, was stopped at 14:08 when the two
runs left 6 GB of memory free, to keep the base's run safe. Before it was
stopped:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 606 s
   PASS  macros       15 of 15 items passed, 936 s

drc, routing, electrical, corners and parasitics of the short layout had not
ended and have no result from this run.

Run ``short-drc``
-----------------

``signoff run signoff/lce.toml -D variant=short --only drc,routing -j 2``,
from 14:39 to about 16:15, beside the base's whole sign-off, under a guard
that would have stopped it below 5 GB of free memory (it was not needed):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2465 s
   PASS  drc          3 of 3 items passed, 5710 s
   figures: wire_length_um=2.3325e+06

Routing: 0 of 175,938 signal nets open, 0 shorts, 0 rule violations, no net
above M7. DRC: the GDS holds every wire, via, pin and cell of the database;
the deck ran 258 rules on 217 of the die's 1,081 windows, and its 132,431
markers lie in the 13 rules that stock blocks break too, which sign-off does
not judge (the base: 134,223 markers in the same rules).

Run ``short-elec``
------------------

``signoff run signoff/lce.toml -D variant=short --only
electrical,corners,parasitics -j 4``, from 16:26 to about 17:23, after the
base's sign-off command had ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3383 s
   PASS  parasitics   3 of 3 items passed, 3388 s
   PASS  corners      11 of 11 items passed, 3389 s

What the partial runs leave out
-------------------------------

On the short layout of commit 951ab08, slack, ir, grid, lvs, macros, drc,
routing, electrical, parasitics and corners have passed in partial runs.
Not run on it: the constraint audit (sdc, exceptions, constrained, clocks),
placement, power, crossings, goals, and the checks of the netlist and the
bench (lock, size, structure, design, bench, coverage, equiv, gatesim,
mutants, rtl), which the two revisions share and which passed in the base's
signed-off run. Only a whole run of ``make signoff VARIANT=short`` can sign
the short revision off and record its figures.
