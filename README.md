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
result of both revisions, from the release runs of commit 8c3aeea (runs 53
to 57, see `runs/runs.rst` and `runs/cfg-reset.rst`), made after the fix of
the configuration ports at the start of a partition reset (below). The base
and ECO revisions share the slice.

| Item | Target | Base revision | ECO revision |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | met at every level, routed and flat | met at every level, routed and flat |
| Cells, whole engine | about 107,000 (estimate) | 29,575 synthesized (4,881 a slice, 4,184 walker, 5,867 top), 50,716 as placed with buffers and tree cells, 61,578 with taps | walker 4,200 synthesized, 124 cells added and 72 removed in the layout |
| `INGRESS_DEPTH` | 8 to 24, nearest 107,000 cells | 24 (run 6, 37ef61a) | 24 |
| Placed setup, SS | -59 ps or better | walker +124, slice +219, top +122 ps (runs 2 to 4, 98fd20c) | not placed again: the ECO is made on the routed walker |
| Routed setup, SS | met | slice +212.1, walker +167.0, top +153.3 ps | walker +86.9, top +153.3 ps |
| Routed hold, FF | met | slice +7.6, walker +0.6, top +9.3 ps | walker +1.0, top +9.3 ps |
| Flat timing, both modes | met | setup +168.2 ps (SS), hold +7.6 ps (FF) | setup +86.9 ps (SS), hold +7.6 ps (FF) |
| Partition utilization | 56% | slice 55.8%, walker 55.8% | walker 55.9% |
| IR drop | 1% a partition, 2% top | slice 0.15%, walker 0.19%, top 1.86% (estimates: typical SRAM views) | walker 0.19%, top 1.86% |
| First-copy latency | at most 11 cycles | 8 cycles | 8 cycles on trees whose first branch is sent, 8 + k after k leading drops |
| Walk reads, slice lookups | 1 per cycle | 1.0 and 1.0 | 1.0 and 1.0, dropped reads counted |
| Instances added or moved by the ECO | 200 at most | n/a | 124 added, 0 moved |

The cell count stays far below the estimate with every unit at full size:
the planned size is about 30,000 synthesized and 51,000 placed cells
(`doc/plan.rst`, section 1). The cause is recorded in
`runs/trial-synthesis.rst`, and no logic was added to reach a size.

## RTL freeze

The RTL is frozen at commit 740a135; the first full pass called for no
further RTL change. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Two such changes
followed: commit f357e58, to the slice and the top, and commit 8a48726, to
the slice and the walker (below). The
outlines are fixed with the freeze, each partition sized for 56%
utilization from its routed cell and tap areas (derivation in
`doc/plan.rst`, section 10.1.1):

| Level | Outline (um) |
|---|---|
| `lsp_slice` | 70.524 x 179.28 |
| `repl_walker` | 202.392 x 58.32 |
| `p2mp_top` (die) | 308.88 x 261.36 |

## Release 1.0

Release 1.0 is commit 45044f1. `make signoff` on a fresh clone of that
commit rebuilt both revisions from committed files and ran the whole
`signoff run --release` of every level and every own check, with its
report excerpts, figures and view manifests in `runs/release-1.0.rst`. The
verdicts are listed below.

| Level | Revision | Verdict | Run |
|---|---|---|---|
| `lsp_slice` | both | SIGNOFF PASS | 18 |
| `repl_walker` | base | SIGNOFF PASS | 19 |
| `p2mp_top` | base | SIGNOFF PASS | 20 |
| `repl_walker_eco` | ECO | SIGNOFF PASS | 21 |
| `p2mp_top_eco` | ECO | SIGNOFF FAIL at the release on the frozen item alone, SIGNOFF OPEN on it in run 17 | 22 |

Every check of every level passes but one. The ECO leaves the top's layout
exactly as the base's, and the frozen check of `p2mp_top_eco` refuses a
start equal to the final layout ("frozen.start is the final layout
itself"). That item is open in `signoff/pending` with a reason that starts
with 'tool:', and `make eco-top-unchanged` compares the two DEF files byte
for byte in its place. A release run admits no open item, so
`p2mp_top_eco` is not signed off at the release, and release 1.0 ships the
ECO top with that item open. The views target of 45044f1 missed the ECO
walker's abstract, which keeps the name `repl_walker`, and the ECO views
were made with the corrected target of commit 69ef215.
Flat timing and clock arrival across the hierarchy, the scan shift
simulation on the final netlists (the ECO walker's chain one flop longer),
the four-state reset check and the layout-target check pass on both
revisions, each with its bad input failing.

Known weak points: hold at FF is thin in the slice (+2.9 ps); two walker
mutants that cannot be seen at the top's ports are caught only by the
walker's own bench, which a release run does not count (`tb/README.rst`);
the bench exercises a STATUS clear that meets a drop but cannot tell at the
ports which one wins (decided at the walker's ports since e24d43d, below); and power and drop rest on typical-only SRAM views.

## After release 1.0

Commit 34c61cc adds a test and coverage exclusions to the ECO revision and
changes no design file. The walker bench's `drop_clear` run now decides at
the walker's ports that a drop wins over a STATUS clear in its cycle (`make
eco-drop-clear`, with `make eco-drop-clear-bad` failing on a copy in which
the clear wins), and the ECO top takes the base top's coverage exclusions
(99.5% of lines and 98.8% of branches in run 27 at 34c61cc). `make signoff` on a fresh clone of
34c61cc (runs 23 to 27, `runs/post-release.rst`) gave SIGNOFF PASS at every
level but `p2mp_top_eco`, which ends in SIGNOFF OPEN on its pending frozen
item alone, as before, with every own check passing and the figures of
release 1.0. No release run was made at 34c61cc, so release 1.0 stays
commit 45044f1. The top-level bench still cannot decide that case at the
top's ports (`tb/README.rst`, section 6).

Commit 40dabec adds the walker bench's `clear_hit` run, in both revisions:
a hit pushed into the table clear must wait for the clear's end and walk
the cleared table, which gives 2,048 copies and one limit error. It runs
in the walker's sign-off configurations and as `make walker-clear-hit`,
with `make walker-clear-hit-bad` failing on a copy of the RTL whose clear
stops one row short, which the `ports` run passes. Its figures are in
`runs/post-release.rst`, section 6 (runs 28 and 29, SIGNOFF PASS at 40dabec).
Commits c4f6859 and 51f3117 push that hit at three points of the clear
(its first cycle, 40 cycles in with a miss right behind it, and its last
cycle); runs 30 and 31 at c212807 are SIGNOFF PASS with the same figures
(`runs/post-release.rst`, section 7). Commits 66865b1 and ef91b85 add a
round in which eight trees fill the tree queue during the clear, checks of
the misses' release order and of the tree credits, and a sweep that pushes
the hit into each of the clear's 256 cycles and into each place of a run
of eight trees (`runs/post-release.rst`, section 8). Commit fd3a360
extends the sweep to runs of two to eight trees from the clear's middle
cycle, with one hit in each place and two hits in each pair of places
(`runs/post-release.rst`, section 9). Commit 313812d adds every set of
three or more hits in runs of three to eight trees from the middle cycle,
and runs of two to eight trees from the clear's first cycle and ending in
its last, with one hit in each place or hits in all: 844 rounds
(`runs/post-release.rst`, section 11). Commit 7fc673d pushes every set of
hits at the clear's first cycle and ending in its last, and runs of eight
hits, as many trees as the queue holds, from each cycle of the clear in
which they fit: 2,011 rounds (`runs/post-release.rst`, section 12).

Release runs were made again after these changes, one level at a time:
`lsp_slice` at 66865b1 (run 32) and `repl_walker`, `repl_walker_eco` and
`p2mp_top` at ef91b85 (runs 34 to 36) are SIGNOFF PASS with the release
bars and the figures of release 1.0, but for one more surviving base
walker mutant (below). Run 33 (`p2mp_top` at 66865b1) failed only because
a stopped walker run had emptied the walker's report, and run 36 repeated
it. Run 37 (`p2mp_top_eco` at ef91b85) fails on its frozen item alone, as
run 22 did. Release 1.0 stays commit 45044f1.

The build folder was later found empty, so make rebuilt both revisions
from committed files, and one `make THREADS=8 RELEASE=--release signoff`
at 6a5d250 ran every level and every own check (runs 38 to 42, `runs/post-release.rst`, section 10). Every level
but `p2mp_top_eco` is SIGNOFF PASS with the figures of release 1.0, and
`p2mp_top_eco` fails on its frozen item alone. The rebuilt views equal
release 1.0's in 20 of 32 files per revision; the GDS and SPEF files
carry their write dates, so the view manifests now add a digest without
dates, which a later rebuild can be compared with.

A fresh clone of b476dfd, whose build folder began empty, then built both
revisions from committed files and ran one `make THREADS=8
RELEASE=--release signoff` (runs 43 to 47, `runs/post-release.rst`,
section 13; 4 h 19 min in all). Every level but `p2mp_top_eco` is
SIGNOFF PASS with the figures of release 1.0 and of runs 38 to 42,
`p2mp_top_eco` fails on its frozen item alone, and every own check passes
with its bad input failing. The views of that clone equal those of the
rebuild at 6a5d250 in all 32 files per revision, write dates aside.

## Port flags at the start of a core reset

After release 1.0 a failing test showed that the ports did not close at
the start of a core reset: every `ingN_ready` stayed 1 for three `clk`
edges after `rst_n` fell and `egr_valid` for two, so descriptors taken in
those edges were lost, against Eukelade-P2MP replication engine ports,
section 7.3. Commit f357e58 changes the RTL of the slice and the top: the
top gates the five port flags with its reset register, and the slice
clears `in_ready` from its `rst_n` input ahead of its own reset register.
The `core_reset` run of the top-level bench now sweeps the fall of `rst_n`
over the cycle with every port busy, and the slice bench resets the slice
alone (`make reset-ports`, with `make reset-ports-bad` failing on a copy
without the fix). The flow laid out the slice and the top again within the
frozen outlines, and its pin placer moved their pins
(`doc/integration.rst`, section 4); the walker and its ECO are unchanged,
and no layout ECO was needed, so none stays in the tree. One `make THREADS=8
RELEASE=--release signoff` at e69ffb4 signed off every level again (runs
48 to 52, `runs/port-reset.rst`). Release 1.0 stays commit 45044f1.

## Configuration ports at the start of a partition reset

A later failing test showed that the configuration port of each partition
did not close at the first edge that samples its `rst_n` low: `cfg_busy`
rose one edge later, so a master that followed it sent a request that the
partition took in reset and never answered, against Eukelade-P2MP
replication engine specification, section 7.3. Commit 8a48726 makes
`cfg_busy` the OR of the partition's reset register and its clear flag in
the slice and the walker; the release edges and the top's behaviour are
unchanged. The `cfg_reset` run of the slice bench and of the walker bench
(commit 32dd6a4) resets each partition alone with a master that sends
whenever it sees `cfg_busy` at 0 (`make cfg-reset`, with `make
cfg-reset-bad` failing on a copy without the fix). The flow laid out the
slice, the walker and the top again within the frozen outlines, the pin
placer moved their pins (`doc/integration.rst`, section 4), and the
walker's layout ECO ran again on the new walker once its chain trace
followed inverters (commit 3658cee). No layout ECO of this change was
written, so none stays in the tree. One `make THREADS=8 RELEASE=--release
signoff` at 8c3aeea signed off every level but `p2mp_top_eco` again (runs
53 to 57, `runs/cfg-reset.rst`). Release 1.0 stays commit 45044f1.

## Closed and open

Closed, each with SIGNOFF PASS in the release call at 8c3aeea (one `make
THREADS=8 RELEASE=--release signoff`, `runs/cfg-reset.rst`): `lsp_slice`
(run 53), `repl_walker` (run 54), `p2mp_top` (run 55) and
`repl_walker_eco` (run 56). In the same call, flat timing, clock arrival,
the scan shift simulation, the four-state reset check, the port tests at a
core reset, the configuration-port tests at a partition reset, the
layout-target check, the top's unchanged-DEF check and the two
walker-bench checks pass on both revisions, each with its bad input
failing. Every port closes at the first `clk` edge of a core reset, at the
top and at each partition's own ports. The six findings of the ECO review
(E1 to E6) and every finding of the design review have covering runs
(`doc/design_review.rst`).

Open:

- `p2mp_top_eco` is not signed off. Its frozen check refuses a start equal
  to the final layout, and the ECO leaves the top's DEF as the base's: 0 of
  1 items in runs 17, 22, 27, 37, 42, 47, 52 and 57 (45044f1, 34c61cc,
  ef91b85, 6a5d250, b476dfd, e69ffb4, 8c3aeea), SIGNOFF OPEN in run 27 and
  SIGNOFF FAIL in the release runs. The item is in `signoff/pending` with a
  reason that starts with 'tool:'; `make eco-top-unchanged` stands in.
  Every other check of that level passed in run 57.
- The lost reset of `list_count` (`walk_loop.sv:248`, ECO `:255`) is not
  caught by any test: every hit loads the counter before a list node uses
  it, and signoff's proof of that does not always settle. In run 54 it was
  set aside, and in run 56 it survived (`tb/README.rst`, sections 7
  and 10).
- Hold at FF is thin in the walker: +0.6 ps in run 54 and +1.0 ps in the
  ECO walker (run 56), both on the path from `scan_in[3]` through its
  input buffer to the first flop of chain 3, which the port budget times
  from an input delay of 0. Flat timing, in which a top flop drives that
  port, has +7.6 ps of hold at FF on both revisions.
- The pin placer moved the pins of the top, the slice and the walker when
  they were laid out again, so an integrator of release 1.0 must take the
  new positions (`doc/integration.rst`, section 4).
- Power and IR drop rest on typical-only SRAM views; DRC covers sampled
  windows, LVS traces metal to pins without devices, and the kit has no
  antenna rules (`doc/integration.rst`).
- Mutants caught only by the walker bench or the slice bench do not count
  at a release; the top-level bench cannot decide at the top's ports
  whether a drop or a STATUS clear in the same cycle wins; the walker bench
  pushes runs of two to seven trees, and runs of eight with a miss, into
  the table clear from four of its cycles alone; `reset_ports` holds
  `rst_n` low for 20 ns only (`tb/README.rst`, section 6).

## ECO revision

The ECO revision (`doc/plan.rst`, section 12) drops the copy of a node whose
link has failed and that has no bypass pointer, moves to the sibling in the
same cycle and sets the sticky STATUS bit `unprotected_drop` of the walker.
Its RTL is the patch `eco/rtl.patch`, which make applies to a copy of the
RTL, and its layout is a scripted ECO on the base walker's routed database
(`runs/eco-plan.rst`). A tree whose first k node reads are dropped sends its
first copy 8 + k cycles after its descriptor, because each dropped node
still takes its read. The 11-cycle latency target is measured on trees
whose first branch is sent.

## Layout pictures

The pictures in `doc/images/` are generated files: `flow/picture.tcl` draws
them from the placed (`LEVEL_placed.png`) or routed (`LEVEL.png`) DEF of
each level with the targets in the command table below. The ECO top has no
picture of its own, since its DEF equals the base top's byte for byte
(`make eco-top-unchanged`), so `p2mp_top.png` shows both revisions of the
top. The pictures were drawn from the layout that runs 53 to 57 judge.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: wrappers and package, `slice/`, `walker/`, `top/` |
| `model/` | reference model, used by the bench as its scoreboard |
| `tb/` | self-checking top-level testbench, its runs and simulation models of the kit cells |
| `constraints/` | SDC of every level in modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `eco/` | the ECO revision: RTL patch, layout ECO on the routed walker, the ECO top and its own checks |
| `tools/` | the tools of the flow, their versions and command lines (see `tools/README.rst`) |
| `tests/` | scan shift simulation, four-state reset check, the port tests at a core reset, the configuration-port tests at a partition reset, the walker bench's `clear_hit` check, and their bad inputs in `tests/cases/` |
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
| `make place` | every level through placement |
| `make reset-ports` | the top-level bench's `reset_ports` run and the slice bench on the RTL (`make reset-ports-bad` on a copy without the fix, which must fail) |
| `make cfg-reset` | the `cfg_reset` run of the slice bench and of the walker bench (`make cfg-reset-bad` on a copy without the fix, which must fail, and `make eco-cfg-reset` on the ECO walker) |
| `make check-layout` | the layout-target check of every placed level (`make signoff` runs it with its bad input, `make test` on the walker alone) |
| `make pictures` | the routed layout pictures of the base levels in `doc/images/` (`make flow-pictures` for the placed ones, `make repl_walker_eco-final-picture` for the ECO walker) |
| `make signoff` | both revisions from a clean checkout to GDS, then `signoff run` of every level and the own checks (`RELEASE=--release` for the release bars, `RECORD=--record` to renew `runs/signoff.csv`) |
| `make views REVISION=base` | hand-off views in `build/views/base/` (`REVISION=eco` for the ECO revision): DEF, GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make views-manifest REVISION=base` | `runs/views-base.rst`, the file list of those views with sizes, SHA-256, and SHA-256 without the write dates of GDS and SPEF |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
every level of both revisions, the walker's flow through placement with an equivalence proof
of its placed netlist against the RTL, `signoff run --early` at every level,
the layout-target check and its bad-input run, the scan shift simulation,
the four-state reset check on both revisions, the port tests at a core
reset and their bad input (`make reset-ports`, `make reset-ports-bad`), the configuration-port tests
at a partition reset on both revisions and their bad input (`make cfg-reset`, `make eco-cfg-reset`, `make cfg-reset-bad`), the walker bench's test of a hit pushed into
the table clear on the walker RTL (`make walker-clear-hit`) and on a copy whose clear stops one
row short (`make walker-clear-hit-bad`, which must fail), the walker bench's test of a STATUS clear
lined up with a drop on the ECO RTL (`make eco-drop-clear`) and on a copy in which the clear
wins (`make eco-drop-clear-bad`, which must fail), and the view manifest on a missing and an empty
folder, a cut GDS stream and a SPEF file without its date line, each of which must fail, and on
one GDS stream written at two dates, which must give one digest without dates. A stage reruns when the content of its inputs
changes, never on file dates.
