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
| Clock | 850 MHz (1.176 ns) | met at every routed level | runs 5, 6, 9 |
| Cells, whole engine | about 107,000 | 4,188 slice, 4,179 walker, 6,042 top at the first synthesis (depth 16) | run 1, 922ff2f |
| `INGRESS_DEPTH` | 8 to 24, nearest 107,000 cells | 24 (slice 4,861 cells) | run 6, 37ef61a |
| Placed setup, SS | -59 ps or better | walker +124, slice +219, top +122 ps | runs 2 to 4, 98fd20c |
| Routed setup, SS | met | walker +170, slice +213, top +80.1 ps | runs 5, 6, 9 |
| Routed hold, FF | met | walker +3.0, slice +6.5, top +11.5 ps | runs 5, 6, 9 |
| Partition utilization | 56% | walker 57.1%, slice 57.5% | runs 5, 6 |
| IR drop | 1% a partition, 2% top | walker 0.36%, slice 0.16%, top open | runs 5, 6 |
| First-copy latency | at most 11 cycles | 8 cycles | bench run, build/signoff-tbq/top, 790105f |
| Walk reads, slice lookups | 1 per cycle | 1.0 and 1.0 | bench run, build/signoff-tbq/top, 790105f |

The cell count stays far below the estimate with every unit at full size;
the cause is recorded in `runs/trial-synthesis.rst`, and no logic was added
to reach a size.

## Status

Closed: the specification, reference model, full RTL, self-checking bench
(passing at every level, with mutants and coverage in CI), constraints, the
flow of every level to GDS, and the whole sign-off of the walker (SIGNOFF
PASS, run 5). The slice passed every whole-run check but `record` (run 6),
whose figure is to be renewed. The top routes with one router marker, and
its layout passes every sign-off check that was run on it except workload
power and static drop (run 9, commit 835affc). Open items, each with its
figure, are in `signoff/pending`: the top's power and drop (the workload
loads its tables at a ring clock faster than the signed-off one) and the
slice's whole run. No level but the walker is signed off yet. Flat timing
across the hierarchy was not rerun on the final top, and the RTL freeze is
not yet declared.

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
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
every level, the walker's flow through placement with an equivalence proof
of its placed netlist against the RTL, `signoff run --early` at every level,
the layout-target check and its bad-input run, the scan shift simulation and
the four-state reset check. A stage reruns when the content of its inputs
changes, never on file dates.
