Records of two lengths
======================

Records of two lengths, loaded so that every ring takes both in turn, fell
short of the requirements' rate of min(P/3, 1) beats a cycle at three and
four partitions. At two and four partitions the bench alternates
transactions of four a-beat records with transactions of four b-beat
records, and at one and three it alternates the lengths record by record in
transactions of four. The bound is the lower of P/3 and the log master's
2(a + b) / (2(a + b) + 1). Three rows joined the rate bench (commit
35a7ef8) and a sweep of all 28 pairs at each partition count
(``make bench-rates-pairs``). They failed on the RTL of commit 1445bb4 and
pass on that of commit fcc32bf.

======================  ==============================  ======  ======  ======
Row                     Case                            Before  After   Bound
======================  ==============================  ======  ======  ======
``rates_p4_4x4t8_0``    4|8 beats, P = 4                941.1   959.9   960.0
``rates_p4_4x7t8_0``    7|8 beats, P = 4                952.4   967.8   967.7
``rates_p3_4x4-8_0``    4/8 beats, P = 3                922.9   960.0   960.0
``rates_p4_4x3t8_0``    3|8 beats, P = 4, sweep only    916.8   956.3   956.5
``rates_p4_4x6t8_0``    6|8 beats, P = 4, sweep only    949.3   965.5   965.5
======================  ==============================  ======  ======  ======

Beats installed per 1,000 cycles at the home port over the bench's window.
The other 107 cases of the sweep were within 0.1% of their bounds before and
after, and every other row of ``make bench-rates`` kept its figure within 0.4,
with 47 of 47 rates passed. Every sweep and bench case also checks every log
burst against its records and every completion.

Cause
-----

At four partitions flush read the ring only in its own turn. A record's
later beats then waited for that turn while append and apply left theirs
unused. This alone held the 6|8 and 7|8 cases. Below four partitions flush
already took those turns.

An eight-beat record fills its partition's eight-beat apply buffer, and it
can leave only once its CRC re-check has ended and its home write has
started. The apply turns that pass meanwhile were lost, because apply read
only in its own turn. Below four partitions the three-beat hold ahead of
the W jobs did not cover the 4/8 case at three partitions, where every ring
needs 96% of its turns at the bound.

Repair
------

Flush now takes unused append and apply turns at every partition count,
with its four-beat buffer at four partitions. For apply, the two partitions
that share a CRC check engine fill in different cycles, so each engine has a
third cycle where no own read arrives. The applier counts a rotation of six
cycles from core reset and gives that spare cycle to the low partition in
the first three and to the high partition in the other three. A partition
alone on its engine gets both cycles that are not its own. A partition
reads in such a turn when append and flush leave it unused, so a lost apply
turn is made up later. The buffer room now counts reads under way, and a
record's first beat is read only once the last beat of the record before has
reached the read register. The header then lands no sooner than the check
result of the record ahead, and at most one header lands before the applier's
hold is seen, as before.

Two trials in scratch copies of the RTL, run with the sweep, showed the
parts. With flush's turns alone, 3|8 and 4|8 at four partitions and 4/8 at
three still missed. With flush's turns and a one-beat hold at four partitions
in place of the spare turns, every pair passed at four partitions, for 2,048
more flip-flops. The spare turns add no buffer entry.

======================================  ===========  ===========
Synthesis                               Commit       Commit
                                        1445bb4      fcc32bf
======================================  ===========  ===========
Cells                                   133,337      134,682
Logic cells, buffers and ties aside,    132,890      134,155
by the size check's count
Flip-flops                              53,817       53,838
Worst slack, ideal clocks               -298.1 ps    -358.2 ps
======================================  ===========  ===========

The worst path before layout moved to the scoreboard's valid bits, which
the change does not touch. Both revisions were laid out again from the new
netlist (run records of their sign-offs).

Checks
------

Every testbench run passed in Verilator with seed 1 at four partitions
(workload 941.3, lookup latency 3). The mutation, coverage and equivalence
checks ran in the sign-off command.

A scratch copy of the rate bench, not kept in the tree, also compared every
beat of every home burst with the next beat of its partition's records, in
the order of the home AWs, over the sweep of all pairs at one to four
partitions: 1,510,585 beats, none wrong. With one expected beat changed
(``+home_fault=3000``) it reported that beat as wrong at each partition
count.

Not checked: no build below four partitions was synthesized or timed, and
below four partitions the testbench's other runs (error responses, resets,
lookups) were not run. The sign-off coverage check leaves the branch of the
spare-turn function that only a partition alone on its check engine takes
(``lce_apply``, below four partitions) uncovered at four partitions.
