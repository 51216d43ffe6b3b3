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

![Placed base revision, cells coloured by unit, commit 951ab08](doc/img/lce_base.png)

More pictures of both revisions are in `doc/img/`: the routed wires
(`lce_base_routed.png`, `lce_short_routed.png`) and the global-route
congestion (`lce_base_congestion.png`, `lce_short_congestion.png`).

## Targets and results

Both revisions are signed off under the same limits. `make signoff
VARIANT=base` on a clean checkout of commit be66caf gave SIGNOFF PASS for
`lce-base` (run record "Third sign-off of the base revision"), and `make
signoff VARIANT=short` on a clean checkout of commit b5a58ac gave SIGNOFF
PASS for `lce-short` (run record "Sign-off of the short revision"); every
project check passed after each. The figures below come from those two
runs. The layout inputs of both commits are those of commit 951ab08, and
each run rebuilt its layout exactly as runs `scan_margin_base`,
`scan_margin_short` and `slack-951ab08` had. Timing is in `func` with 5%
OCV unless a mode is named. The layout's own figures are marked as the
flow's.

| Target | Specification | `base` | `short` | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 28 checks passed | "Third sign-off of the base revision", be66caf; "Sign-off of the short revision", b5a58ac |
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.2 | 941.2 | sign-off bench, be66caf and b5a58ac |
| Lookup latency | at most 6 cycles | 3 | 3 | sign-off bench, be66caf and b5a58ac |
| Bench runs | all pass, in both simulators | 15 of 15 items, four-state runs too | 15 of 15 items, four-state runs too | sign-off bench, `make bench-four-state`, be66caf and b5a58ac |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 1 survivor equivalent under legal stimulus | the same | sign-off mutants, "Mutation survivors" |
| Cells after synthesis | about 84,000, corrected to the measured 129,734 | 129,734 | same netlist | "First synthesis" |
| Die area | at most 110,000 um2 | 107,831 um2 (462.24 x 233.28 um) | 103,505 um2 (462.24 x 223.92 um) | sign-off goals, be66caf and b5a58ac; specification, Floorplan |
| Placed utilization | 53% base, 58% short, within 1 point | 53.2% | 57.6% | `make check-floorplan`, be66caf and b5a58ac |
| Setup, SS | met | +23.6 ps (flow +10.4 ps) | +12.9 ps (flow +13.3 ps) | sign-off slack, be66caf and b5a58ac |
| Hold, SS / TT / FF, `func` | met | +14.5 / +11.3 / +1.2 ps | +11.8 / +10.3 / +1.4 ps | same runs |
| Hold, SS / TT / FF, `shift` | met | +14.5 / +11.3 / +1.2 ps | +11.8 / +10.3 / +1.4 ps | same runs |
| Hold cells | a few thousand | 16,765 (9.8% of 171,504 cells) | 18,399 (10.7% of 172,251) | `make hold-cells`, be66caf and b5a58ac |
| core_clk insertion, SS | about 300 ps | 299 ps mean, 55 ps skew at the registers | 319 ps mean, 52 ps skew | `make clock-report`, be66caf and b5a58ac |
| Router violations | none | 0; sign-off routing 0 opens, 0 shorts | 0; sign-off routing 0 opens, 0 shorts | sign-off routing, be66caf and b5a58ac |
| Global-route overflow | none | 0 | 0 | `make picture`, 951ab08 |
| DRC | sign-off deck passes | passed | passed | sign-off drc, be66caf and b5a58ac |
| SLVT share | at most 28% | 6.9% placed | 6.7% placed | `make slvt-share`, be66caf and b5a58ac |
| Pins of the two revisions | west, east, south equal; north x equal | 3,268 pins agree | the same comparison | `make compare-pins`, b5a58ac |
| Scan chains | at most 500 flops, one domain each | 108 chains, 53,037 flops, every chain shifts | 108 chains, 53,037 flops, every chain shifts | `make check-floorplan`, `make scan-sim`, be66caf and b5a58ac |
| Equivalence to the RTL | proved | sign-off equiv and rtl passed, scan off; 308 of 163,797 points by random cycles | the same netlist; 310 of 163,797 points by random cycles | sign-off, be66caf and b5a58ac |
| Static IR drop | at most 3% a rail, at the M8 feed points | 2.64% VDD, 2.76% VSS | 2.07% VDD, 2.44% VSS | sign-off ir, be66caf and b5a58ac |
| Power, workload at TT | | 299.5 mW | 298.6 mW | sign-off power, be66caf and b5a58ac |
| Constraint audit | sdc, exceptions, constrained, clocks pass | all four passed | all four passed | sign-off, be66caf and b5a58ac |

## What is signed off and what is open

Signed off: both revisions, under the same limits.

- `lce-base`: `make signoff VARIANT=base` on a clean checkout of commit
  be66caf ended in SIGNOFF PASS with 28 checks passed (frozen, antenna,
  rebuilt, levels, faults and record not applicable). The sign-off command
  ran for 4.3 hours, 2.3 of them in the constraint audit.
- `lce-short`: `make signoff VARIANT=short` on a clean checkout of commit
  b5a58ac ended in SIGNOFF PASS with the same 28 checks passed and the same
  six not applicable. The sign-off command ran for 3.6 hours.

Each run recorded its 15 figures in `runs/signoff.csv`, and every project
check passed after it, each bad case failing as it must; after the short
revision's run the pin comparison passed, 3,268 pins agreeing.
`signoff/pending` is empty.

Release 1.0 is made (below): the release run of each revision, on a clean
checkout of commit 67861c9 (base) and 17e4966 (short), gave SIGNOFF PASS
with the record check passed, every figure equal to the recorded one.

Open:

- Hold at FF is met by 1.2 ps on the base and 1.4 ps on the short
  revision, on register-to-register paths, where the layout reads about
  6 ps: the ECO stage's 6 ps hold margin covers the 4.6 to 4.8 ps by which
  sign-off reads worse, with little to spare. A top that times the block
  flat may read these paths a few ps worse; no such run has been made
  (integration notes, Port budgets).
- The netlist has 129,734 cells, above the 110,000 that one ASAP7 level of
  the sign-off command fits on this machine. A whole sign-off runs at this
  size in over four hours.
- The equivalence check of the synthesized netlist to the RTL leaves 308
  of 163,797 compare points to 20,000 random cycles rather than a proof
  (sign-off rtl, a note of a passed check).
- The clock gates sit early in the core_clk tree (233 ps of setup skew on
  the worst enable path at SS in run `hold_d`); setup is met there, and they
  were not moved.
- One mutant survives, equivalent under legal stimulus (run record
  "Mutation survivors").

## Release 1.0

Release 1.0 is made: both release runs gave SIGNOFF PASS. Each is
`make signoff RELEASE=1` on a clean checkout with an empty build folder,
which runs `signoff run --release`: the release bars apply, nothing may be
open, and the record check compares the run's figures with the signed-off
ones in `runs/signoff.csv` (run record "Release 1.0").

| Revision | Commit | Verdict | Pending items |
|---|---|---|---|
| `base` | 67861c9 | SIGNOFF PASS, 29 passed (record included); frozen, antenna, rebuilt, levels, faults not applicable | none |
| `short` | 17e4966 | SIGNOFF PASS, 29 passed (record included); frozen, antenna, rebuilt, levels, faults not applicable | none |

The base's release run rebuilt the same routed layout as the signed-off run
on be66caf, and each of the 15 figures equals the recorded one (the core
area, 104,845.36 um2, was recorded rounded to 104,845). The short
revision's release run rebuilt both layouts as the signed-off run on
b5a58ac had, and each of its 15 figures equals the recorded one. Every
project check passed after each run, the pin comparison included (3,268
pins agree). Commit 17e4966 differs from 67861c9 only in the run record,
this README and `runs/runs.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the project's SRAM models |
| `tb/` | Self-checking testbench `lce_tb` |
| `model/` | Python reference model and the Murphi models of the protocol and scoreboard |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout stages from the floorplan to the ECO on the routed layout, and the hand-off views |
| `scripts/` | The project's own checks (floorplan and scan targets, SLVT share, slack, hold cells, clock report, feed points, pin comparison) and pictures |
| `mk/` | Make targets of the checks, views and pictures |
| `signoff/` | Sign-off configuration, locked limits, feed points of each revision and the pending list |
| `tests/cases/` | Bad inputs on which each of the project's own checks must fail |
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

CI runs `make ci` from a clean checkout (through `.ci/run`), in about 35
minutes at 8 threads (a run at 4 threads beside other work passed in about 46 minutes). It runs the sign-off checks `lock`, `design`, `bench` and
`mutants`, synthesizes the block, and takes both revisions side by side
through placement, routing, the ECO stage and GDS. On the base it runs
`signoff run --early` on the placed DEF, holds the placed design to the
floorplan and scan targets, counts the SLVT share, checks the placed and
routed slack against `signoff/pending`, checks the committed feed points,
runs every bench run in four states, shifts through every scan chain of the
routed netlist, breaks the hold cells down by class, and proves the
synthesized and routed netlists equal to the RTL. On the short revision it
runs the floorplan check, the SLVT share, the routed slack and the feed
points, and then compares the pins of the two. Each of the project's own
checks is also run on a bad input from `tests/cases/` and must fail.

`make signoff VARIANT=base` (or `short`) is the sign-off and release run: it
rebuilds the revision to GDS with its ECO stage (for `short`, first the base
layout too when the build has none, since the pin comparison reads it), runs `signoff run
signoff/lce.toml -D variant=...` with `--record`, and then the project's own
checks and their bad cases, and fails if any of them fails. `make signoff
RELEASE=1` runs the sign-off command with `--release` in place of `--record`:
it then compares the figures with `runs/signoff.csv` and fails on any open
item. Neither is part of CI, since a whole sign-off takes over four hours.
