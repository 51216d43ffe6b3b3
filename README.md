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

Sign-off figures of the base come from `make signoff VARIANT=base` on a clean
checkout of commit 398d124 (run record "Second sign-off of the base
revision"). Layout figures of both revisions come from the layouts of commit
951ab08 (runs `scan_margin_base` and `scan_margin_short`, `make gds` at 8 and
4 threads), which add the scan inputs' hold margin to that layout, in `func`
with 5% OCV. The layout's own figures are marked as the flow's.

| Target | Specification | `base` | `short` | Run, commit |
|---|---|---|---|---|
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.2 | same netlist | sign-off bench, 398d124 |
| Lookup latency | at most 6 cycles | 3 | same netlist | sign-off bench, 398d124 |
| Bench runs | all pass, in both simulators | 15 of 15 items, four-state runs too | same netlist | sign-off bench, `make bench-four-state`, 398d124 |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 1 survivor equivalent under legal stimulus | same netlist | sign-off mutants, "Mutation survivors" |
| Cells after synthesis | about 84,000, corrected to the measured 129,734 | 129,734 | same netlist | "First synthesis" |
| Die area | at most 110,000 um2 | 107,831 um2 (462.24 x 233.28 um) | 103,505 um2 (462.24 x 223.92 um) | specification, Floorplan |
| Placed utilization | 53% base, 58% short, within 1 point | 53.2% | 57.6% | `make check-floorplan`, 951ab08 |
| Setup, SS | met | +26.4 ps sign-off, 398d124 (flow +14.1 ps); +23.6 ps in a partial slack run at 951ab08 (flow +10.4 ps) | +12.9 ps in a partial slack run (flow +13.3 ps), 951ab08 | "Second sign-off of the base revision"; "Sign-off checks of the short revision" |
| Hold, SS / TT / FF, `func` | met | +16.8 / +12.1 / +1.6 ps sign-off, 398d124 | +11.8 / +10.3 / +1.4 ps in a partial slack run, 951ab08 | same records |
| Hold, SS / TT / FF, `shift` | met | -1.8 / -1.6 / -5.1 ps sign-off at scan_in, 398d124; with the scan inputs' margin, TT +11.3 and FF +1.2 ps in a partial slack run, 951ab08 | +11.8 / +10.3 / +1.4 ps in a partial slack run, 951ab08 | same records |
| Hold cells | a few thousand | 16,765 (9.8% of 171,504 cells) | 18,399 (10.7% of 172,251) | `make hold-cells`, 951ab08 |
| core_clk insertion, SS | about 300 ps | 299 ps mean, 55 ps skew at the registers | 319 ps mean, 52 ps skew | `make clock-report`, 951ab08 |
| Router violations | none | 0 | 0 | `make eco`, 951ab08 |
| Global-route overflow | none | 0 | 0 | `make picture`, 951ab08 |
| SLVT share | at most 28% | 6.9% placed | 6.7% placed | `make slvt-share` |
| Pins of the two revisions | west, east, south equal; north x equal | 3,268 pins agree | | `make compare-pins`, 951ab08 |
| Scan chains | at most 500 flops, one domain each | 108 chains, 53,037 flops, every chain shifts | checked, not shifted | `make check-floorplan`, `make scan-sim`, 398d124 |
| Equivalence to the RTL | proved | sign-off equiv and rtl passed, scan off | same netlist; routed netlist not compared | sign-off, 398d124 |
| Static IR drop | at most 3% a rail, at the M8 feed points | 2.64% VDD, 2.76% VSS | 2.07% VDD, 2.44% VSS in a partial run, 951ab08 | sign-off ir, 398d124; run `short-slack-ir` |
| Power, workload at TT | | 298.8 mW | not run | sign-off power, 398d124 |
| Constraint audit | sdc, exceptions, constrained, clocks pass | all four passed | not run | sign-off, 398d124 |

## What is signed off and what is open

Not signed off: no `signoff run` of either revision has ended in SIGNOFF
PASS, and `signoff/pending` is empty.

The second full sign-off of the base, `make signoff VARIANT=base` on a clean
checkout of commit 398d124, ended in SIGNOFF FAIL with 27 checks passed and
slack alone failed. Every other check passed, among them the constraint
audit (sdc, exceptions, constrained, clocks), which ran to its end at a
patience of 3, and ir, at 2.64% on VDD and 2.76% on VSS with the transaction
table's own straps. Slack missed hold in `shift` alone, by up to 5.1 ps at FF
on 5 paths from `scan_in` to the first flop of a chain, since the scan inputs
lacked the layout's port hold margin. Commit 951ab08 gives them that margin.
On the layout with the margin, a partial run of sign-off's slack check read
hold in `shift` at +11.3 ps at TT and +1.2 ps at FF (run `slack-951ab08`);
that layout has not had a whole sign-off. The
project's own checks of that `make signoff` all passed, each bad case
failing as it must, so the target failed on the sign-off verdict alone.

Open:

- The base needs a whole sign-off of the layout of commit 951ab08 or later
  to reach SIGNOFF PASS. Each whole run takes about four hours at this size.
- The short revision has not had a whole sign-off. On its layout of
  commit 951ab08, partial runs of the sign-off command passed slack (setup
  +12.9 ps at SS, hold +1.4 ps at FF, both modes), ir (2.07% VDD, 2.44%
  VSS), grid, lvs and macros; its drc, routing, electrical, corners,
  parasitics and the constraint audit have not run on it (run record
  "Sign-off checks of the short revision"). Its pins match the base.
- Release 1.0 is not made: `make signoff RELEASE=1` of each revision must
  follow a recorded SIGNOFF PASS of it.
- The netlist has 129,734 cells, above the 110,000 that one ASAP7 level of
  the sign-off command fits on this machine. The full sign-off runs at this
  size in about four hours, two of them in the constraint audit.
- The clock gates sit early in the core_clk tree (233 ps of setup skew on
  the worst enable path at SS in run `hold_d`); setup is met there, and they
  were not moved.
- One mutant survives, equivalent under legal stimulus (run record
  "Mutation survivors").

## Release 1.0

Release 1.0 is not recorded. It needs a SIGNOFF PASS of both revisions
under the same limits, recorded by `make signoff VARIANT=base` and `make
signoff VARIANT=short` on a clean checkout, and then `make signoff RELEASE=1`
of each, which runs `signoff run --release` against those figures.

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
rebuilds the revision to GDS with its ECO stage, runs `signoff run
signoff/lce.toml -D variant=...` with `--record`, and then the project's own
checks and their bad cases, and fails if any of them fails. `make signoff
RELEASE=1` runs the sign-off command with `--release` in place of `--record`:
it then compares the figures with `runs/signoff.csv` and fails on any open
item. Neither is part of CI, since a whole sign-off takes over four hours.
