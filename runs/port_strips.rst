Scan chains and port register strips
====================================

This pass adds two stages between the pins and the placement. The first
(``flow/global_place.tcl``) holds the registers at the west, east and lookup
ports to strips along their edges and places globally. The second
(``flow/scan_stitch.tcl``) stitches the scan chains by location on that
placement. The placement stage then goes on from these places with an
incremental timing-driven pass. Both runs below are on commit 291c709 with
the RTL changes of the work tree at the time, on one netlist (52,891
registers), and differ only in the strips.

Scan chains
-----------

Each scan flop's domain is found by following its clock pin back through
buffers, inverters and clock gates to its port. A domain with n flops gets
ceil(n / 500) chains, numbered core_clk first, then cfg_clk, then dma_clk, as
the shift constraints number them. The flops of a domain are cut by x into
one strip a chain, and each chain runs north through the west half of its
strip and south through the east half, so both of its ends lie near the scan
pins on the south edge. A synchronizer's first stage that would end a chain
is moved one place back. The scan output is driven by a buffer beside the last
flop, which replaces the tie cell and buffers that held it at 0 in the RTL.

==========  ======  ======  ==================
Domain      Flops   Chains  Flops a chain
==========  ======  ======  ==================
core_clk    51,645  104     454 to 497
cfg_clk     92      1       92
dma_clk     1,154   3       384 to 385
Total       52,891  108
==========  ======  ======  ==================

The chains need 108 scan ports, so ``SCAN_CHAINS`` in ``rtl/lce.v`` is 108
for this netlist. At 106 the stage stops with "The flops need 108 chains and
the block has 106 scan inputs". The 217 south pins east of ``core_clk`` no
longer fit at the 1.296 um pitch, so ``flow/pins.tcl`` closes that pitch to
1.04 um. Every scan flop's data output is QN, so each chain inverts once a
flop, and ``scan_chains.tsv`` lists that count. repair_design buffers
``scan_en`` by slew, with 2,835 buffers and inverters and no net over 64
loads.

``make check-floorplan`` now reads the chain list and traces every chain back
from its scan output through the layout. It passes all 28 items:

.. code-block:: text

   PASS scan_enable_tree       2835 buffers and inverters, widest net 64 loads (at most 128)
   PASS scan_chain_list        108 chains listed for 108 scan ports, 0 unread lines, 0 faults
   PASS scan_chain_lengths     at most 500 flops a chain, 0 faults
   PASS scan_chain_domains     104 core_clk, 1 cfg_clk and 3 dma_clk chains, 0 faults
   PASS scan_chain_ends        no chain ends on a synchronizer's first stage, 0 faults
   PASS scan_chains            52891 of 52891 flops on chains, 52891 stitched, 0 faults against the list

``make check-floorplan-case`` applies ``tests/cases/scan_chains_bad.sed`` to
the list (chain 0 at 612 flops, the cfg_clk chain ending on
``u_cfg_rst_sync.first_stage``, the last dma_clk chain put in core_clk), and
the check fails it on all three:

.. code-block:: text

   FAIL scan_chain_lengths     at most 500 flops a chain, 1 faults {chain 0 listed with 612 flops}
   FAIL scan_chain_domains     104 core_clk, 1 cfg_clk and 3 dma_clk chains, 2 faults {chain 107 listed on core_clk, the constraints time it on dma_clk} ...
   FAIL scan_chain_ends        no chain ends on a synchronizer's first stage, 1 faults {chain 104 listed as ending on u_cfg_rst_sync.first_stage$_DFF_P_}
   FAIL scan_chains            ... 2 faults against the list ...

With the chains stitched, ``make early`` judged the scan ports for the first
time and failed them: 108 inputs and 108 outputs had no port delay in func,
and the two false paths on them matched no path, since a port without a
delay starts or ends none. The func constraints now give each scan port a
delay on its chain's clock, numbered as in shift, and keep the false paths.
The floorplan check reads the chain counts of cfg_clk and dma_clk from both
modes' constraints and stops where they differ. ``make early`` then ends in
SIGNOFF PARTIAL:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 522 s
   PASS  constrained  19 of 19 items passed, 523 s
   PASS  sdc          24 of 24 items passed, 525 s
   figures: timed_endpoints=2.2167e+05 exceptions=8 excepted_endpoints=228 max_delays_ns=0.851

Port register strips
--------------------

In the first placement ``u_flush.log_awaddr[33]`` stood far enough from the
east edge that its output path took nine repeaters and missed by 71 ps. The
registers that drive a west, east or lookup port, or that a port drives
(through buffers and inverters, or through one cell whose output goes to
data inputs alone, as for a synchronous reset or an enable), are now members
of a placement region 20 um deep along their edge. The lookup strip lies
under scoreboard bank 0. The regions bind only their members.

=====  ============  ==============================
Edge   Registers     Strip (um)
=====  ============  ==============================
West   1,112         2.16 to 22.16, full height
East   1,741         431.44 to 451.44, full height
North  6             41.31 to 88.75, 162.80 to 182.80
=====  ============  ==============================

=================================  ==============  ==============
Figure, placed, func at SS         Without strips  With strips
=================================  ==============  ==============
WNS (ps)                           -67.4           -12.2
TNS (ps)                           -947            -164
Worst hold slack, ideal (ps)       -3.6            -3.2
``log_awaddr[33]`` slack (ps)      +48             +130
Standard cells                     146,211         147,764
Area with macros (um2)             54,983          55,252
=================================  ==============  ==============

The worst path of both runs is logic inside a unit: without the strips
``u_barrier.slot_id[0]`` (28 gates, 800 ps of logic), with them the CRC terms
that ``u_ingest`` now computes from ``ing_tdata`` in the cycle of the input
(340 ps of input budget and 376 ps of logic). The difference in WNS therefore
includes the variation of placement between two runs, while the port paths
gained by the strips in both.

Not checked: the shift mode's hold on the chains, which needs the clock
trees, and the chains on the RTL that closes the long paths, whose register
count sets ``SCAN_CHAINS`` again.
