Hold cells by class
===================

The routed layout of commit db6c01f met setup at every corner but carried
51,652 hold cells, a quarter of its 205,817 cells, and still missed sign-off's
hold check at the ingest ports by up to 5.1 ps. This record breaks the hold
cells down by the class of the pins that they pad, finds the cause of each
large class, and gives the fixes and the figures after them.

Breakdown
---------

``scripts/hold_cells`` (``make hold-cells``) follows each cell named
``hold*`` forward through buffers and inverters to the pins that it serves,
and counts it in the first class that these pins fall into. The layout of
db6c01f was rebuilt from that commit's flow for it (same netlist, same
figures as its run row ``route``).

===========================  ==============  ==============
Class                        db6c01f         run ``hold_d``
===========================  ==============  ==============
Ring macro inputs            11,799          2,016
Scoreboard macro inputs      3               0
Transaction table inputs     4               0
Scan shift paths (SI)        29,297          10,019
Port paths                   896             1,128
Register to register         9,653           997
All hold cells               51,652          14,160
Share of the cells           25.1%           8.4%
Hold cell area               4,156 um2       1,017 um2
Cells without fill and taps  205,817         168,280
===========================  ==============  ==============

Causes
------

The clock tree was read before any hold repair, on placed wires at SS, with
the tree of db6c01f and with trial trees built from its placement.

Ring macros. The flow took the macros' clock pins off their nets before the
tree was built and hung each one on the nearest leaf afterwards. A ring
macro's clock pin is at the far end of a 42 um macro in a row along the core
edge, 80 to 90 um from the nearest leaf, so the macros were clocked about
100 ps after their registers (core_clk registers at 350 to 400 ps, ring
macros at 400 to 485 ps), and every one of their inputs, which need 50 ps of
hold, took a chain. Left on their nets, the macros were balanced by the tree
builder itself: ring macros at 325 to 375 ps against registers at 325 to
375 ps.

cfg_clk. The tree builder balances each clock alone. cfg_clk, with 92
registers, had a mean arrival of 122 ps against 329 ps for core_clk, and the
two clocks trade data in the register file with no synchronizer, so every
path from cfg_clk into core_clk missed hold by up to 159 ps. That was most of
the register-to-register class.

Scan shift paths. The chains were stitched by place after global placement,
before the tree existed, so 23,788 of the 53,037 links joined flops on
different leaves. Read before repair, 8,051 scan inputs missed hold and
29,057 met it by less than 15 ps.

Repair aims. By default the repair also pads ends that meet hold narrowly.
At the route stage 27 failing ends took 5,981 cells that way.

Hold cells. The dont-use list barred the kit's HB delay cells with the rest
of the ``*xp*`` cells, so every fix was a string of buffers.

Fixes
-----

* The macros' clock pins stay on their nets through the tree build.
* The tree uses SLVT buffers up to x24 and a 60 ps slew at SS, which took
  core_clk's insertion delay from 352 to 381 ps to 291 to 332 ps by the tree
  builder's own figures.
* A chain of buffers at the cfg_clk pin delays its tree to core_clk's mean
  arrival at the registers (7 buffers, mean arrival 346 ps against 329 ps).
* After the tree is built, each chain is ordered by clock leaf, keeping its
  flops, its first and its last. Links across leaves fell from 23,788 to
  9,411.
* Every hold repair pads only the ends that miss its margin
  (``-hold_missed_only``), 0 ps before routing and 3 ps on routed wires.
* The HB delay cells are allowed. Of the 14,160 hold cells, 14,134 are HB
  cells.
* The registers behind the functional inputs get 15 ps more hold
  uncertainty in the layout alone (next section).

Port margin
-----------

Sign-off read ``ing_tdata[39]`` to ``u_ingest.m_data[39]`` at SS at
-5.1 ps, where the layout's own extraction read +9.7 ps. Each tool evaluates
the port budget's reference register itself: the layout took one clocked at
339.1 ps, sign-off one at 332.6 ps, and sign-off also clocked the capturing
register 6.8 ps later (366.1 against 359.3 ps). The gap of 14.8 ps, rounded
to 15 ps, is the margin that the layout now keeps at the 1,545 registers
behind the functional inputs. Paths between registers agreed within a few ps
in that run, so they keep 3 ps on routed wires.

Runs
----

======  =============================================  ===========  ========  ========
Run     Change                                         Hold cells   Setup SS  Hold FF
======  =============================================  ===========  ========  ========
route   commit db6c01f                                 51,652       +0.5 ps   +0.1 ps
hold_a  outline at 53%, macros on the tree, SLVT       61,358       +11.0 ps  +15.1 ps
        tree, cfg_clk delayed, HB cells, 15 ps hold
        margin on every end
hold_b  15 ps only behind the inputs, chains ordered   29,250       +10.4 ps  +3.5 ps
        by leaf
hold_d  repairs pad only missed ends, 3 ps on routed   14,160       +15.0 ps  +3.1 ps
        wires
hold_e  the ECO stage pads every end below 6 ps        16,718       +15.0 ps  +6.0 ps
======  =============================================  ===========  ========  ========

Slacks are the layout's own, on its extraction, after the ECO stage at SS, TT
and FF. Run ``hold_a`` showed that a margin on every end pads nearly every
scan link (33,406 cells after the tree alone), so the margin went to the
ports only.

Clock gates
-----------

The clock gates were not moved. The tree builder balances each gate's
subtree, so a gate that clocks many registers sits early in the tree: at SS
the enable path from ``gen_part[0].u_partition.stage_count[2]`` (clocked at
325 ps) to ``u_ingest.u_append_gate.u_icg`` (106 ps) has 233 ps of setup
skew. Setup is met there, and these paths cost no hold cells, so the gates
stay where the placer put them. This is listed as open.

Sign-off of run ``hold_d``
--------------------------

The full sign-off of the base layout of run ``hold_d`` met hold at SS and TT
in both modes, and at FF everywhere but 3 scan shift paths, which missed by
up to 0.4 ps (run record "Sign-off of the base revision"). The layout's
extraction had read them at +3.4 to +4.0 ps, so at FF sign-off is up to
4.4 ps stricter on paths between registers too. The ECO stage now pads every
end below 6 ps at SS, TT and FF: 2,558 HB cells on the base and 2,928 on the
short revision (run ``hold_e``), after which the three paths read +16 to
+18 ps in the layout's timing. Sign-off's slack check of the padded short
layout then met hold at every corner in both modes (+2.2 ps at FF). The
padded base layout has not been through sign-off. By class, run ``hold_e``
has on the base 2,036 ring macro cells, 12,508 on scan shift paths, 1,129 on
port paths and 1,045 between registers: 16,718 in all, 9.8% of its 170,838
cells.
