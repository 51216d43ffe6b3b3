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

Not judged yet on this layout: sign-off's timing, slew, clocks and the
other checks.
