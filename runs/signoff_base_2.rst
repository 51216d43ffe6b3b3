Second sign-off of the base revision
====================================

``make signoff VARIANT=base`` ran on a clean checkout of commit 398d124, with
the transaction table's M5 straps every 0.9 um, the ECO's hold margin of
6 ps and ``patience = 3``. The sign-off command ran from 06:09 to 10:07
with ``--record``, and gave:

.. code-block:: text

   SIGNOFF FAIL lce-base (not signed off): 27 passed; failed: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace those of the first run in ``runs/signoff.csv``.

Checks
------

==============  ======  ==========================================================
Check           Result  Figures and notes
==============  ======  ==========================================================
lock            pass    limits equal the specification's
size            pass
structure       pass
design          pass
bench           pass    941.2 beats per 1,000 cycles, lookups within 3 cycles
placement       pass
coverage        pass
equiv           pass    scan_en at 0, scan outputs not compared
gatesim         pass
rtl             pass
mutants         pass    survivor 19, equivalent under legal stimulus
crossings       pass
drc             pass    226 of 1,128 windows, stock-block rules not judged
lvs             pass    metal and vias traced to the cells' pins
power           pass    298.8 mW at TT on the workload
grid            pass
electrical      pass
parasitics      pass
slack           fail    hold in shift, -5.1 ps at FF on 5 paths from scan_in
corners         pass
ir              pass    2.64% on VDD, 2.76% on VSS
exceptions      pass    8 exceptions over 228 endpoints
clocks          pass
constrained     pass    222,056 endpoints timed
sdc             pass
macros          pass
routing         pass    2,367,420 um of signal wire
goals           pass
levels          n/a     no hardened block inside
faults          n/a     no fault listed
record          n/a     15 figures written to ``runs/signoff.csv``
==============  ======  ==========================================================

Timing
------

Worst slack of each clock, in ps, on sign-off's extraction with 5% OCV:

======  ======  ==============  ==============  ==============
Mode    Corner  core_clk        cfg_clk         dma_clk
                setup / hold    setup / hold    setup / hold
======  ======  ==============  ==============  ==============
func    SS      +26.4 / +16.8   +273.7 / +50.3  +146.0 / +58.7
func    TT      +159.1 / +12.1  +425.7 / +31.3  +288.7 / +35.7
func    FF      +201.1 / +1.6   +507.6 / +19.5  +340.5 / +20.2
shift   SS      +7,255 / -1.8   +7,294 / +50.3  +7,392 / +58.7
shift   TT      +7,391 / -1.6   +7,422 / +31.3  +7,468 / +35.7
shift   FF      +7,459 / -5.1   +7,492 / +19.5  +7,510 / +20.2
======  ======  ==============  ==============  ==============

Setup at SS is 12.3 ps better than the layout's own figure (+26.4 against
+14.1 ps). In ``func`` hold is met at every corner. At FF sign-off reads
+1.6 ps where the layout read +6.1 ps, the same 4.5 ps gap as in the first
run, which the ECO's 6 ps margin covers.

Hold misses in shift
--------------------

Slack failed on hold in ``shift`` alone, at the scan inputs:

.. code-block:: text

   fail hold/shift/SS: -0.00182 ns (at least 0), scan_in[77] to gen_part[0].u_partition.gen_stage[0].data[449]$_DFF_P_/SI; 1 of 109238 endpoints miss
   fail hold/shift/TT: -0.00157 ns (at least 0), scan_in[77] to gen_part[0].u_partition.gen_stage[0].data[449]$_DFF_P_/SI; 3 of 109238 endpoints miss
   fail hold/shift/FF: -0.005053 ns (at least 0), scan_in[83] to gen_part[3].u_partition.gen_stage[2].data[493]$_DFF_P_/SI; 5 of 109238 endpoints miss

Sign-off counts the scan inputs' budget from its reference register for
core_clk, clocked at 185 ps at FF in ``shift``, while the first flop of chain
83 is clocked at 204 ps behind a clock gate. The path from ``scan_in[83]``,
one input buffer and its wires, takes 28 ps, against 19 ps of clock skew,
the flop's 5 ps of hold and 8 ps of hold uncertainty. The layout's timing read these paths above its 6 ps
margin, since the scan inputs were the only inputs without the 15 ps port
margin that the registers behind every other input get in the layout
(run record "Hold cells by class").

Commit 951ab08 gives the scan inputs that margin. The layout then puts an
HB2 delay cell behind ``scan_in[77]`` and ``scan_in[83]``, and the margin
reaches 104 more registers. Base after the ECO: setup +10.4 ps, hold
+6.0 ps at FF, 2,589 cells added by the ECO; short: setup +13.3 ps, hold
+6.0 ps.
A partial run, ``signoff run signoff/lce.toml -D variant=base --only slack``
on the base layout of commit 951ab08 (run ``slack-951ab08``), timed that
layout in ``shift`` at TT and FF and in ``func`` at every corner. Worst hold in
``shift`` is +11.3 ps at TT and +1.2 ps at FF, where the layout of 398d124
missed by 1.6 and 5.1 ps, and no scan input is among the worst paths. In
``func`` setup is +23.6 ps at SS, +156.5 ps at TT and +203.7 ps at FF, and
hold +14.5, +11.3 and +1.2 ps. ``shift`` at SS had not ended when the run
was stopped at the end of the session, and a partial run is no sign-off.

The project's own checks that ``make signoff`` runs after the sign-off
command all passed, each bad case failing as it must: feed points, floorplan
and chains, SLVT share (6.9%), the four-state bench, the scan shift
simulation through all 108 chains, the hold cell breakdown (16,612 hold
cells) and the clock report. The target failed on the sign-off verdict
alone.

IR drop
-------

With the transaction table's own straps, sign-off read 2.64% on VDD (18.5 mV
at worst, 1.6 mV on average) and 2.76% on VSS (19.3 mV), against 3%, at the
workload's power at TT and the 989 feed points of the M8 straps. The first run
read 4.95% and 4.85% at the table's centre.

Constraint audit
----------------

With ``patience = 3`` the constraint audit ran to its end in both modes:
``shift`` from 07:41 to 08:37 and ``func`` from 08:44 to about 10:00, against
the 60-minute time-out that stopped ``func`` in the first run. sdc (24
items), exceptions (3), constrained (19) and clocks (22) all passed, so the
four 'tool:' rows that stood in ``signoff/pending`` for them stay removed,
and the early run in CI and ``make clock-report`` no longer stand in for
them.
