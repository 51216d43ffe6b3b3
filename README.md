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

Figures are from the layouts of commit 6208652 (run `hold_d`, `make gds` at 8
threads), in `func` with 5% OCV, unless the row names another run. Sign-off
figures come from the full `signoff run signoff/lce.toml -D variant=base` on
that base layout (run record "Sign-off of the base revision"); the layout's
own figures are marked as the flow's.

| Target | Specification | `base` | `short` | Run, commit |
|---|---|---|---|---|
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.2 | same netlist | sign-off bench, 6208652 |
| Lookup latency | at most 6 cycles | 3 | same netlist | sign-off bench, 6208652 |
| Bench runs | all pass, in both simulators | 10 of 10, four-state too | same netlist | sign-off bench, `make bench-four-state` |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 1 survivor equivalent under legal stimulus | same netlist | "Mutation survivors" |
| Cells after synthesis | about 84,000, corrected to the measured 129,734 | 129,734 | same netlist | "First synthesis" |
| Die area | at most 110,000 um2 | 107,831 um2 (462.24 x 233.28 um) | 103,505 um2 (462.24 x 223.92 um) | specification, Floorplan |
| Placed utilization | 53% base, 58% short, within 1 point | 53.0% | 57.9% | `make check-floorplan` |
| Setup, SS | met | +20.4 ps sign-off (flow +15.0 ps) | flow +8.7 ps | "Sign-off of the base revision" |
| Hold, SS / TT / FF | met | +13.5 / +9.2 / -0.4 ps sign-off (3 scan paths at FF) | flow +8.4 / +7.9 / +6.0 ps after the 6 ps ECO | same record |
| Hold cells | a few thousand | 14,160 (8.4% of 168,280 cells), 2,558 more from the ECO at 6 ps | 13,202, 2,928 more from the ECO | "Hold cells by class" |
| core_clk insertion, SS | about 300 ps | 307 ps mean, 62 ps skew at the registers | not measured | `make clock-report` |
| Router violations | none | 0 | 0 | `make eco` |
| Global-route overflow | none | 0 tracks | 0 tracks | `make picture` |
| SLVT share | at most 28% | 6.2% placed | not measured | `make slvt-share` |
| Pins of the two revisions | west, east, south equal; north x equal | 3,268 pins agree | | `make compare-pins` |
| Scan chains | at most 500 flops, one domain each | 108 chains, 53,037 flops, every chain shifts | checked, not shifted | `make check-floorplan`, `make scan-sim` |
| Equivalence to the RTL | proved | synthesized and routed netlists, scan off | not run | `make equiv`, `make equiv-routed` |
| Static IR drop | at most 3% a rail, at the M8 feed points | 4.95% VDD, 4.85% VSS, at the transaction table (299 mW at TT); 2.64% VDD, 2.76% VSS with its own straps every 0.9 um, ir check alone | not run | same record |
| Power, workload at TT | | 299 mW | not run | same record |

## What is signed off and what is open

Not signed off: no `signoff run` of either revision has ended in SIGNOFF
PASS.

The full sign-off of the base layout of commit 6208652 reached its verdict,
SIGNOFF FAIL, with 22 checks passed: lock, size, structure, design, bench,
coverage, equiv, gatesim, rtl, mutants, drc, crossings, electrical,
parasitics, corners, power, lvs, placement, grid, macros, routing and goals.
It failed slack by 0.4 ps of hold at FF on 3 scan shift paths, in `func` and
`shift`, and ir by 4.95% of drop at the transaction table, against 3%. The
constraint audit behind sdc, exceptions, constrained and clocks passed the
tools' 60-minute time-out, and those four ended in errors (run record
"Sign-off of the base revision").

Open:

- Hold at FF on the base: the ECO stage now pads hold to 6 ps (commit
  6d844d4), which passed sign-off's slack check on the short revision, but
  the padded base has not been through sign-off. The items are not listed in
  `signoff/pending`, because the committed flow's layout is expected to meet
  them.
- IR drop: 4.95% at the transaction table on the signed layout. The table's
  own M5 straps every 0.9 um brought it to 2.64% on VDD and 2.76% on VSS in a
  run of the ir check alone, and sign-off's drc and grid checks passed on
  them (run ``drctest``, layout of commit 59b7780).
- The constraint audit: `patience` is now 3, and the four checks stand in
  `signoff/pending` with a reason starting 'tool:' and the checks that stand
  in for them (the early run in CI and `make clock-report`).
- The short revision has run only `signoff run --only slack,electrical`,
  which passed (setup +13.5 ps, hold +2.2 ps).
- Release 1.0 is not made: neither revision has a SIGNOFF PASS, and
  `signoff run --release` has not run.
- The netlist has 129,734 cells, above the 110,000 that one ASAP7 level of
  the sign-off command fits on this machine. The full sign-off runs at this
  size, but its constraint audit alone took over three hours a mode.
- The clock gates sit early in the core_clk tree (233 ps of setup skew on
  the worst enable path at SS); setup is met there, and they were not moved.
- One mutant survives, equivalent under legal stimulus (run record
  "Mutation survivors").

## Release 1.0

Release 1.0 is not recorded. It needs a SIGNOFF PASS of both revisions
under the same limits and a `signoff run --release` of each, from `make
signoff VARIANT=base` and `make signoff VARIANT=short` on a clean checkout.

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
