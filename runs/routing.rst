Detailed routing and the first sign-off timing
==============================================

``make gds`` takes the globally routed layout through ``flow/route.tcl``
(detailed routing, repair on extracted wires, fillers) and
``scripts/gds_merge``. Three layouts were routed. Each sign-off figure
below comes from ``signoff run`` on the named layout.

First route, SS alone
---------------------

Run ``route_first``: commit b3756c1, 8 threads. The router finished with no
violation, and the GDS merge with no cell missing beyond the three SRAM
abstracts. The flow's own figures on extracted wires were setup +28.8 ps and
hold +8.8 ps in func at SS, with 57,778 um2.

``signoff run --only slack,electrical,clocks`` on this layout ran func at
SS, TT and FF, and was stopped in shift after 70 minutes, so shift, clocks
and the verdict were not reached. Its timing files gave:

======  ==============  ==================  ==============================
Corner  Setup (ps)      Hold (ps)           Slew limit misses
======  ==============  ==================  ==============================
SS      +36.5           +8.7                236 pins
TT      +148.0          -11.5 (247 ends)    10 pins
FF      +196.9          -38.6 (5,581 ends)  0
======  ==============  ==================  ==============================

Two causes stood out.

- 207 of the 236 slew misses at SS were the scan enable pins of flops and
  clock gates (up to 449 ps against the cells' 320 ps). The func
  constraints hold ``scan_en`` at 0 by case analysis, and the layout read
  them so, which kept the enable's tree out of every repair.
- The layout timed hold at SS alone. At FF, 4,519 of the failing ends were
  in the partitions, most at the ring macros' write data pins (worst
  ``gen_part[0].u_partition.gen_lane[3].u_ram.u_macro/wd_in[28]`` at
  -38.6 ps), 508 at the pass-through's first stage and 282 at ingest's
  landing register.

Scan enable left free
---------------------

Run ``route_scan_free``: commit 0bc6cbb, 8 threads. The stages read the
func constraints without the case analysis on ``scan_en``, so repairs
buffer its tree for slew and pad the shift paths for hold. Setup +30.3 ps and hold +0.5 ps at SS after routing,
169,201 cells in the DEF, SLVT 11.0%. A full ``signoff run`` on this layout
was started to see the checks beyond timing.

Hold at both corners
--------------------

Run ``route_corners``: commit 6324bec, ``make gds VARIANT=corners
THREADS=4``. Every stage reads the SS and FF Liberty as two corners, so the
hold repairs work at both.

=============================  ==========  ==========  ==========  ==========
Figure, func                   Placed      Clock       Global      Routed,
                               (ideal)     trees       route       extracted
=============================  ==========  ==========  ==========  ==========
Setup at SS (ps)               +20.2       -10.5       +3.1        +2.2
Worst hold, SS and FF (ps)     -2.9        -18.4       -0.2        0.0
Area with macros (um2)                     58,964      59,975      60,483
=============================  ==========  ==========  ==========  ==========

The hold repair after the clock trees added 33,013 buffers, and global route
10,710 more, which took the DEF to 202,195 cells (SLVT 10.2%). The clock
tree's figures are before the repairs of later stages. The router left no
violation. Which paths took the hold buffers was not broken down.

Full sign-off of the scan-free layout
-------------------------------------

The full ``signoff run -D variant=trial -j 4`` on the layout of
``route_scan_free`` ran for 1 h 42 min and was stopped before its last
checks (clocks, crossings, routing, ir, sdc, constrained, exceptions,
macros) had reported, to free the machine for the next layout. What it
reported:

===========  ======  ==========================================================
Check        Result  Note
===========  ======  ==========================================================
size         pass
structure    fail    11 constant outputs and 2 unread inputs not listed
design       pass
bench        pass
coverage     pass
equiv        pass    compared with scan_en at 0, scan_out left out
rtl          pass    312 of 163,797 compare points rest on random cycles
gatesim      pass
lvs          pass    SRAMs as black boxes; no device extraction on asap7
mutants      pass    one survivor
placement    pass
drc          pass    212 of 1,058 windows; markers of 13 rules that stock
                     blocks break too are not judged
grid         pass
power        pass    SRAM power only as stated, so an estimate
electrical   fail    976 ports meet logic with no buffer
parasitics   pass
slack        fail    hold in func and shift at SS, TT and FF (below)
corners      pass
===========  ======  ==========================================================

============  =====================================  ====================================
Hold          func                                   shift
============  =====================================  ====================================
SS            -5.9 ps, 25 ends (``ing_tdata`` to     -80.3 ps, 59 ends (``scan_in[94]``
              ``u_ingest.m_data``)                   to the chain's first flop)
TT            -11.6 ps, 571 ends                     -60.3 ps, 606 ends
FF            -38.1 ps, 8,313 ends (ring macro       -51.6 ps, 8,349 ends
              write data)
============  =====================================  ====================================

Setup was met in every mode and corner, and no pin broke the slew limit.
The FF misses were already taken up by ``route_corners``. The shift misses
from ``scan_in`` came from the func constraints' false paths on the scan
ports, which kept those paths out of the layout's hold repair. The
structure misses are the log master's AWADDR[5:0] and AWLEN[7:3], which are
always 0, and BRESP[0] of both masters, which is not read.

Scan ports timed and every port buffered
----------------------------------------

Run ``route_scan_ports``: commit 1647b68, 8 threads. The stages take back
the false paths on the scan ports, so hold from ``scan_in`` is repaired.
Setup +2.7 ps and hold 0.0 ps at SS and FF after routing, 196,694 cells,
59,983 um2.

Run ``route``: commit db6c01f, 8 threads. Placement puts a buffer on every
switching port (1,346 input and 1,895 output buffers) and the repairs keep
them, and the sign-off configuration lists the 13 structure items with
their reasons.

=============================  ==========  ==========  ==========  ==========
Figure, func                   Placed      Clock       Global      Routed,
                               (ideal)     trees       route       extracted
=============================  ==========  ==========  ==========  ==========
Setup at SS (ps)               +18.8       -7.4        +2.1        +0.5
Worst hold, SS and FF (ps)     +6.4        -1.8        -0.3        +0.1
Area with macros (um2)         55,787      58,864      60,435      60,878
=============================  ==========  ==========  ==========  ==========

The router left no violation, the GDS merge no missing cell, and the DEF
has 205,776 cells (SLVT 9.4%). The flow's setup margin after routing is
thin; in the earlier sign-off runs, setup at SS read 8 ps better than the
flow's own figure.

Full sign-off of the routed layout
----------------------------------

``signoff run signoff/lce.toml -j 6`` on the layout of run ``route``
(commit db6c01f, files in ``build/flow/base``):

===========  ======  ==========================================================
Check        Result  Note
===========  ======  ==========================================================
size         pass
design       pass
structure    pass    with the 13 listed ports
bench        pass
coverage     pass
equiv        pass    compared with scan_en at 0
gatesim      pass
mutants      pass    one survivor
rtl          pass
crossings    pass
drc          pass    on a sample of windows, as before
lvs          pass    SRAMs as black boxes
power        pass    SRAM power only as stated, so an estimate
grid         pass
placement    pass
electrical   pass    every switching port has its buffer, no slew miss
parasitics   pass
slack        fail    hold alone, below
corners      pass
===========  ======  ==========================================================

========  =====================================  ======================
Hold      func                                   shift
========  =====================================  ======================
SS        -5.1 ps, 2 ends (``ing_tdata[39]`` to  -5.1 ps, 3 ends
          ``u_ingest.m_data[39]``)
TT        -5.1 ps, 3 ends                        -5.1 ps, 4 ends
FF        -2.8 ps, 54 ends (``ing_tdata[131]``)  -2.8 ps, 59 ends
========  =====================================  ======================

Setup was met in both modes at every corner. The misses are all port paths
from ``ing_tdata`` into the landing register, where the layout's own
extraction read the hold as met (+0.1 ps worst), so its repair, which aims
at 0 ps, stopped a few ps short. They stand in ``signoff/pending``. A hold
margin in the layout's repairs, or an ECO stage on the routed database that
pads these paths, is the next step; neither was run. The checks that had
not reported when this record was written (clocks, routing, ir, sdc,
constrained, exceptions, macros, levels, goals, faults, record) are not
judged here.
