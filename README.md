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

![Placed base revision, cells coloured by unit, commit b96f6b4](doc/img/lce_base.png)

More pictures of both revisions are in `doc/img/`: the routed wires
(`lce_base_routed.png`, `lce_short_routed.png`) and the global-route
congestion (`lce_base_congestion.png`, `lce_short_congestion.png`).

## Targets and results

The RTL was repaired after release 1.0 (run record "RTL repairs after
release 1.0"), and both revisions were laid out again from commit b96f6b4
under the same limits, die and pins. The figures below come from that commit
(the bench and the sign-off command's `lock`, `design`, `bench`, `coverage`
and `mutants` checks, `make bench-rates`, synthesis, both layouts and the
project's own checks), and from the whole sign-off run of the base on commit
30f6e59, whose layout is the same. The short revision's rows that only the sign-off command
measures give the release 1.0 runs' figures, of the RTL before the repairs,
and say so. Timing is in `func` with
5% OCV. Setup, hold, IR drop and power figures are estimates, because the
SRAM macros are timed from their typical view (0.7 V, 25 C) with a 10% derate
in place of 5% at every corner, and drop and power rest on the SRAM models and
the macro powers that the kit's models state.

| Target | Specification | `base` | `short` | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, size open on its pending row | not run on the new layout | run record "Sign-off of the repaired base revision", 30f6e59 |
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.1 | 941.1 | sign-off bench, b96f6b4 |
| Rates at one to four partitions | min(P/3, 1) beats a cycle, bounded by the log master | 16 of 29 cases; 13 misses listed with figure and cause | same RTL | `make bench-rates`, b96f6b4 |
| Lookup latency | at most 6 cycles | 3 | 3 | sign-off bench, b96f6b4 |
| Bench runs | all pass, in both simulators | 12 of 12 runs (17 items), four-state runs too | same RTL | sign-off bench, `make bench-four-state`, b96f6b4 |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.85% of branches | same RTL | sign-off coverage, 73e779a |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20; 2 survivors listed | same RTL | sign-off mutants, run record "Mutation survivors" |
| Cells after synthesis | at most 1.5 x 84,000 = 126,000, buffers and ties aside | 130,750 (131,228 in all): missed by 4,750 | same netlist | sign-off size, b96f6b4 |
| Die area | at most 110,000 um2 | 107,831 um2 (462.24 x 233.28 um) | 103,505 um2 (462.24 x 223.92 um) | specification, Floorplan |
| Placed utilization | 53% base, 58% short, within 1 point | 53.2% | 57.9% | `make check-floorplan`, b96f6b4 |
| Setup, SS, estimate | met | +17.9 ps (flow +10.7 ps) | flow +10.3 ps; release 1.0 sign-off +12.9 ps | sign-off slack, 30f6e59, and ECO stage, b96f6b4; release 1.0 |
| Hold, estimate | met | +2.0 ps at FF, both modes (flow +6.1 ps) | flow +5.9 ps; release 1.0 sign-off +1.4 ps at FF | sign-off slack, 30f6e59, and ECO stage, b96f6b4; release 1.0 |
| Hold cells | a few thousand | 15,344 (9.0% of 170,922 cells) | 18,889 (10.7% of 177,273) | `make hold-cells`, b96f6b4 |
| core_clk insertion, SS | about 300 ps | 303 ps mean, 59 ps spread at the registers | 296 ps mean, 53 ps spread | `make clock-report`, b96f6b4 |
| Global-route overflow | none | 0 | 0 | global-route stage, b96f6b4 |
| Router violations and open nets | none | 0 and 0 of 174,563 nets | 0 and 0 of 180,914 nets | `make check-routing`, b96f6b4 |
| SLVT share | at most 28% | 7.3% placed | 8.4% placed | `make slvt-share`, b96f6b4 |
| Pins of the two revisions | west, east, south equal; north x equal | 3,268 pins agree | the same comparison | `make compare-pins`, b96f6b4 |
| Scan chains | at most 500 flops, one domain each | 108 chains, 53,218 flops, every chain shifts | the same | `make check-floorplan`, `make scan-sim`, b96f6b4 |
| DRC, LVS, equivalence, RTL check, crossings, gatesim, power, grid, macros, electrical | sign-off checks pass | all passed (298.7 mW at TT) | release 1.0: all passed (298.6 mW) | sign-off run of 30f6e59; release 1.0 |
| Static IR drop, estimate | at most 3% | 2.62% VDD, 2.75% VSS | release 1.0: 2.07% VDD, 2.44% VSS | sign-off run of 30f6e59; release 1.0 |
| Constraint audit, clocks, routing, goals | sign-off checks pass | all passed | release 1.0: passed | sign-off run of 30f6e59; release 1.0 |

## What is closed and what is open

Closed at commit b96f6b4 (the bench case for `cfg_rst_n` at commit 3f25abf):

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

- The base's whole sign-off on commit 30f6e59 is SIGNOFF OPEN: 27 checks
  passed and the size check is open on its row (run record "Sign-off of the
  repaired base revision"). The short revision's new layout has had no
  whole sign-off; `make signoff VARIANT=short` must run whole.
- The block misses its planned size: 130,750 logic cells against the bar of
  126,000 (1.5 times the planned 84,000), 4,750 over. Most of the cells hold
  the 64 buffer entries of 512 bits. The row `lce:size:cells` stands in
  `signoff/pending`.
- Eight-beat records reach about 560 beats per 1,000 cycles from two
  partitions on (557.6 at four, against the log master's 969.7), because the
  log master sends one record at a time and a long record's W beats follow
  its ring's flush reads. Ingest opens one transaction in four cycles, which
  holds one-record transactions of one or two beats to 250 or 500. Thirteen
  rate cases stand in `signoff/pending` (rows `rates_*`).
- Hold at FF is met by an estimated 2.0 ps on the base (sign-off of commit
  30f6e59, a path into a ring macro's write data) and was met by 1.4 ps on
  the short in release 1.0. A top that times the block flat may read these
  paths a few ps worse; no such run has been made (integration notes, Port
  budgets).
- The netlist has 131,228 cells, above the 110,000 that one ASAP7 level of
  the sign-off command fits on this machine. A whole sign-off runs at this
  size in about six hours, most of it in timing runs and the constraint
  audit, which the command takes one at a time.
- The sign-off command's RTL check of the repaired base left 308 of
  164,340 compare points to random cycles rather than a proof.
- The clock gates sit early in the core_clk tree; setup is met there, and they
  were not moved.
- Two mutants survive (run record "Mutation survivors"): one equivalent under
  legal stimulus, and one that only reorders two releases within the time
  where the specification allows either answer.
- A register write accepted at cfg_clk edge f + 3 or f + 4 of a core reset
  is argued, not seen, to land before the reset: its response can still be
  taken, but the slave accepts no further access until the reset has ended,
  and the reset clears every register that the write could reach, so no port
  shows it.
- The applier reads two arrays with an index that can pass their end (its
  three-entry read queue and the round-robin request), which no state
  reached from reset does. The equivalence reference holds x there, so the
  project's equivalence jobs take an x of the reference as any value
  (`tools/README.rst`).
- The bench's lookup model demands a clear answer 64 cycles after a release
  whenever at most eight releases of the key's bank came in the 351 cycles
  before it, which is stricter than the specification's rule (eight of
  either bank, up to 63 cycles after it). Every run passes with it.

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
below their bar pass only where `signoff/pending` lists them. It then runs
`make check-routing`, which fails on any violation in the DRC reports of the
routing and ECO stages and on any signal net that the routed layout leaves
unrouted or open, unless `signoff/pending` lists it under `routed_drc` or
`routed_open`. After that it checks the committed feed points, runs every
bench run in four states, shifts through every scan chain of the routed
netlist, breaks the hold cells down by class, and proves the synthesized and
routed netlists equal to the RTL. On the short revision it runs the floorplan
check, the SLVT share, the routed slack, the routing check and the feed
points, and then compares the pins of the two. Each of the project's own
checks is also run on a bad input from `tests/cases/` and must fail. CI
passed on commit 30f6e59 from a clean checkout with an empty build folder in
47 minutes (2,834 s).

`make signoff VARIANT=base` (or `short`) is the sign-off and release run: it
rebuilds the revision to GDS with its ECO stage (for `short`, first the base
layout too when the build has none, since the pin comparison reads it), runs `signoff run
signoff/lce.toml -D variant=...` with `--record`, and then the project's own
checks and their bad cases, and fails if any of them fails. `make signoff
RELEASE=1` runs the sign-off command with `--release` in place of `--record`:
it then compares the figures with `runs/signoff.csv` and fails on any open
item. Neither is part of CI, since a whole sign-off takes about six hours.
