# Eukelade-P2MP replication engine

Eukelade-P2MP is the P2MP LSP lookup and fast-reroute replication engine of
one packet pipeline of a provider router ASIC. Four label slices look up the
incoming MPLS label and ingress interface of each packet descriptor in a
four-way hashed context table, a round-robin merge passes the hits to one
replication walker, and the walker follows each tree's branch list through
eight node banks and sends one copy descriptor per branch to the traffic
manager. A branch whose link is marked in the failure bitmap is replaced by
its bypass branch. Tables are loaded over a 100 MHz register ring. The design
is built on ASAP7 at 850 MHz as a top level (`p2mp_top`) with two hardened
partitions, `lsp_slice` (placed four times) and `repl_walker`, and 24 SRAM
macros.

![Routed top level](doc/images/p2mp_top.png)

## Targets and results

The table gives each target of the requirements against the measured
result, with the run (see `runs/runs.rst`) and the commit of its inputs.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | met at every level, routed and flat | runs 13 to 15, ea1ca8d |
| Cells, whole engine | about 107,000 (estimate) | 29,680 synthesized (4,861 a slice, 4,179 walker, 6,057 top), 50,878 as placed with buffers and tree cells, 61,740 with taps | runs 13 to 15, ea1ca8d |
| `INGRESS_DEPTH` | 8 to 24, nearest 107,000 cells | 24 | run 6, 37ef61a |
| Placed setup, SS | -59 ps or better | walker +124, slice +219, top +122 ps | runs 2 to 4, 98fd20c |
| Routed setup, SS | met | slice +216.7, walker +148.2, top +163.4 ps | runs 13 to 15, ea1ca8d |
| Routed hold, FF | met | slice +2.9, walker +7.0, top +9.9 ps | runs 13 to 15, ea1ca8d |
| Flat timing, both modes | met | setup +148.2 ps (SS), hold +2.9 ps (FF) | `runs/flat-timing.rst`, ea1ca8d |
| Partition utilization | 56% | slice 55.7%, walker 55.9% | runs 13, 14, ea1ca8d |
| IR drop | 1% a partition, 2% top | slice 0.12%, walker 0.31%, top 1.86% (estimates: typical SRAM views) | runs 13 to 15, ea1ca8d |
| First-copy latency | at most 11 cycles | 8 cycles | runs 13 to 15, ea1ca8d |
| Walk reads, slice lookups | 1 per cycle | 1.0 and 1.0 | runs 13 to 15, ea1ca8d |

The cell count stays far below the estimate with every unit at full size:
the planned size is about 30,000 synthesized and 51,000 placed cells
(`doc/plan.rst`, section 1). The cause is recorded in
`runs/trial-synthesis.rst`, and no logic was added to reach a size.

## RTL freeze

The RTL is frozen at commit 740a135, its last change; the first full pass
called for no further RTL change. After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outlines are fixed with the freeze, each partition sized for 56%
utilization from its routed cell and tap areas (derivation in
`doc/plan.rst`, section 10.1.1):

| Level | Outline (um) |
|---|---|
| `lsp_slice` | 70.524 x 179.28 |
| `repl_walker` | 202.392 x 58.32 |
| `p2mp_top` (die) | 308.88 x 261.36 |

## Status

Every level is signed off: the whole `signoff run` of `lsp_slice`,
`repl_walker` and `p2mp_top` ends in SIGNOFF PASS (runs 13 to 15, commit
ea1ca8d; excerpts in `runs/outline-freeze.rst`). `make
signoff` on a fresh clone of commit b96b15b rebuilt every level to GDS
with identical layouts and repeated every verdict (81 minutes at 8 threads,
`runs/outline-freeze.rst`, section 5). Flat timing and clock
arrival across the hierarchy, the scan shift simulation on the final
netlists, the four-state reset check and the layout-target check ran at
ea1ca8d and pass. `signoff/pending` is empty. Known weak points: hold at FF
is thin in the slice (+2.9 ps), two walker mutants that cannot be seen at
the top's ports are caught only by the walker's own bench, which a release
run does not count (`tb/README.rst`), and power and drop rest on
typical-only SRAM views. The functional ECO (`doc/plan.rst`, section 12)
is not made yet. In the ECO revision a tree whose first k node reads are
dropped sends its first copy 8 + k cycles after its descriptor, because
each dropped node still takes its read; the 11-cycle latency target is
measured on trees whose first branch is sent.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: wrappers and package, `slice/`, `walker/`, `top/` |
| `model/` | reference model, used by the bench as its scoreboard |
| `tb/` | self-checking top-level testbench, its runs and simulation models of the kit cells |
| `constraints/` | SDC of every level in modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `tools/` | the tools of the flow, their versions and command lines (see `tools/README.rst`) |
| `tests/` | scan shift simulation, four-state reset check, and their bad inputs in `tests/cases/` |
| `timing/` | flat timing and clock arrival across the hierarchy |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions of every level for sign-off |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The project needs the chip tools of its build machine, among them the
`signoff` command, which is the project's sign-off and judges every level.
The tools that run synthesis, layout, simulation and equivalence are named
in `tools/` only. `build/` holds every result and is never committed.

| Command | Result |
|---|---|
| `make test` | the test command: what CI runs (`.ci/run`) |
| `make synth` | synthesized netlists of every level, with cell counts |
| `make place` | every level through placement, with pictures and the layout-target check |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the own checks |
| `make views REVISION=base` | hand-off views in `build/views/base/` (`REVISION=eco` for the ECO revision): DEF, GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make views-manifest REVISION=base` | `runs/views-base.rst`, the file list of those views with sizes and SHA-256 |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
every level, the walker's flow through placement with an equivalence proof
of its placed netlist against the RTL, `signoff run --early` at every level,
the layout-target check and its bad-input run, the scan shift simulation,
the four-state reset check, and the view manifest on a missing and an empty
folder, both of which must fail. A stage reruns when the content of its inputs
changes, never on file dates.
