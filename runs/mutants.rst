Mutation survivors
==================

The sign-off command's mutation check passed on the RTL and bench of commit
1b35d49 (``make ci`` on commit f71865c), with two of the 30 mutants drawn
over all modules surviving and all 20 in control logic caught.

==========  ===========================================================  ==============================
Survivor    Change                                                       Outcome
==========  ===========================================================  ==============================
23          ``rtl/lce_scoreboard.v``: the release's bank stuck at 0 in   killed by a new case in the
            the test of which in-flight inserts it waits for              lookups run
19          ``rtl/lce_barrier.v``: bit 0 of a slot's state stuck at 1    equivalent under legal
            in the test of whether log responses are owed                 stimulus, stays
==========  ===========================================================  ==============================

Repaired RTL
------------

On the RTL and bench of commit b96f6b4 (``signoff run --only
lock,design,bench,mutants,coverage -j 3``) the check caught 28 of 30 and all
20 control mutants. Survivor 19 is the one below. Survivor 25 is new:

==========  ===========================================================  ==============================
Survivor    Change                                                       Outcome
==========  ===========================================================  ==============================
25          ``rtl/lce_scoreboard.v``: ``bank_one_older`` inverted, so    killed by a new case in the
            when both banks' releases can read, the younger goes first   lookups run (section
                                                                         "Survivor 25")
==========  ===========================================================  ==============================

Survivor 23
-----------

By the specification's "Scoreboard" section a release waits for the
in-flight inserts of its own bank, set and tag that were queued before it.
The mutant compares the entries' banks with bank 0, so a release in bank 1
skips that wait. Its one effect that shows at the ports is in a full set:
the design lands the second insert of a key first, finds the set full and
counts overflow, so every lookup answers blocked until the next release,
while the mutant releases first and the insert takes the freed way. The
lookups run now builds exactly that case. It fills one set of bank 1 with
four keys, holds a second insert of the last key third in the in-flight
buffer behind lookups in every cycle, answers the key's first install eight
cycles after the second record's last beat, and from 64 cycles later checks
that ``OVERFLOW_COUNT`` and ``STATUS.OVERFLOW`` read 1 and that unrelated
keys answer blocked. On the mutant the run fails at edge 5377 in both
simulators, and it failed on seeds 2 to 9 too. With the case in (commit
e0c34e2), the check caught 29 of 30 and all 20 control mutants.

Survivor 19
-----------

The mutation hits the comparison "state is open" of one slot (slot 2 in the
netlist that the check builds), so a free slot whose last transaction
appended records looks owed. The design and the mutant then differ only
when a log write response for that slot arrives while the slot is free. No
legal stimulus gives one:

- a slot is freed only after every log response of its records has
  returned (specification, "Transaction slots");
- the log slave returns one response for each accepted AW and no other, and
  the engine does not guard against a response with no write outstanding
  (interface, "Log and home, AXI4 write masters");
- a core reset also resets the fabric side of both masters, so no old
  response returns after it (specification, "Reset of one domain alone").

A scratch bench outside the project that forced an error response for slot
2 on an idle engine saw the mutant set ``ERROR.LOG_WRITE`` and the design
not. That response breaks the interface, so the bench does not send it, and
the survivor stays listed.

Throughput repairs
------------------

On the RTL and bench of commit 44752f7 the check caught 27 of 30 and 19 of
20 control mutants. Besides the two survivors above (now numbered 18 and
25), two were new:

==========  ===========================================================  ==============================
Survivor    Change                                                       Outcome
==========  ===========================================================  ==============================
24          ``rtl/lce_scoreboard.v``: the release's bank stuck at 0 in   killed by a reworked case in
            the test of which in-flight inserts it waits for              the lookups run
109         ``rtl/lce_flush.v``: a slot's count of unmatched first       killed by a new case in the
            halves never falls after a dropped response                   aborts run
==========  ===========================================================  ==============================

Survivor 24 is survivor 23 above. Since a waiting insert now goes ahead of a
release of its bank, the release overtakes an in-flight insert only when the
release queue is full, so the case fills it: the key's first install and
seven installs of other bank-1 sets of the same partition are answered in
eight consecutive cycles after the key's second record, and the bench leaves
out one lookup for each waiting insert so that bank 1 is free for a cycle
while the queue is full. The design lands the insert first and the set
overflows; the mutant releases first. The mutated comparison covered one
in-flight entry only, so the case runs four times, with zero to three other
bank-1 inserts ahead of the key's, to place it in each entry. It fails on
the mutant with ``STATUS.OVERFLOW reads 0`` and a key answered clear that
must answer blocked, on seeds 2 to 6 too. The case rests on timing: moved by
hand, the free cycle catches the mutant from m + 14 to m + 17 after the
second record's last beat at m, and the bench uses m + 16. The four passes
reach the four entries only because entries are taken lowest first, which
no document states.

Survivor 109 hit one slot (55) of 64, and no run wrote a two-burst record in
every slot. The aborts run now sends 66 one-record transactions of five to
eight beats with their completions held until all 64 slots are open, checks
at the log AWIDs that every slot wrote a record in two bursts and that
``STATUS.OPEN`` reads 64, and then lets them complete. On the mutant slot 55
never resolves and the run fails with "engine not drained after 3000
cycles", as it does for copies that break slot 37 or 63.

With both cases in, the check caught 28 of 30 and all 20 control mutants,
with survivors 18 and 25 as argued above; coverage was 99.87% of lines and
99.86% of branches.

Survivor 25
-----------

The scoreboard reads one release a cycle, the one queued first when the
oldest releases of both banks can read (specification, "Scoreboard"). The
mutant reads the younger first. At the ports this moves only the edge from
which a released key answers clear, and the bench's general rule lets a
released key answer either way until 64 cycles after its install response,
so no earlier case failed on it. With a release of the other bank queued in
every cycle after the key's, the mutant holds the key's release until that
stream ends.

The lookups run now builds that case. It holds the installs of one key of
bank 0 and of 56 keys of distinct sets of bank 1, spread over the four
partitions, looks up the bank-0 key in every cycle, answers its install
first and the 56 others in the 56 cycles after it, and demands that the key
answer clear from 40 cycles after its install response. The lookups hold
the key's release until it has waited the limit of 16 cycles, after which
every other cycle has no lookup and offers bank 0 to it while a release of
bank 1 queued after it can read too.

==============================================  ==========================  ==========================
Run                                             RTL of commit fcc32bf       Mutant
==============================================  ==========================  ==========================
Lookups run, seeds 1 to 8, Verilator            pass; first clear answer    fail; first clear answer
                                                22 cycles after the cause   62 cycles after the cause
Lookups run, seed 1, four states                pass                        fail, 11 errors
==============================================  ==========================  ==========================

The mutant in the table negates the condition of line 213 of
``rtl/lce_scoreboard.v``, which sets ``bank_one_older``, and ran with the
bench of commit a539171.
With the case in, the sign-off command's checks ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` passed on commit a539171 (``signoff
run --only lock,design,bench,mutants,coverage -j 6``). The mutation check
caught 29 of 30 mutants and all 20 in control logic; its mutant 25, which
inverts ``bank_one_older`` where ``release_bank`` uses it, was caught by the
lookups run. Survivor 18 is survivor 19 above and stays. Coverage was
99.74% of lines (1,522 of 1,526) and 99.71% of branches (698 of 700).
