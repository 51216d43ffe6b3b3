# Quintet-LCE log commit engine

The log commit engine makes multi-key remote transactions of a persistent-memory
storage NIC durable before they are acknowledged. It takes records from the RDMA
transport over a 512-bit AXI4-Stream, checks their CRC-32C, holds their keys in a
scoreboard, appends them to four partition rings, writes them to a
persistent-memory log, writes a commit marker once a transaction is durable,
returns its completion, and then installs each record at its home address. A
576-bit bus of the packet buffer passes through on its own clock. The block is
one flat hard macro, `lce`, on ASAP7 at 1.175 GHz at the SS corner.

![Placed layout of the base revision](doc/img/lce_placed.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.2 | signoff bench, this commit |
| Bench runs | all pass | 10 of 10 | signoff bench, this commit |
| Placed setup WNS, func, SS | no worse than -43 ps | -192.1 ps | runs/first_placement.rst, 07a579e with later RTL uncommitted |
| Cells after synthesis | about 84,000 (fits 110,000) | 132,486 | runs/first_synthesis.rst |
| SLVT share | at most 28% | 6.7% | make slvt-share, first placement |
| Utilization | 53% | 54.4% | first placement |

## What is closed and what is open

Not signed off. Closed: the specification, interface, integration notes,
review table, Murphi models (make model), reference model, full RTL, the
testbench (all ten runs pass, mutants pass on the committed RTL), constraints,
and the flow through placement with its floorplan check. Open: placed timing
(-192 ps against -43 ps, listed in signoff/pending as placed_slack), the cell
count above the 110,000 that one sign-off level fits, SCAN_CHAINS (the flops
need about 106 chains, the RTL has 80), scan stitching, clock trees, routing,
GDS and the full sign-off run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the project's SRAM models |
| `tb/` | Self-checking testbench `lce_tb` |
| `model/` | Python reference model and the Murphi models of the protocol and scoreboard |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, macro and pin placement, power grid, scan and placement stages |
| `scripts/` | The project's own checks (floorplan and scan targets, SLVT share) and pictures |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | The tools that run synthesis, layout, simulation and equivalence, with versions |

## Tools

The sign-off is the installed `signoff` command, which this project needs and
does not carry. Only its SIGNOFF PASS counts as signed off. The synthesis,
place-and-route, simulation and equivalence tools are named, with their versions
and the step each runs, in `tools/README.rst`. OpenROAD, Verilator and Python 3
are used as installed. `make model` needs the Debian package `rumur`.

## Test command

CI runs `make ci` from a clean checkout (through `.ci/run`). It runs the sign-off
checks `lock`, `design` and `bench`, synthesizes the block, takes it through
placement, runs `signoff run --early` on the placed DEF and holds the placed
design to the floorplan and scan targets.
