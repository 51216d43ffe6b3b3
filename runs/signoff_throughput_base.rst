Sign-off of the base revision after the throughput repairs
==========================================================

``make signoff VARIANT=base THREADS=8 SIGNOFF_JOBS=6`` ran on the checkout of
commit d7e010d that had built both layouts from an empty build folder (run
record "Hold correlation of the ECO"), brought to commit d14ed9a, whose
pending list no longer holds the base's two hold rows. The layout stages
found their inputs unchanged but for the ECO script's comment; the ECO ran
again and wrote the same final DEF (same MD5), and the GDS was kept. The
sign-off command (``--record``, ``-j 6``) started at 18:11 and ran its
timing runs one mode and corner at a time, then the constraint audit
(``shift`` about 19:57 to 21:07, ``func`` 21:07 to 22:27), and ended after
16,765 s of checks, at about 22:51, with:

.. code-block:: text

   SIGNOFF OPEN lce-base (not signed off): 27 passed; open: size; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Checks
------

==============  ======  ===============================================================
Check           Result  Figures and notes, from the run's log and report
==============  ======  ===============================================================
lock            pass    limits equal the specification's
size            open    134,075 logic cells against 126,000, on row ``lce:size:cells``
structure       pass    7 of 7 items
design          pass    14 of 14 items
bench           pass    17 of 17 items
coverage        pass    3 of 3 items
equiv           pass    ``scan_en`` at 0, scan outputs not compared
gatesim         pass    24 of 24 items
mutants         pass    survivors 18 and 25 (run record "Mutation survivors")
rtl             pass    311 of 166,137 compare points rest on 20,000 random cycles,
                        not on a proof
crossings       pass    3 of 3 items
drc             pass    226 of 1,128 windows; 136,387 markers in 14 rules that
                        stock blocks break are not judged
lvs             pass    metal and vias traced to the cells' pins; the kit has no
                        LVS deck
power           pass    298.3 mW at TT on the workload, 100% of 731,833 pins
                        annotated
grid            pass    7 of 7 items
placement       pass    4 of 4 items
electrical      pass    13 of 13 items
parasitics      pass    3 of 3 items
slack           pass    36 of 36 items
corners         pass    11 of 11 items
ir              pass    2.61% on VDD, 2.75% on VSS (at most 3%)
exceptions      pass    3 of 3 items
constrained     pass    19 of 19 items
clocks          pass    22 of 22 items
sdc             pass    24 of 24 items
macros          pass    15 of 15 items
routing         pass    0 opens of 181,296 signal nets, 0 shorts, 0 rule
                        violations, no net above M7
goals           pass    941.1 beats per 1,000 cycles, die 107,831 um2, lookup
                        latency 3 cycles
==============  ======  ===============================================================

Its 15 figures are the ``lce-base`` rows of ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_ingest_beats_per_kcycle=941.1 bench_lookup_latency_cycles=3
   synth_cells=1.333e+05 die_area_um2=1.0783e+05 core_area_um2=1.0485e+05
   cell_area_um2=32167 wire_length_um=2.4212e+06 power_mw=298.3
   period_ns=0.851 setup_slack_ns=0.016262 hold_slack_ns=0.00392
   timed_endpoints=2.2518e+05 exceptions=8 excepted_endpoints=232
   max_delays_ns=0.851

Timing
------

- Setup at SS, +16.3 ps, is on the input ``ing_tdata[140]`` to a CRC term
  (``u_ingest.m_low_term[88]``); output setup +82.1 ps (``home_wdata[7]``).
- Hold at FF, +3.9 ps, is a scan hop into the staging buffer register
  ``gen_part[0].u_partition.gen_stage[2].data[32]``, in both modes; the ECO
  had padded it to 9 ps of its own extraction. Output hold at FF +54.5 ps
  (``log_wdata[176]``).

The routing check tiled the die, and re-checked the markers that its first
tiles showed along their cut edges with shifted tiles, which took from
about 18:16 to 22:51 in all. It found no violation.

Project checks
--------------

``make signoff`` then ran the project's own checks, each followed by its bad
case, until 23:08. All passed, and each bad case failed as it must: the
floorplan check (53.5% of 104,845 um2), the routing check (0 unrouted and
0 open of 181,250 signal nets), the rate bench (33 rates, 29 passed, the
four listed misses), the SLVT share, the four-state bench runs, the scan
shift of every chain, the hold cells (18,789) and the clock report (core_clk
303.7 ps mean at SS, 55.6 ps spread at the registers). The target exited 1
with ``signoff: base failed: sign-off``, because it passes only on SIGNOFF
PASS and the command's verdict is SIGNOFF OPEN on the size row.

The short revision has not had a whole sign-off of its layout of commit
d7e010d.
