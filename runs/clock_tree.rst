Clock trees and global routing
==============================

The layout goes on past placement with two stages, ``make cts`` and
``make grt``. The first pass below ran on commit 291c709 with the RTL
changes of the work tree at the time (52,941 registers, 108 scan chains),
from a placement at -11.5 ps with ideal clocks. The second ran on commit
b2f4916, from the placement of the run record "Placement at high repair
effort" (+12.7 ps with ideal clocks).

On commit b2f4916
-----------------

=============================  ==========  ============  ============  ============
Figure, func at SS             Placed      Clock trees   Global route  Global route
                               (ideal)     (repaired)    (before)      (repaired)
=============================  ==========  ============  ============  ============
WNS (ps)                       +12.7       +2.5          -45.0         +13.9
TNS (ps)                       0           0             -2,328        0
Worst hold slack (ps)          0.0         +4.8          -13.6         +2.7
Overflow (tracks)              0                         0             0
Cells in the DEF               146,488     159,544                     163,413
Area with macros (um2)         55,187      57,041                      57,433
SLVT share                     6.3%        6.1%                        9.2%
=============================  ==========  ============  ============  ============

core_clk has 51,791 register sinks and 4,674 tree buffers. Its latencies run
from 323.8 to 499.4 ps, the latest being a ring macro's clock pin. cfg_clk
runs from 133.2 to 158.6 ps and dma_clk from 240.2 to 286.2 ps. Before
repair the trees left setup at -92.9 ps and hold at -194.3 ps (at
``u_csr.write_request_seen``), and the hold repair added 7,851 buffers
(1.1% of area). The router's first routes overflowed, its further passes
took that to none, and its most crowded spot asks for 119% of what
detailed routing fills with ease. After the repairs it reported "Incremental
routing of 4 nets left an overflow of 37" and rerouted them, after which no
congestion report was written, which it writes only where gcells overflow.
The stage prints no final overflow figure of its own, so the 0 after repair
rests on that report's absence.

First pass on commit 291c709
----------------------------

Clock trees
~~~~~~~~~~~

``flow/cts.tcl`` takes the clock pins of the 41 macros (42 pins, since the
transaction table has a read and a write clock) off core_clk before the tree
is built, so that the tree builder gives them no tree of their own. After the
trees of core_clk, cfg_clk and dma_clk are built, each pin is hung on the
nearest leaf of its own clock, a leaf to a macro, and that leaf's buffer is
sized up to ``BUFx12f``. The SDC is then read again with
``::clock_tree_built`` set, so that the port budgets count from the built
trees, and setup and hold are repaired. Clock wires are priced as M5, and
the sink slew is aimed at 80 ps at SS, which keeps the specification's 60 ps
at typical with the SS-to-typical slew ratio of about 1.5 of the LVT buffers.

==========  ======  ========  =================  =========  ================
Clock       Sinks   Buffers   Latency (ps)       Skew (ps)  Slew at a sink
==========  ======  ========  =================  =========  ================
core_clk    51,695  4,838     365.1 to 399.3     34.2       38.5 ps
cfg_clk     92      10        142.6 to 144.7     2.1        19.4 ps
dma_clk     1,154   58        255.0 to 259.4     4.4        32.8 ps
==========  ======  ========  =================  =========  ================

In a first run every macro pin went to its nearest leaf, so the two macros
of a facing pair shared one leaf. The ring macro clocks then arrived at up to
600 ps against 323 to 399 ps at the registers. With one leaf a macro and the
larger buffer, the latest macro arrives at 504 ps.

Global routing
~~~~~~~~~~~~~~

``flow/grt.tcl`` routes every net globally, reports timing on the routes,
repairs slew, setup and hold, and routes the changes again. The router's
first routes overflowed 5,274 tracks, and its further passes took that to
none. Its most crowded spot asks for 119% of what detailed routing fills
with ease, and 0.7% of the die is over 100%. The wire is 2,605 mm.

=============================  ==========  ============  ============  ============
Figure, func at SS             Placed      Clock trees   Global route  Global route
                               (ideal)     (repaired)    (before)      (repaired)
=============================  ==========  ============  ============  ============
WNS (ps)                       -11.5       +1.0          -61.4         +2.9
TNS (ps)                       -102        0             -9,859        0
Worst hold slack (ps)          -3.1        +9.4          -9.8          +8.1
Overflow (tracks)              0                         0             0
Standard cells                 148,469     161,406                     165,532
Area with macros (um2)         55,281      57,026                      57,474
=============================  ==========  ============  ============  ============

Before repair, the trees left setup at -129 ps and hold at -160 ps. The
clock gates' clock pins sit early in the tree, so core_clk reports a setup
skew of 278 ps, from a register at 402 ps to a gate at 136 ps.

Open problems: the hold repair at global route added 4,752 buffers for a
worst miss of 9.8 ps, which asks for a look at the hold margin. The macros'
clock arrivals still lie about 100 ps after the latest register. The clock
slew at typical, hold in shift mode and the RTL that closes the long paths
are not checked yet. Detailed routing was not run.
