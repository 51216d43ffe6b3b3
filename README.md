# Quintet-LCE log commit engine

The log commit engine makes multi-key remote transactions of a persistent-memory
storage NIC durable before they are acknowledged. It takes records from the RDMA
transport over a 512-bit AXI4-Stream, checks their CRC-32C, holds their keys in a
scoreboard, appends them to four partition rings, writes them to a
persistent-memory log, writes a commit marker once a transaction is durable,
returns its completion, and then installs each record at its home address. A
576-bit bus of the packet buffer passes through on its own clock. The block is
one flat hard macro, `lce`, on ASAP7 at 1.175 GHz at the SS corner.

![Placed base revision, cells coloured by unit, commit 6208652](doc/img/lce_base.png)

## Targets and results

Layout figures are from commit db6c01f (the layout stages as they stand,
`make gds` at 8 threads), in func with 5% OCV and 3% uncertainty, setup at
SS and hold at SS and FF, on the router's own extraction. Sign-off figures
name their run.

| Target | Specification | Measured | Run record, commit |
|---|---|---|---|
| Ingest throughput, workload | at least 940 beats per 1,000 cycles | 941.2 | signoff bench, 1aa2b59 |
| Bench runs | all pass, in both simulators | 10 of 10, four-state too | signoff bench and the four-state runs that tools/ defines, 1aa2b59 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20, 1 survivor equivalent under legal stimulus | "Mutation survivors", e0c34e2 |
| Placed setup WNS | no worse than -43 ps | +18.8 ps (TNS 0) | "Detailed routing and the first sign-off timing", db6c01f |
| Setup and hold after routing, flow's own timing | met | +0.5 ps, +0.1 ps, no router violation | same record, db6c01f |
| Cells after synthesis | about 84,000 (one sign-off level fits 110,000) | 129,734 | "Placement at high repair effort", 1b35d49 |
| Cells in the routed DEF | | 205,776 with taps, 60,878 um2 | "Detailed routing and the first sign-off timing", db6c01f |
| Scan chains | at most 500 flops, one domain each | 108 chains, 53,037 flops, every chain shifts | `make check-floorplan` and `make scan-sim`, 1aa2b59 |
| Equivalence of both netlists to the RTL | proved | proved (synthesized and routed, scan off) | `make equiv`, `make equiv-routed`, 2ef2e57 |
| SLVT share | at most 28% | 9.4% routed | `make slvt-share`, db6c01f |
| Utilization | 53% | 55% placed, 60% routed | `make check-floorplan`, db6c01f |

The full `signoff run signoff/lce.toml -j 6` on the routed layout of commit
db6c01f passed lock, size, design, structure, bench, coverage, equiv, rtl,
gatesim, mutants, crossings, drc, lvs, power, grid, placement, electrical,
parasitics and corners, with setup met in both modes at SS, TT and FF. It
failed slack on hold alone: up to 5.1 ps on a few paths from `ing_tdata`
into ingest's landing register (2 ends at SS, 54 at FF in func, and the same
paths in shift). These six items stand in `signoff/pending`. The checks that
had not reported when this was written are named in the run record
"Detailed routing and the first sign-off timing".

## What is closed and what is open

Not signed off: no `signoff run` has ended in SIGNOFF PASS. Closed: the
specification, interface, integration notes, review table, Murphi models
(`make model`), reference model, full RTL, the testbench (all ten runs pass in
Verilator and in the four-state simulator, mutants pass and run in CI), the
constraints, the flow from synthesis to GDS with no router violation and met
setup and hold in the flow's own timing, the scan shift simulation, and the
equivalence of both netlists to the RTL. Each of the project's own checks in
CI is also run on a bad input and seen to fail.

Open:

- The netlist has 129,734 cells, above the 110,000 that one ASAP7 level of
  the sign-off command fits on this machine. The partition count stays 4,
  because three or two rings cannot carry the workload's 940 beats per
  1,000 cycles (run record "First synthesis", section "Partition count").
  The full sign-off of the flat block did run on this machine, in over
  95 minutes at 6 jobs.
- Hold misses of up to 5.1 ps on paths from `ing_tdata` (signoff/pending).
  The layout's hold repair aims at 0 ps on its own extraction; a margin of
  a few ps, or an ECO stage on the routed database, is the next step.
- Hold at both corners took over 40,000 hold buffers, which were not broken
  down by path.
- One mutant survives, equivalent under legal stimulus (run record
  "Mutation survivors").

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the project's SRAM models |
| `tb/` | Self-checking testbench `lce_tb` |
| `model/` | Python reference model and the Murphi models of the protocol and scoreboard |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement, clock-tree and global-route stages |
| `scripts/` | The project's own checks (floorplan and scan targets, SLVT share, placed slack) and pictures |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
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

CI runs `make ci` from a clean checkout (through `.ci/run`), in about 30
minutes at 8 threads. It runs the sign-off checks `lock`, `design`, `bench` and
`mutants`, synthesizes the block, takes it through placement, runs
`signoff run --early` on the placed DEF, holds the placed design to the
floorplan and scan targets, counts the SLVT share, checks the placed setup
slack, runs every bench run in four states, shifts through every scan chain,
routes the block and streams it to GDS, checks the routed setup and hold
slack, and proves the synthesized and routed netlists equal to the RTL. Each
of the project's own checks is also run on a bad input from `tests/cases/`
and must fail. The full sign-off is `signoff run signoff/lce.toml` after
`make gds`; it is not part of CI, since it takes over an hour.
