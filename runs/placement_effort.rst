Placement at high repair effort
===============================

Three placements of the full block after the RTL's long paths were
shortened, all with the scan chains stitched and the port registers held to
their edge strips, at 8 threads. Figures are setup and hold slack in func at
SS on placed wires with ideal clocks (``build/flow/base/place.log``).

Default repair on the shortened RTL
-----------------------------------

Run ``placement_default_effort``: commit 80432db without its last two
changes (the four CRC lane terms at ingest and the bank match of a landing
insert), with the flow of commit 1b35d49 except the repair settings. The
netlist had 128,847 cells and 52,941 registers. The RTL that gave +23.4 ps
on the same flow an hour before differed from this one only in the
expression of a landing insert in the scoreboard, so a small edit moved
the placed slack by more than 90 ps.

=================================  ==============  ==============
Figure                             Before repair   After repair
=================================  ==============  ==============
WNS (ps)                           -228.8          -70.1
TNS (ns)                           -117.4          -11.9
Ends that miss setup                               530
Worst hold slack (ps)                              3.6
=================================  ==============  ==============

The ends that missed after repair, by register (worst slack, count), as
``report_checks -format end`` listed them on the saved placement:

==============================  =======  =====  ==============================================
Registers                       Worst    Ends   Path
==============================  =======  =====  ==============================================
``u_ingest.m_low_term``         -70.1    32     ``ing_tdata`` after its 340 ps budget, header
                                                mask, eight XOR levels over 256 port bits
``u_scoreboard.inf_row``        -58.5    16     ``ins_set`` to the set's valid bits and the
                                                landing way, one cycle
``u_barrier.close_pick_slot``   -47.7    3      close pick over 64 slots
``u_flush.log_wdata``           -44.2    46     flush buffer select to the W port register
``u_apply.home_wdata``          -42.0    19     apply buffer head select to the W register
``u_barrier.cpl_queue``         -30.2    366    log response slot to the completion queue
other barrier, scoreboard,      -28.9    48     barrier slot states (28 ends), queue counts,
applier registers                               slot table address, overflow count
==============================  =======  =====  ==============================================

The repair's own messages gave the cause of the stop: "Room was not short
(41593 um^2 free, 140.7 % of the cells): further steps gained less than they
cost", and "some of the 561 ends that miss may be within reach". Only the
first group is bound by its port budget and logic depth alone.

Higher price of area and more repair rounds
-------------------------------------------

Run ``placement_effort``: the same saved placement before repair, repaired
with ``set_effort high`` and ``set_opt_config -area_per_period 10
-close_reachable 1``. Worst slack +11.5 ps, no failing end, for 0.4% more
cell area (55,291 um2 against 55,313 with the default repair, whose own
upsizing the higher price replaced). The settings went into
``flow/place.tcl``.

Four CRC lane terms at ingest
-----------------------------

Run ``placement`` on commit 1b35d49. The port-side CRC term of the low half
of a beat is split into four 64-bit lanes, each registered apart and XORed
into the CRC state in the next cycle, so each port path reaches 64 nearby
pins through six XOR levels in place of 256 pins through eight. The netlist
has 129,734 cells and 53,037 registers (96 more, for the lane terms).

=================================  ==============  ==============
Figure                             Before repair   After repair
=================================  ==============  ==============
WNS (ps)                           -33.4           +12.7
TNS (ns)                           -5.1            0.0
Ends that miss setup               414             0
Worst hold slack (ps)                              0.0
Placed cells (DEF, with taps)                      146,488
Design area (um2)                                  55,187 (54.7% of the core)
SLVT share                                         6.3%
=================================  ==============  ==============

The state path of the CRC, which takes the lane terms, met with 47.7 ps in
the default run and stays out of the failing list here. ``make
check-floorplan`` passes all 28 items, its bad cases fail as they must, and
``make early`` passes lock, placement, exceptions, constrained and sdc.

Not judged here: the clock trees' skew and latency, hold at the fast
corner, and timing on routed wires. Placement is the 5% bound of this
stage, which the run meets with 55.7 ps to spare.
