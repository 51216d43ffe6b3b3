Log commit engine integration notes
===================================

The log commit engine is delivered as one hard block, ``lce``, in two outline
revisions (``base`` and ``short``) with the same netlist. This page lists what
the chip top must provide around it. Ports and registers are in the interface
description ("Log commit engine interface").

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
wide (108). Each chain stays in one clock domain: chains 0 to 103 run on
core_clk, 104 on cfg_clk and 105 to 107 on dma_clk. The chain list with each
chain's domain and length is written by the flow with the layout. Each scan
flop's data output is QN, so a chain inverts once a flop; the list gives the
count.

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

The block's grid ends at M7, where VDD and VSS are pins as straps. M8 and M9
belong to the top. The block's static IR drop is computed with the top's M8
straps, a VDD and VSS pair every 20 um, as its feed points. The top must
place its M8 straps at that pitch over the block, and the drop inside the
block adds to the top's own.

Pins and outline
----------------

=========  ===================================================================
Edge       Pins
=========  ===================================================================
west       Ingest, completion, pass-through input (in the middle), lane 0 to 3
           bits in the upper half and lane 4 to 7 bits in the lower half
east       Log and home masters, pass-through output (in the middle), in the
           same lane order
north      Lookup, above scoreboard bank 0
south      Registers, clocks, resets and scan, with ``core_clk`` in the middle
=========  ===================================================================

No pin lies in the top 6% of the west or east edge of either revision, and every
west and east pin is below 90.2% of the base revision's height. The ``short``
revision keeps the die width, the south edge and every west, east and south
pin exactly in place. Its north edge is 4% of the base height lower, and its
north pins keep their x positions.

Signals use M1 to M7 inside the block. Routing of the top over the block is
limited to M8 and M9.
