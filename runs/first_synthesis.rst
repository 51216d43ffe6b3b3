First synthesis
===============

The first synthesis of the complete RTL (``make synth`` on commit 07a579e,
with the top, barrier and scoreboard RTL still in the work tree and the
applier changed there) gave 132,486 cells, of which 52,022 are registers and
41 are SRAMs, in 48,972 um2 with the macros (23,457 um2 of standard cells).
By the synthesis estimate of the layout the clock is missed by 38 ps.

Cells by unit
-------------

The count by unit comes from ``make synth-counts``, which keeps every module
apart. That netlist has 4.4% more cells than the flat one, since no logic is
shared across the module borders. Each partition holds its eight ring macros.

==================  ======  ========  ========  ==========
Unit                Copies  Cells     Flops     Area (um2)
==================  ======  ========  ========  ==========
lce_partition       4       65,945    37,884    36,355.8
lce_apply           1       28,096    5,129     4,059.6
lce_scoreboard      1       16,124    2,638     4,898.1
lce_barrier         1       12,078    2,209     1,740.6
lce_ingest          1       8,417     1,884     1,263.8
lce_flush           1       3,483     821       501.3
lce_passthru        1       2,886     1,152     463.9
lce_csr             1       1,228     299       168.9
lce_sync            3       12        6         2.0
top                 1       94        0         7.5
Total                       138,363   52,022    49,461.4
==================  ======  ========  ========  ==========

A partition is 16,486 cells and 9,471 flops, most of them in the 512-bit
entries of its staging buffer. The flat netlist is 20% above the 110,000
cells that one ASAP7 level of the sign-off command fits on this machine, and
the plan's rule then takes the partition count down one step.

Partition count
---------------

``NUM_PARTITIONS`` stays 4, against that rule. By the counts above, P = 3
would still be about 113,000 cells (one partition less), so the rule would
go on to P = 2, and either count fails the specification's throughput goal
of 940 ingest beats per 1,000 cycles. Each ring's single port takes one
append in three cycles (the three-cycle rotation of the specification's
"Ring and schedule"). The workload's transaction is four records of four
beats, one record for each of four partitions by the key hash. With three
or two rings, one ring gets two of the four records, so 8 beats wait for
24 cycles of appends and the transaction takes at least 24 cycles for 16
beats: at most 667 beats per 1,000 cycles. The workload run at P = 3 and 2
then measured about 530 (section "Throughput at fewer partitions" below).

The consequence is the size of the one sign-off level: 129,734 synthesized
cells at P = 4, above the 110,000 that the requirements give as the fit of
one ASAP7 level on this machine. The whole sign-off runs at this size, and
the planned size is corrected to the measured one.

Throughput at fewer partitions
------------------------------

The workload run of the testbench (``+test=workload``, seed 1, 8,000 cycles
of warm-up, then 8,500 measured, write responses after 200 cycles) was
repeated on copies of the RTL with ``NUM_PARTITIONS`` at 3 and at 2, and on
the RTL itself at 4.

===  =============================  ===========  =========
P    Ingest beats per 1,000 cycles  Goal (940)   Testbench
===  =============================  ===========  =========
4    941.2                          pass         pass
3    526.9                          fail         fail
2    533.6                          fail         fail
===  =============================  ===========  =========

Verilator and the four-state simulator gave the same three figures. The
figures at 3 and 2 lie below the bound of 667 reasoned above. At 3 and 2 up
to 40 of the 64 slots were open, against 64 at P = 4, so the slots did not
hold ingest back.

The RTL elaborates at 3 and 2, but the testbench fails there. Its model
places each record by the four-way key hash, while the engine folds the hash
onto fewer rings (value 3 onto ring 0 at P = 3, bit 0 alone at P = 2). The
first log write check fails at edge 105, and the run stops at 25 errors
(edge 426 at P = 3, edge 285 at P = 2), before the measured window:

.. code-block:: text

   ERROR 89.886 ns edge 105: log record write of partition 0 entry 1 differs from the record in beat 0
   BENCH FAIL: 25 errors in run workload

The figures above come from runs with ``+error_limit=1000000``, which go on
past the errors. Ingest beats are counted at the port, and the write slaves
answer every burst with OKAY after 200 cycles whatever the model finds, so
the figure does not depend on the failed checks. Such a run then ends at the
watchdog (edge 46,500), because the model never sees the engine drained.

The runs at 3 (and likewise at 2), from the repository root:

.. code-block:: sh

   sed 's/NUM_PARTITIONS = 4,/NUM_PARTITIONS = 3,/' rtl/lce.v > build/h1/p3/lce.v
   make build/h1/p3/obj/bench BENCH_DIR=build/h1/p3 BENCH_JOBS=4 \
       BENCH_RTL="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
       | sed 's#rtl/lce.v#build/h1/p3/lce.v#')"
   build/h1/p3/obj/bench +test=workload +seed=1 +period_ns=0.851 +error_limit=1000000

The run at 4 is the workload run of ``make bench`` (``+test=workload
+seed=1 +period_ns=0.851``).

Flops and scan chains by clock domain
-------------------------------------

``make scan-plan`` counts the scan flops of the placed layout by the clock
port that reaches each one, through buffers and clock gates.

==========  ======  ===================================
Domain      Flops   Chains of at most 500 flops
==========  ======  ===================================
core_clk    50,776  102
cfg_clk     92      1
dma_clk     1,154   3
Total       52,022  106
==========  ======  ===================================

The RTL has ``SCAN_CHAINS`` = 80, so the plan stops with "The flops need 106
chains and the block has 80 scan inputs". With the chains of cfg_clk and
dma_clk last, the shift constraints give the first 102 scan ports to
core_clk.

Settings
--------

Synthesis keeps every register of the RTL with its polarity, keeps the 329
clock gates that the RTL instantiates, and bars the flops without a scan
twin (``tools/README.rst`` gives the settings). It rebuilds logic
that the RTL writes link by link, which on the RTL of the first placement
took the estimate from -162 ps to -97 ps (the run record "CRC-32C steps in synthesis" covers
the CRC steps).

Not checked yet: equivalence of this netlist to the RTL.
