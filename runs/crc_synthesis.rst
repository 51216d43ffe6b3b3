CRC-32C steps in synthesis
==========================

The first trial syntheses of the ingest and the applier, each alone with
core_clk at 851 ps and no port budgets, missed the clock by more than 7 ns.
The latest paths ran through the CRC-32C step (``lce_crc32c``), which the RTL
writes as a loop of 512 one-bit steps. Read as written, synthesis kept the
step as a chain of 512 stages of XOR and choice, one per bit.

The step is linear, so each output bit is the parity of a fixed set of data
and state bits. Synthesis now rebuilds such networks as XOR trees (see
``tools/README.rst``). The RTL stays as it is.

=============  ==================  ======================  ========================
Unit           Setting             Cells (registers)        Slack by the estimate
=============  ==================  ======================  ========================
lce_ingest     as written          17,892 (1,353)           -7,515 ps
lce_ingest     XOR trees           6,306 (1,353)            +9 ps
lce_apply      as written          46,767 (5,111)           -7,830 ps
lce_apply      XOR trees           23,469 (5,111)           +1 ps
=============  ==================  ======================  ========================

The trees were first built from full-adder cells (``FAx1``), whose sum output
serves as a three-input XOR. In a trial placement of the units written so far
(the barrier and the scoreboard were not yet written), these cells set the
CRC paths of the ingest (-155 ps) and of the applier's checking engines
(-160 ps). With ``FAx1`` barred in synthesis the same paths read -54 ps and
-80 ps, for 1.5% more cells. Both figures are to be measured again on the
complete RTL, in the record of the first placement.

Unchecked: whether the equivalence checker proves the rebuilt trees against
the loop in reasonable time. It has not been run on this netlist yet.
