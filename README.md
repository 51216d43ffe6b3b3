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

Layout figures are from commit 1b35d49 (placement) and b2f4916 (clock trees
and global route), in func at the SS corner with 5% OCV and 3% uncertainty.

| Target | Specification | Measured | Run record, commit |
|---|---|---|---|
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.2 | signoff bench, 1b35d49 |
| Bench runs | all pass, in both simulators | 10 of 10, four-state too | signoff bench, and the four-state runs that tools/ defines, 1b35d49 |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 2 survivors | signoff mutants, 1b35d49 |
| Placed setup WNS | no worse than -43 ps | +12.7 ps (TNS 0) | "Placement at high repair effort", 1b35d49 |
| Setup and hold after clock trees | | +2.5 ps, +4.8 ps | "Clock trees and global routing", b2f4916 |
| Setup and hold at global route | | +13.9 ps, +2.7 ps, no overflow | "Clock trees and global routing", b2f4916 |
| Cells after synthesis | about 84,000 (one sign-off level fits 110,000) | 129,734 | "Placement at high repair effort", 1b35d49 |
| Scan chains | at most 500 flops, one domain each | 108 chains, 53,037 flops | `make check-floorplan`, 1b35d49 |
| SLVT share | at most 28% | 6.3% placed, 9.2% at global route | `make slvt-share`, 1b35d49 |
| Utilization | 53% | 54.7% placed | `make check-floorplan`, 1b35d49 |

## What is closed and what is open

Not signed off: no full `signoff run` has been made. Closed: the
specification, interface, integration notes, review table, Murphi models
(`make model`), reference model, full RTL, the testbench (all ten runs pass in
Verilator and in the four-state simulator, mutants pass and run in CI), the
constraints, and the flow through placement, clock trees and global route,
with the floorplan and scan check, the SLVT count and the early sign-off in
CI. Each project check in CI is also run on a bad input and seen to fail.

Open:

- The netlist has 129,734 cells, above the 110,000 that one ASAP7 level of
  the sign-off command fits on this machine. The partition count stays 4,
  because three or two rings cannot carry the workload's 940 beats per
  1,000 cycles (run record "First synthesis", section "Partition count").
  A full sign-off needs the layout split into levels or smaller partitions.
- Two mutants survive: a stuck bit of the barrier's owed-response test and
  the bank term of the release's wait for earlier inserts. Both are under
  study for a better test.
- Hold repair after the clock trees added 7,851 buffers, and the macros'
  clock pins arrive up to 100 ps after the latest register.
- Detailed routing, GDS, the scan shift simulation, the equivalence check of
  the netlist, coverage and the full sign-off have not been run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the project's SRAM models |
| `tb/` | Self-checking testbench `lce_tb` |
| `model/` | Python reference model and the Murphi models of the protocol and scoreboard |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement, clock-tree and global-route stages |
| `scripts/` | The project's own checks (floorplan and scan targets, SLVT share, placed slack) and pictures |
| `signoff/` | Sign-off configuration and locked limits |
| `tests/cases/` | Bad inputs on which each of the project's own checks must fail |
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
checks `lock`, `design`, `bench` and `mutants`, synthesizes the block, takes it
through placement, runs `signoff run --early` on the placed DEF, holds the
placed design to the floorplan and scan targets, counts the SLVT share and
checks the placed slack. Each of the project's own checks is then run on a
bad input from `tests/cases/` and must fail. `make grt` goes on through the
clock trees and global route.
