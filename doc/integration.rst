Log commit engine integration notes
===================================

The log commit engine is delivered as one hard block, ``lce``, in two outline
revisions with the same netlist, constraints and limits. This page gives what
the chip top needs to place, connect, clock, power and time it. Ports and
registers are in the interface description ("Log commit engine interface").
Figures name the run and the commit that made them. The layouts are those of
commit fcc32bf, whose RTL was repaired three times after release 1.0 (run
records "RTL repairs after release 1.0", "Throughput repairs" and "Records
of two lengths"), and whose ECO stage pads hold to 9 ps (run record "Hold
correlation of the ECO"). They keep the die, power grid, port budgets and
every earlier pin, and add the pins of two scan chains. Utilization, cell
counts and clock latencies come from these layouts. The base's port
margins, hold inside the block, drop and power below come from the whole
sign-off of its layout, which gave SIGNOFF OPEN with only the size row open
(run record "Sign-off of the base revision with two-length records"). The
short layout's whole sign-off was stopped for time before its verdict, and
its margins and drop come from the sign-off command's slack and drop checks
run alone (run record "Sign-off of the short revision with two-length
records"); its power comes from the whole sign-off
of its layout of commit d7e010d, built from the netlist before commit
fcc32bf (run record "Sign-off of the short revision after the throughput
repairs"). Setup,
hold, power and IR drop figures are estimates, because the SRAM macros are timed from their typical
view (0.7 V, 25 C) with a 10% derate in place of 5% at every corner, and power
and drop rest on the SRAM models and the macro powers that the kit's models
state.

Revisions
---------

Use ``base`` where the packet buffer to the north keeps its present size, and
``short`` where it adds a queue bank and takes the top 4% of the base height.

=====================  ====================  ====================
                       ``base``              ``short``
=====================  ====================  ====================
Die (um)               462.24 x 233.28       462.24 x 223.92
Core (um)              457.92 x 228.96 at    440.64 x 218.16 at
                       (2.16, 2.16)          (10.80, 2.16)
Placed utilization     53.9%                 58.5%
Cells, fill and taps   178,703               184,025
left out
Hold cells             19,190                23,400
=====================  ====================  ====================

What differs between them:

* the north edge, 9.36 um lower in ``short``, and the north pins with it;
* the core, 8.64 um narrower at each side in ``short``, so two M7 straps of
  each supply fall away at the sides;
* the macro rows, placed again for the new height, the north row flush with
  the new north core edge;
* the placement, clock trees and routing, which each revision gets from its
  own run of the flow.

Every west, east and south pin, and every M7 supply strap that both have,
stands at the same place, layer and size in both (``make compare-pins``).

Pins
----

=====  ======  =====  ===========================  =======================================
Edge   Layer   Pins   Along the edge (um)          Contents
=====  ======  =====  ===========================  =======================================
west   M4, M6  1,111  y 4.09 to 209.87             Ingest, completion, pass-through input
                                                   (in the middle), lane 0 to 3 bits in
                                                   the upper half, lane 4 to 7 bits in the
                                                   lower half
east   M4, M6  1,758  y 4.05 to 209.92             Log and home masters, pass-through
                                                   output (in the middle), same lane order
north  M5      68     x 46.00 to 92.70             Lookup, above scoreboard bank 0
south  M5      333    x 84.68 to 459.04            Registers, clocks, resets and scan,
                                                   ``core_clk`` at x 231.13
=====  ======  =====  ===========================  =======================================

West and east pins alternate between M4 and M6. North pins sit at y 233.24
in ``base`` and 223.88 in ``short``. No west or east pin stands above
210.42 um, which keeps them out of the top 6% of either revision's edge
(219.28 um in ``base``, 210.48 um in ``short``). ``make views`` writes each
revision's full pin table (name, direction, side, layer, x, y) as
``lce_pins.tsv``.

Signals use M1 to M7 inside the block. Routing of the top over the block is
limited to M8 and M9.

Clocks
------

=========  ========================================================================
Clock      What the top provides
=========  ========================================================================
core_clk   1.175 GHz (851 ps), from the south edge pin in the middle of the edge
cfg_clk    core_clk divided by two, with its rising edges aligned to core_clk's at
           the block's pins. The block times the two together and has no
           synchronizer between them, so the top must balance the two pins to
           within the skew it budgets for core_clk.
dma_clk    1.0 GHz, asynchronous to the other two. Only the pass-through uses it.
=========  ========================================================================

The block's insertion delays, from each clock pin to the register clock pins,
on the extracted wires of the layouts of commit fcc32bf (``make
clock-report``, mean of early and late arrival, with the range in
parentheses, in ps). The ECO stage adds no clock buffer, so these are the
final trees.

``base``:

========  ==============  ==============  ==============  ===============
Corner    core_clk        cfg_clk         dma_clk         core_clk macros
========  ==============  ==============  ==============  ===============
SS        311 (282-333)   321 (319-322)   221 (209-227)   304 (283-321)
TT        243 (220-265)   232 (230-233)   178 (165-185)   240 (221-253)
FF        207 (184-230)   182 (180-184)   155 (141-162)   207 (189-218)
========  ==============  ==============  ==============  ===============

``short``:

========  ==============  ==============  ==============  ===============
Corner    core_clk        cfg_clk         dma_clk         core_clk macros
========  ==============  ==============  ==============  ===============
SS        307 (280-339)   313 (312-314)   211 (209-213)   301 (281-317)
TT        240 (217-267)   225 (224-226)   169 (167-171)   237 (220-252)
FF        205 (184-230)   176 (175-177)   147 (145-149)   204 (188-218)
========  ==============  ==============  ==============  ===============

The top must balance its clock tree to the latencies of the revision that it
places, since the two differ by up to 4 ps for core_clk, 7 ps for cfg_clk
and 10 ps for dma_clk:
the mean register latency of each clock is the point from which the block's
port budgets count. Inside the block, cfg_clk is delayed to core_clk's
latency by a chain of buffers at its pin. At the registers that trade data
between the two, cfg_clk arrives 21 to 24 ps after core_clk at SS, up to 5 ps
either way at TT and 17 to 21 ps before it at FF, on average over the register
pairs of each direction in both revisions.

Port budgets
------------

Each budget counts from the mean clock latency at the block's registers of
the port's clock. Inputs may change from 0 ps after that clock edge, and
outputs are held 0 ps after it.

=====================  =========  ====================  ======================
Ports                  Clock      Input arrives by      Output is valid within
=====================  =========  ====================  ======================
``ing_*``, ``cpl_*``   core_clk   340 ps                340 ps
``lkp_*``              core_clk   385 ps                385 ps
``log_*``, ``home_*``  core_clk   425 ps                470 ps
``pt_*``               dma_clk    500 ps                500 ps
``csr_*``              cfg_clk    850 ps                850 ps
=====================  =========  ====================  ======================

The sign-off command's slack check met these budgets at SS, TT and FF in
both modes on the layouts of commit fcc32bf, with these worst margins (base
in its whole sign-off, short in the slack check alone).

=================================  ===============================  ==============================
Worst margin, estimate             ``base``                         ``short``
=================================  ===============================  ==============================
Setup at SS, any path              +10.7 ps (``log_awready`` in)    +25.5 ps (inside the block)
Output setup at SS                 +97.5 ps (``home_awaddr[42]``)   +99.4 ps (``home_awaddr[11]``)
Output hold at FF                  +51.3 ps (``log_wdata[64]``)     +52.3 ps (``log_wdata[187]``)
=================================  ===============================  ==============================

In shift every port has 2 ns either way at 10 ns. The scan inputs carry the
layout's port hold margin since commit 951ab08, after the layout of commit
398d124 missed hold there by an estimated 5.1 ps at most.

Hold inside the block is met at FF with little to spare. On the base
layout the whole sign-off reads +3.7 ps (a scan hop between two staging
registers) in both modes, and the short layout's slack check reads +4.3 ps
(a staging register into an SRAM's write data), after the layout of commit
7af4bac had missed by 0.9 ps on one endpoint; the ECO stage now pads every
end to 9 ps of its own extraction. A
top that times the block flat, from its routed netlist and SPEF, reads these paths with its own
tools and settings and may find them a few ps worse than the block's
sign-off does; no such flat run has been made here. The per-corner Liberty
models carry the block's boundary timing only. A hold miss inside the
block found by flat timing is real: it needs a new ECO stage of the block
with a larger hold margin (``eco_hold_margin`` in the ECO stage's script,
now 9 ps of the layout's extraction), and a new sign-off of the revision.

Resets
------

Each reset is active low and may be asserted and released asynchronously. The
block synchronizes each one in its own domain. Hold each low for at least its
minimum length (8 core_clk, 4 cfg_clk and 4 dma_clk cycles).

``core_rst_n`` must also reset:

* the fabric side of the log and home AXI4 write masters, so that a burst is
  never left half sent and no response of a write from before the reset reaches
  the block after it;
* the transport's side of the ingest stream and of the completion port, so that
  the transport starts a new transaction at a record boundary and does not wait
  for completions of transactions that the reset dropped.

After a core reset every lookup answers blocked until software writes
CONTROL.RECOVERY_DONE. Software must first replay the log, since installs that
were owed before the reset are lost with it.

``cfg_rst_n`` must reset the AXI4-Lite master with the register slave.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode every clock runs at 10 ns
and ``scan_en`` is 1. ``scan_in`` and ``scan_out`` are ``SCAN_CHAINS`` bits
wide (110) and sit on the south edge: chains 0 to 107 east of ``core_clk``,
and 108 and 109 at the west end of the register pins. Each chain stays in one
clock domain: chains 0 to 105 run on core_clk, 106 on cfg_clk and 107 to 109
on dma_clk, at most 500 flops each. The flow writes the chain list with
each chain's domain, length, inversions and end flops (``scan_chains.tsv``).
Each scan flop's data output is QN, so a chain inverts once a flop; the list
gives the count. Within a chain the flops are ordered by clock leaf, so the
order differs between the revisions while the ends and lengths do not.

Timing exceptions
-----------------

Both constraint files, ``constraints/lce_func.sdc`` (mode ``func``) and
``constraints/lce_shift.sdc`` (mode ``shift``), hold these exceptions and no
others. Each is explained beside it in the file too.

======  ==================================================  ===================================================
Mode    Exception                                           Reason
======  ==================================================  ===================================================
both    ``set_max_delay 851 -ignore_clock_latency`` from    The pin is asynchronous and enters a two-stage
        ``core_rst_n``, ``cfg_rst_n``, ``dma_rst_n``        synchronizer. The bound keeps the pin's path into
                                                            the first stage within one core_clk period, from
                                                            the pin, since the pin has no clock of its own.
both    ``set_false_path -hold`` from the three resets      A hold check against an asynchronous pin has no
                                                            meaning. The synchronizer takes the release.
func    ``set_case_analysis 0`` on ``scan_en``              Scan is off in functional mode. Every scan flop
                                                            takes its data input and every clock gate opens by
                                                            its functional enable alone.
func    ``set_false_path`` from ``scan_in[*]`` and to       With ``scan_en`` at 0 no flop takes its scan input,
        ``scan_out[*]``                                     so these ports carry no function. The equivalence
                                                            check proves the netlist equal to the RTL with
                                                            ``scan_en`` at 0 and ``scan_out`` left out. The
                                                            shift mode times both ports at 10 ns.
shift   ``set_case_analysis 1`` on ``scan_en``              Shift mode. Every flop takes its scan input and
                                                            every clock gate is open.
======  ==================================================  ===================================================

There is no multicycle path, no clock group and no false path between
clocks. dma_clk shares no path with core_clk or cfg_clk, and none is cut, so
that a path that appears between them shows as a timing failure. core_clk and
cfg_clk are timed together.

Power
-----

The block's grid has rails on M1 and M2, straps on M5 and M6, and VDD and
VSS pins as M7 straps, 0.544 um wide, a VDD and VSS pair every 10.8 um across
the die, the first VSS strap centred at x 4.16 um in both revisions. M8 and M9
belong to the top. The block's static IR drop is computed with the top's M8
straps as its feed points: a VDD and VSS pair every 20 um, VDD 5 um and VSS
15 um above each multiple of 20 um, over every M7 strap of the same supply
(989 feed points in ``base``, 902 in ``short``). The top must place its M8
straps at that pitch over the block, and the drop inside the block adds to the
top's own. The transaction table, which has few supply pins, gets its own
M5 straps every 0.9 um. Sign-off read the drop against its 3% limit with
the workload's power at TT on the layouts of commit fcc32bf (base in its
whole sign-off, short in the drop check alone), and the power in the base's
whole sign-off and in the short's of its layout of commit d7e010d.

==============================  ==============  ====================
Estimate                        ``base``        ``short``
==============================  ==============  ====================
Static drop, VDD / VSS          2.62% / 2.75%   2.02% / 2.44%
Power, workload at TT           301.0 mW        300.1 mW (d7e010d)
==============================  ==============  ====================

Views and rebuild
-----------------

The views of each revision are build products, made from its final routed
database:

====================================  ===========================================
Command                               Result
====================================  ===========================================
``make gds VARIANT=base``             Layout through routing, the ECO stage and
                                      the merged GDS (``final.gds``)
``make views VARIANT=base``           Merged GDS, LEF abstract, Liberty models
                                      at SS, TT and FF in ``func``, routed
                                      netlists with and without physical
                                      cells, SPEF at SS, TT and FF, both SDC
                                      files, pin table
``make views-reports VARIANT=base``   The final sign-off's timing and IR drop
                                      reports beside the views
``make signoff VARIANT=base``         The layout to GDS, the sign-off command
                                      and the project's own checks
====================================  ===========================================

``VARIANT=short`` builds the other revision. The Liberty models are written
from a copy of the ``func`` constraints without ``set_driving_cell``, one
corner a session, so that each model holds its own corner's delays: on the
base layout of commit 951ab08 the clock-to-output of ``home_wdata[207]`` at
the smallest load reads 391.6 ps at SS, 295.6 ps at TT and 246.2 ps at FF
(``make views`` of both revisions, rebuilt on 2026-12-25 from the layouts of
commit 951ab08). The SDC copies source the sign-off command's helper for
the port budgets, which the top needs too.
