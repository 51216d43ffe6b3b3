# Quintet-LCE log commit engine

The log commit engine makes multi-key remote transactions of a persistent-memory
storage NIC durable before they are acknowledged. It takes records from the RDMA
transport over a 512-bit AXI4-Stream, checks their CRC-32C, holds their keys in a
scoreboard, appends them to four partition rings, writes them to a
persistent-memory log, writes a commit marker once a transaction is durable,
returns its completion, and then installs each record at its home address. A
576-bit bus of the packet buffer passes through on its own clock. The block is
one flat hard macro, `lce`, on ASAP7 at 1.175 GHz at the SS corner, with 41 SRAM
macros, in two outline revisions of the same netlist: `base`, and `short`,
which gives the top 4% of its height to the packet buffer to the north.

![Placed base revision, cells coloured by unit, commit fcc32bf](doc/img/lce_base.png)

More pictures of both revisions are in `doc/img/`: the routed wires
(`lce_base_routed.png`, `lce_short_routed.png`) and the global-route
congestion (`lce_base_congestion.png`, `lce_short_congestion.png`).

## Targets and results

The RTL was repaired after release 1.0 (run records "RTL repairs after
release 1.0", "Throughput repairs", "Throughput below four partitions" and
"Records of two lengths"), and both revisions were laid out again under the
same limits and die, every earlier pin in its place. The figures below come
from the RTL of commit fcc32bf, the rate bench of commit 6e5061c, the
testbench of commit a539171 (bench, coverage and mutant rows), and the
layouts that commit fcc32bf builds (`make gds`, base at `THREADS=8`, short
at 6, both from an empty build folder), whose ECO stage pads hold to 9 ps.
The project's own checks ran on both layouts. The base layout's whole
sign-off, `make signoff VARIANT=base THREADS=8 SIGNOFF_JOBS=6` on a clean
checkout of commit 19fa66b with an empty build folder, gave SIGNOFF OPEN with
only the size row open, and every project check that the target runs after
it passed; two earlier runs on the same layout gave no verdict
(run record "Sign-off of the base revision with two-length records"). The
short layout's whole sign-off, `make signoff VARIANT=short THREADS=8
SIGNOFF_JOBS=6` on a clean checkout of commit e64990f (same RTL,
constraints and flow), passed 18 checks with size open on its row and was
stopped for time in the constraint audit, with no verdict; its slack and
drop checks alone passed, and every project check passed on its layouts
(run record "Sign-off of the short revision with two-length records"). The
last short layout that finished a whole sign-off is that of commit d7e010d,
an earlier netlist (run record "Sign-off of the short revision after the
throughput repairs").
Timing is in `func` with 5% OCV. Setup, hold, IR drop and power figures are
estimates, because the SRAM macros are timed from their typical view
(0.7 V, 25 C) with a 10% derate in place of 5% at every corner, and drop and
power rest on the SRAM models and the macro powers that the kit's models
state.

| Target | Specification | `base` | `short` | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, only size open on its row | no verdict: the whole sign-off passed 18 checks with size open and was stopped for time in the constraint audit; slack and drop checks alone passed | `make signoff` at 19fa66b (netlist of fcc32bf); short: `make signoff` at e64990f, stopped, and `signoff run --only slack,ir` |
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.3 | 941.3 | sign-off bench, fcc32bf |
| Rates at one to four partitions | min(P/3, 1) beats a cycle, bounded by the log master | 47 of 47 cases and 112 of 112 pairs of record lengths, none listed; every log burst matches its records | same RTL | `make bench-rates`, `make bench-rates-pairs`, fcc32bf |
| Lookup latency | at most 6 cycles | 3 | 3 | sign-off bench, a539171 |
| Bench runs | all pass, in both simulators | 12 of 12 runs (17 items), four-state runs too | same RTL | sign-off bench, `make bench-four-state`, a539171 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.71% of branches | same RTL | sign-off coverage, a539171 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; 1 survivor listed | same RTL | sign-off mutants, a539171, run record "Mutation survivors" |
| Cells after synthesis | at most 1.5 x 84,000 = 126,000, buffers and ties aside | 134,155 (134,682 in all): missed by 8,155 | same netlist | sign-off size, fcc32bf |
| Die area | at most 110,000 um2 | 107,831 um2 (462.24 x 233.28 um) | 103,505 um2 (462.24 x 223.92 um) | specification, Floorplan |
| Placed utilization | 53% base, 58% short, within 1 point | 53.9% | 58.5% | `make check-floorplan`, fcc32bf |
| Setup, SS, estimate | met | +10.7 ps (flow +13.7 ps after the ECO) | +25.5 ps in the slack check alone (flow +10.8 ps after the ECO) | sign-off slack, layouts of fcc32bf |
| Hold, estimate | met | +3.7 ps at FF (flow +9.1 ps after the ECO) | +4.3 ps at FF in the slack check alone (flow +9.1 ps after the ECO) | sign-off slack, layouts of fcc32bf |
| Hold cells | a few thousand | 19,190 (10.7% of 178,703 cells) | 23,400 (12.7% of 184,025) | `make hold-cells`, fcc32bf |
| core_clk insertion, SS | about 300 ps | 311 ps mean, 51 ps spread at the registers | 307 ps mean, 59 ps spread at the registers | `make clock-report`, fcc32bf |
| Global-route overflow | none | 0 | 0 | global-route stage, fcc32bf |
| Router violations and open nets | none | 0 and 0 of 182,346 nets | 0 and 0 of 187,668 nets | routing stage, `make check-routing`, fcc32bf |
| SLVT share | at most 28% | 8.4% placed | 7.4% placed | `make slvt-share`, fcc32bf |
| Pins of the two revisions | west, east, south equal; north x equal | 3,272 pins agree | the same comparison | `make compare-pins`, fcc32bf |
| Scan chains | at most 500 flops, one domain each | 110 chains, 53,838 flops, every chain shifts | 110 chains, 53,838 flops | `make check-floorplan`, `make scan-sim`, fcc32bf |
| Equivalence to the RTL | proved | synthesized and routed netlists | routed netlist | `make equiv`, `make equiv-routed`, fcc32bf |
| DRC, power, grid, macros, electrical, IR drop, constraint audit, clocks, routing, goals | sign-off checks pass | all passed; IR drop 2.62% on VDD and 2.75% on VSS, 301.0 mW at TT | DRC, power, grid and electrical passed in the stopped whole sign-off; IR drop 2.02% and 2.44% in the drop check alone; macros, constraint audit, clocks, routing and goals not run on this layout | `make signoff` at 19fa66b; short: `make signoff` at e64990f, stopped, and `signoff run --only slack,ir` |

## What is closed and what is open

Closed at commit fcc32bf: records of any two lengths from 1 to 8, loaded so
that every ring takes both in turn, reach their rates at one to four
partitions (112 of 112 pairs). Four- and eight-beat records read 959.9 of
960.0 at four partitions (941.1 before) and 960.0 of 960.0 at three (922.9
before), and seven and eight beats 967.8 of 967.7 at four (952.4 before).
Flush takes unused ring turns at every partition count, and apply makes up
lost turns in its check engine's spare turn, with no buffer entry added (run
record "Records of two lengths"). Both revisions were laid out again from
the new netlist.

Closed at commit dc40eef: below four partitions, records of five to eight
beats reach their rates (for example 969.8 of 969.7 for four eight-beat
records at three partitions, 825.7 before, and 947.3 of 947.4 for records
of one and eight beats in turn), and the rate bench lists no miss (run
record "Throughput below four partitions").

Closed at commit d7e010d, for the netlist before commit fcc32bf: the whole
sign-off of each revision's layout gave SIGNOFF OPEN with only the size row
open (run records "Sign-off of the base revision after the throughput
repairs" and "Sign-off of the short revision after the throughput
repairs"), and every project check that `make signoff` runs passed on both
layouts.

Closed at commit 7af4bac:

- Three throughput faults: one-beat records with random keys held by the
  scoreboard's insert credit (841.1 of 888.9, now 888.9), records of six to
  eight beats holding the log master (557.6 of 969.7 for eight beats at four
  partitions, now 969.7), and ingest opening one transaction in four cycles
  (250 of 500, now at the bound). Each case is a row of the rate bench that
  failed on the RTL before and passes now (run record "Throughput repairs").
  The log master writes a record of five to eight beats as two bursts, which
  the testbench's log checker follows.
- The five RTL faults found after release 1.0: a log deadlock behind a long
  record, the home master waiting for AWREADY before WVALID, a lost apply
  turn per record, one-beat records taken every other cycle, and ports that
  took a transfer at the first edge of a core reset. Each has a test that
  fails on the released RTL (run record "RTL repairs after release 1.0").
  The resets run also holds register accesses offered through 16 pulses of
  `cfg_rst_n` alone, and fails when the slave's readies lose their gate
  under that reset (commit 3f25abf).
- CI runs the sign-off command's coverage check, the rate bench against
  `signoff/pending`, and `make check-routing`, which fails on any router
  DRC violation or open net in either revision that `signoff/pending` does
  not list.

Open:

- `make signoff` exits 1 on both revisions because it passes only on
  SIGNOFF PASS, and the verdict is SIGNOFF OPEN on the size row.
- In whole sign-offs the command has solved the static drop on VSS more
  than once with the same feed points and judged the last solution. In the
  short revision's of commit d7e010d, the first read 3.32%, with no current
  entering at the feed points of the rows at y = 55, 135 and 215 um, and
  the judged one 2.44%; in the base revision's of commit fcc32bf, one read
  4.61%, with little current at the rows at y = 55 and 135 um, and the
  judged one 2.75%. Why it solved again was not looked into; a later run of
  the check could meet the higher reading, which is over the 3% limit.
- The block has 110 scan chains, two more than before, because the repairs
  brought the core_clk flip-flops to 52,593 and a chain holds at most 500.
  The four new scan pins sit at the west end of the south edge's register
  pins, and every earlier pin keeps its place and layer. A top that wired
  108 chains must wire the two new ones.
- The block misses its planned size: 134,155 logic cells by the size check's
  count against the bar of 126,000 (1.5 times the planned 84,000), 8,155
  over. Most of the cells hold the 64 buffer entries of 512 bits. The
  throughput repairs added about 3,300, and the ring schedule of commit
  fcc32bf 1,265 (132,890 before it). The row `lce:size:cells` stands in
  `signoff/pending`.
- No build below four partitions has been synthesized or timed. There,
  each partition has eight more 512-bit buffer entries, and a partition
  alone on its check engine may read for the applier in two turns of three.
- The short revision's layout of commit fcc32bf has no whole sign-off
  verdict. Its one whole run passed 18 checks with size open on its row and
  was stopped for time in the constraint audit of `shift`: the machine ran
  slower in that session, and the audit of `func` alone took 2 h 35 min
  against about 1 h 30 min before. Its slack and drop checks alone passed,
  and every project check passed on its layouts; its other figures above
  come from the layout flow and the project's checks. Its last whole
  sign-off, SIGNOFF OPEN on the size row alone, was of the layout of commit
  d7e010d, built from the netlist before commit fcc32bf.
- The testbench runs at four partitions only; below four, the rate bench
  checks rates, completions and log contents for its shapes, but not the
  home writes, error responses or resets. The spare apply turns and the
  check engines' steering below four partitions have run only there and in
  a scratch copy of it that also compared every home beat with its record
  (run record "Records of two lengths"). A scratch copy of the testbench
  built at two and three partitions failed a few seeds of `axi` on every RTL
  tried, with log W more than its eight beats ahead of AW while AW was slow,
  and before the staging change a few of `csr_passthru`, with STATUS.OPEN
  counting a new slot later than it expects (run record "Throughput below
  four partitions"). Neither was looked into further.
- Rates fall short where the load is not spread evenly in time or over the
  rings (design review, items 26 and 27; scratch benches): records sent in
  pairs to one partition read 859.0 of 969.7 at three partitions, and at
  three partitions the fold sends half of all random keys to ring 0, so
  random four-beat records read 640 to 652 (both at commit dc40eef). Records
  alternating between four and eight beats record by record, which at four
  partitions put every eight-beat record on rings 1 and 3, read 802.1 of
  960.0 there at commit fcc32bf (730.8 before), while the same records at
  three partitions, where every ring takes both lengths, read 960.0.
- The rate bench's settling time of 2,000 cycles rests on the present RTL's
  traces; a copy with 6,000 cycles of settling and a window of 48,000 read
  every row within 0.03% at commit 0997a96. A change with a longer start-up
  would show only if its reading left the band from 99% to 100.5% of the
  bound. The ingest ("taken") figures of some cases are not yet in steady
  state in the window, and no bar applies to them.
- One mutant survives (run record "Mutation survivors"), equivalent under
  legal stimulus. Two cases of the lookups run that kill others rest on
  cycle timing. One also rests on in-flight entries being taken lowest
  first, which no document states. The other demands that a released key of
  one bank answer clear 40 cycles after its install response while releases
  of the other bank follow it, sooner than the specification's port rule of
  64 cycles, a bound that it takes from the release order and the wait
  limit in the specification's Scoreboard section; the RTL answers clear
  after 22 cycles there.
- Sign-off reads hold at FF up to 7.7 ps worse than the ECO stage's own
  extraction (run record "Hold correlation of the ECO", on the base layout
  of commit 7af4bac, where one end missed by 0.9 ps). The ECO now pads every
  end to 9 ps, which brought the base to +3.9 ps in sign-off's timing (+3.7
  ps on the layout of commit fcc32bf, and the short's +4.3 ps) and
  added about 4,200 and 4,500 hold cells to the two revisions. The margin
  rests on the comparisons of two layouts: the base's of commit 7af4bac
  (largest gap 7.7 ps) and the short's of commit d7e010d (6.0 ps). A top that times the block flat may read these paths
  a few ps worse; no such run has been made (integration notes, Port
  budgets).
- The netlist has 134,682 cells, above the 110,000 that one ASAP7 level of
  the sign-off command fits on this machine. A whole sign-off runs at this
  size in about five hours (16,765 s and 18,287 s of checks for the two
  revisions' layouts of commit d7e010d, 18,248 s for the base's of commit
  fcc32bf, whose main process held about 24 GB), most of it in timing runs and the constraint
  audit, which the command takes one at a time. In a slower session the
  short's whole run had spent 20,800 s of checks and not reached the drop,
  and would have needed about 8 hours, more than a session holds.
- The sign-off command's RTL check leaves 315 of 166,200 compare points to
  20,000 random cycles rather than a proof, in the whole sign-off of the
  base layout of commit fcc32bf (311 and 312 of 166,137 in those of the
  layouts of commit d7e010d). They include registers of the applier's CRC
  engines, such as `u_apply.gen_engine[0].a_north`.
- The clock gates sit early in the core_clk tree; setup is met there, and they
  were not moved.
- A register write accepted at cfg_clk edge f + 3 or f + 4 of a core reset
  is argued, not seen, to land before the reset: its response can still be
  taken, but the slave accepts no further access until the reset has ended,
  and the reset clears every register that the write could reach, so no port
  shows it.
- The specification gives no upper edge for STATUS.OPEN counting a slot free
  after its last install while releases wait for the scoreboard, so no test
  can check that edge.
- The applier reads two arrays with an index that can pass their end (its
  three-entry read queue and the round-robin request), which no state
  reached from reset does. The equivalence reference holds x there, so the
  project's equivalence jobs take an x of the reference as any value
  (`tools/README.rst`).
- The bench's lookup model demands a clear answer 64 cycles after a release
  whenever at most eight releases of the key's bank came in the 351 cycles
  before it, which is stricter than the specification's rule (eight of
  either bank, up to 63 cycles after it). Every run passes with it. One
  case of the lookups run demands clear answers 40 cycles after a release
  (run record "Mutation survivors", section "Survivor 25").

## Release 1.0

Release 1.0 is `make signoff RELEASE=1` of commits 67861c9 (`base`) and
17e4966 (`short`), each on a clean checkout, and both gave SIGNOFF PASS with
every figure equal to the recorded one (run record "Release 1.0"). It holds
the RTL before the repairs above, and was judged under the size bar then
locked, twice the planned cells. Under the present bar its netlist misses the
planned size too.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the project's SRAM models |
| `tb/` | Self-checking testbench `lce_tb` |
| `model/` | Python reference model and the Murphi models of the protocol and scoreboard |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout stages from the floorplan to the ECO on the routed layout, and the hand-off views |
| `scripts/` | The project's own checks (floorplan and scan targets, SLVT share, slack, rates, routing, hold cells, clock report, feed points, pin comparison) and pictures |
| `mk/` | Make targets of the checks, views and pictures |
| `signoff/` | Sign-off configuration, locked limits, feed points of each revision and the pending list |
| `tests/cases/` | Bad inputs on which each of the project's own checks must fail |
| `tests/rates/`, `tests/scan/` | Rate bench at one to four partitions, and the scan shift bench |
| `doc/` | Specification, interface, integration notes (the hand-off document) and design review |
| `runs/` | Table of runs, the sign-off figures, and a record of each run that decided something |
| `tools/` | The tools that run synthesis, layout, simulation and equivalence, with versions |

## Tools

The sign-off is the installed `signoff` command, which this project needs and
does not carry. Only its SIGNOFF PASS counts as signed off. The synthesis,
place-and-route, simulation and equivalence tools are named, with their versions
and the step each runs, in `tools/README.rst`. OpenROAD, KLayout, Verilator and
Python 3 are used as installed. `make model` needs the Debian package `rumur`.

## Test command

CI runs `make ci` from a clean checkout (through `.ci/run`). It runs the
sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage`,
synthesizes the block, and takes both revisions side by side through
placement, routing, the ECO stage and GDS. On the base it runs `signoff run
--early` on the placed DEF, holds the placed design to the floorplan and scan
targets, counts the SLVT share, checks the placed and routed slack against
`signoff/pending`, and runs the rate bench (`make bench-rates`), whose rates
below their bar pass only where `signoff/pending` lists them, and its sweep
of every pair of record lengths at one to four partitions (`make
bench-rates-pairs`). It then runs
`make check-routing`, which fails on any violation in the DRC reports of the
routing and ECO stages and on any signal net that the routed layout leaves
unrouted or open, unless `signoff/pending` lists it under `routed_drc` or
`routed_open`. After that it checks the committed feed points, runs every
bench run in four states, shifts through every scan chain of the routed
netlist, breaks the hold cells down by class, and proves the synthesized and
routed netlists equal to the RTL. On the short revision it runs the floorplan
check, the SLVT share, the routed slack, the routing check and the feed
points, and then compares the pins of the two. Each of the project's own
checks is also run on a bad input from `tests/cases/` and must fail, and
the rate bench must fail on a log beat changed in its model. CI passed on
commit 5509624 from a clean checkout with an empty build folder in 41
minutes (2,461 s), and `make ci` of commit 7053433 passed the same way, with
an empty home folder, in 84 minutes (5,021 s) while a whole sign-off ran
beside it (46 minutes for commit 6393ea4 alone). `.ci/run` of commit
83b999e passed the same way, alone, in 43 minutes (2,587 s).

`make signoff VARIANT=base` (or `short`) is the sign-off and release run: it
rebuilds the revision to GDS with its ECO stage (for `short`, first the base
layout too when the build has none, since the pin comparison reads it), runs `signoff run
signoff/lce.toml -D variant=...` with `--record`, and then the project's own
checks and their bad cases, and fails if any of them fails. `make signoff
RELEASE=1` runs the sign-off command with `--release` in place of `--record`:
it then compares the figures with `runs/signoff.csv` and fails on any open
item. Neither is part of CI, since a whole sign-off takes about five hours.
