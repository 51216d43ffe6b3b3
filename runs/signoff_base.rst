Sign-off of the base revision
=============================

``make signoff VARIANT=base SIGNOFF_JOBS=6`` ran the full ``signoff run
signoff/lce.toml -D variant=base --record`` on the base layout of commit
6208652 (run ``hold_d``), from 23:24 to 03:43, and is the first run of the
block to reach its verdict:

.. code-block:: text

   SIGNOFF FAIL lce-base (not signed off): 22 passed; failed: ir, slack, clocks,
   sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Its figures are in ``runs/signoff.csv`` (``--record``). The project's own
checks that ``make signoff`` runs after it all passed, each bad case failing
as it must: feed points, floorplan and chains, SLVT share (6.2%), the
four-state bench (10 runs), the scan shift simulation through all 108 chains,
the hold cell breakdown and the clock report. They read the layout as it
stood when they ran, with the ECO's 6 ps padding (run ``hold_e``). The target
failed on the sign-off verdict alone.

Checks
------

==============  ======  ==========================================================
Check           Result  Figures and notes
==============  ======  ==========================================================
lock            pass    limits equal the specification's
size            pass
structure       pass    11 constant outputs and 2 unread inputs, as listed
design          pass
bench           pass    941.2 beats per 1,000 cycles, lookups within 3 cycles
coverage        pass
equiv           pass    scan_en at 0, scan outputs not compared
gatesim         pass
rtl             pass    313 of 163,797 compare points rest on random cycles
mutants         pass    survivor 19, equivalent under legal stimulus
drc             pass    226 of 1,128 windows, stock-block rules not judged
crossings       pass    core_clk and cfg_clk left to timing, as declared
electrical      pass
parasitics      pass
corners         pass
slack           fail    hold at FF, -0.4 ps on 3 scan shift paths, and 4 pending
                        rows with nothing left to fail under them
power           pass    299 mW at TT on the workload, SRAM powers from the limits
lvs             pass    metal and vias traced to the cells' pins
placement       pass
grid            pass
ir              fail    4.95% on VDD and 4.85% on VSS, at the transaction table
macros          pass
sdc             error   the constraint audit of mode func passed the tools'
                        60-minute time-out
exceptions      error   the same audit
constrained     error   the same audit
clocks          error   the same audit
routing         pass    no router marker, open or short; 2,375,150 um of signal wire
goals           pass    941.2 beats per 1,000 cycles, die 107,831 um2, lookups 3
                        cycles
levels          n/a     no hardened block inside
faults          n/a     no fault listed
record          n/a     11 figures written to ``runs/signoff.csv``
==============  ======  ==========================================================

Timing
------

Worst slack of each clock, in ps, on sign-off's extraction with 5% OCV:

======  ======  ==============  ==============  ==============
Mode    Corner  core_clk        cfg_clk         dma_clk
                setup / hold    setup / hold    setup / hold
======  ======  ==============  ==============  ==============
func    SS      +20.4 / +13.5   +375.5 / +50.5  +156.3 / +56.1
func    TT      +142.0 / +9.2   +485.4 / +29.4  +299.4 / +32.9
func    FF      +202.8 / -0.4   +543.3 / +17.8  +344.7 / +18.1
shift   SS      +7,235 / +13.5  +7,291 / +50.5  +7,357 / +44.1
shift   TT      +7,377 / +9.2   +7,416 / +29.4  +7,446 / +23.6
shift   FF      +7,451 / -0.4   +7,483 / +17.8  +7,494 / +12.7
======  ======  ==============  ==============  ==============

Setup at SS is 5.4 ps better than the layout's own figure (+20.4 against
+15.0 ps), and hold at the ingest ports, which missed by 5.1 ps at commit
db6c01f, is met at every corner. The hold misses are 3 scan shift paths at
FF, from a flop's QN to the next flop's SI across two clock leaves, which
sign-off times in ``func`` too:

.. code-block:: text

   fail hold/func/FF: -0.00041 ns (at least 0),
     gen_part[1].u_partition.gen_stage[3].data[351]$_DFF_P_/QN to
     gen_part[1].u_partition.gen_stage[1].data[351]$_DFF_P_/SI;
     3 of 109130 endpoints miss, by 0.000842 ns in all

The layout's own extraction read these three at +4.0, +3.4 and +3.6 ps, so at
FF sign-off reads hold up to 4.4 ps worse than the layout on paths between
registers. The ECO stage now pads every end below 6 ps at SS, TT and FF
(commit 6d844d4, run ``hold_e``): 2,558 HB cells on the base and 2,928 on the
short revision. ``signoff run -D variant=short --only slack,electrical`` on
the padded short layout then passed slack, 36 of 36 items, with the worst
setup at +13.5 ps and hold at +2.2 ps. The padded base layout has not been
through sign-off.

The four stale pending rows (hold at SS and TT, from commit db6c01f) were
removed.

IR drop
-------

The supplies were fed at the top's M8 straps over the M7 straps (516 points
on VDD, 473 on VSS), at the workload's power of 299 mW at TT with the SRAM
powers of the limits. The drop is 4.95% on VDD and 4.85% on VSS, against 3%,
and both worst points are the centre of the transaction table, which read
0.665 V while the cells around it read 0.691 V. The ring and scoreboard
macros read 0.688 to 0.690 V (1.4 to 1.7%), and the mean drop is 0.24% on VDD.

.. code-block:: text

   fail drop/VDD: 4.9531 % (at most 3), 34.7 mV at u_barrier.u_slot_table.u_macro (189.508, 117.6)
   fail drop/VSS: 4.848 % (at most 3), 33.9 mV at u_barrier.u_slot_table.u_macro (189.508, 117.6)

The transaction table stands alone in the band and has 18 VDD pins on M4,
against 55 on a scoreboard macro of the same width, and the default macro
straps cross it on M5 every 5.4 um. Its own grid now has M5 straps every
1.8 um. On that layout (same flow otherwise, setup +10.6 ps and hold +6.0 ps
in the layout's timing, no router violation), ``signoff run --only ir`` read
3.04% on VDD and 3.01% on VSS: 21.3 mV at the table's centre, 0.679 V
against 0.691 V around it, and the drop inside the table halved. It is still 0.04 points over the
limit. With straps every 0.9 um (setup +14.1 ps and hold +6.1 ps in the
layout's timing, no router violation) the ir check alone read 2.64% on VDD
and 2.76% on VSS, within the limit, and the two items left the pending
list. ``signoff run --only drc,grid`` then ran on that layout (commit
59b7780, run ``drctest``) and passed both: drc 3 of 3 items on 226 of the
1,128 windows, with 133,848 markers in the 13 rules that stock blocks break
too, against 141,170 before, and grid 7 of 7 items.

Constraint audit
----------------

The audit behind sdc, exceptions, constrained and clocks runs one mode at a
time on one core. The one of mode shift reached its last ports after about
62 minutes; the one of mode func was stopped at the tools' 60-minute
time-out, and the four checks ended in errors. ``patience`` in
``signoff/lce.toml`` is now 3. The early run in CI, on the placed DEF with
ideal clocks, passed sdc (24 items), exceptions (3) and constrained (19) in
12 minutes, and ``make clock-report`` gives each clock's latency and skew.
The four items stand in ``signoff/pending`` with these reasons.

After this run, ``signoff/pending`` lists the four items of the constraint
audit. The hold items are
not listed, since the padded layout is expected to meet them.
