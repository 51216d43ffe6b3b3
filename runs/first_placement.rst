First placement
===============

The first full pass from the complete RTL to a placed layout (``make place``
on commit 07a579e, with the top, barrier and scoreboard RTL in the work tree
and the applier changed there) placed 149,268 standard cells and the 41
macros at 54% utilization. The worst setup slack in func at SS, on placed
wires with ideal clocks, is -192 ps, against an aim of -43 ps (5% of the
period). The paths that set it come from the RTL.

Outline
-------

The floorplan sized the core from the synthesized standard-cell area
(23,976 um2 by the cells' LEF), with 15% for the scan swap and repair:
(25,515 + 27,572) / 0.53 = 100,164 um2, rounded to a core of 449.28 x
224.64 um and a die of 453.60 x 228.96 um. Each macro row is 370.96 um,
which leaves edge strips of 39 um at this width. Placement and repair added
23% (52,022 flops swapped for scan flops, buffers and sizing), so the placed
standard cells take 29,453 um2 and the core ends at 54.4%, inside the
floorplan check's window of 53% +/- 3 points. That area would give a core of
103,712 um2. The outline is not fixed from this pass, because the netlist is
above the size at which the partition count goes down.

Results
-------

=================================  ==============  ==============
Figure                             Before repair   After repair
=================================  ==============  ==============
WNS, func, SS (ps)                 -368.3          -192.1
TNS (ns)                           -672.5          -376.0
Ends that miss setup                               4,203
Worst hold slack, ideal clocks                     -6.0 ps
=================================  ==============  ==============

A global route of a copy of the placement finds it routable. Its most
crowded spot asks for 118% of the tracks that detailed routing fills with
ease, and no part of the die asks for over 100%. The SLVT share is 6.7% of
the cells.

Checks
------

``make check-floorplan`` passes all 23 items (utilization, halos, macro
rows, orientation, grid and tracks, facing pairs, pin sides, layers and
heights, lane order, core_clk in the middle of the south edge, routing
layers, scan flops and their enable). Its first run failed ``scan_enables``
on 128 flops, because the check did not follow the enable through a clock
inverter (``CKINVDCx16``) that repair had put in the scan_en tree. The check
now follows it and counts the inversions. ``make check-floorplan-case``
shows it failing on the edits of ``tests/cases/floorplan_bad.sed`` (a macro
turned over, a west pin at 224 um):

.. code-block:: text

   FAIL macro_orientation      1 not R0 or MY {gen_part\[0\]...u_macro R180}
   FAIL macro_tracks           139 signal pins off the M4 tracks ...
   FAIL facing_pairs           2 macros whose pins face no 7.0 um channel ...
   FAIL pin_heights            1 west or east pins above 206.522 um (90.2% of the base die height 228.960 um) {ing_tdata[0] at 224.016}

``make early`` ends in SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing in both modes, in 459 s:

.. code-block:: text

   PASS  exceptions   2 of 2 items passed, 454 s
   PASS  constrained  19 of 19 items passed, 455 s
   PASS  sdc          24 of 24 items passed, 459 s
   figures: timed_endpoints=1.1381e+05 exceptions=8 excepted_endpoints=12 max_delays_ns=0.851

The two false paths on the scan ports match nothing until the chains are
stitched, which an early run allows.

Where the slack goes
--------------------

Over 3,300 of the ends that miss are reached from an AXI4 ready input. These
ports have a budget of 425 ps, and their paths then cross the die from the
east edge and run through up to eleven levels of logic to wide enables.

==============================================  ====================================  =====  =======  ======
Start                                           End (worst)                           Logic  Repeat-  Slack
                                                                                      cells  ers      (ps)
==============================================  ====================================  =====  =======  ======
``home_awready`` (3,202 ends)                   ``u_apply.home_awaddr[43]``           11     18       -192
``log_awready`` (61 ends)                       ``u_flush.addr_slot[3]``              9      9        -131
``log_wready`` (108 ends)                       ``gen_part[2]...flush_index[5]``      11     7        -118
``home_wready`` (21 ends)                       ``gen_part[3]...ab_count[3]``         7      10       -47
``u_ingest.m_data[110]``                        ``u_ingest.crc_state[3]``             13     3        -118
``u_scoreboard.look2_bank``                     ``u_scoreboard.overflow_count[9]``    21     7        -109
``u_barrier.cpl_queue_head[2]``                 ``u_barrier.fetch_status[1]``         16     3        -100
``gen_part[1].u_partition.ap_fill_valid``       ``u_apply.gen_engine[0].a_south[3]``  11     7        -95
``u_csr.marker_base_lo[12]``                    ``u_flush.log_awaddr[47]``            23     3        -76
``u_flush.log_awaddr[33]``                      ``log_awaddr[33]`` (port)             1      9        -71
==============================================  ====================================  =====  =======  ======

The ready inputs need a register, or a skid buffer, between the pin and the
logic that they steer. The internal paths need a stage more or shallower
logic: the CRC-32C steps of the ingest and of the applier's checking engines
each take a whole 512-bit step in one cycle, the scoreboard's overflow count
is updated in the cycle of the lookup compare, the barrier's completion
queue carries a long compare, and the flush adds the marker base to its
address in the cycle that it is used. The last row is a register whose
output has 355 ps to reach the east edge; its placement is the layout's to
mend.

Synthesis settings compared
---------------------------

A first pass, on the RTL as it stood before the last change to the
scoreboard and the applier, rebuilt only the XOR networks of the CRC steps.
Rebuilding all logic that the RTL writes link by link shortened the
barrier's search for a free slot (-164 ps as written, off the list after)
and the scoreboard's compare.

=============================  ================  ================
Figure                         XOR trees only    All rebuilt
=============================  ================  ================
Cells after synthesis          132,502           132,078
Synthesis estimate (ps)        -162              -97
WNS after placement (ps)       -215.4            -179.2
TNS after placement (ns)       -401.0            -398.4
=============================  ================  ================

In ``runs/runs.csv`` the commit ``07a579e+`` marks that commit with the RTL
changes of the work tree, the area is that of every cell and macro, and the
overflow is the router's trial on the placement.

Not run yet: scan stitching, clock tree, routing and equivalence. Hold is
read here with ideal clocks only.
