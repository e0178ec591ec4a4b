.. ==========================================================================
.. integration.rst
.. Integration notes of p2mp_top for the chip
.. ==========================================================================

==============================================
Eukelade-P2MP replication engine integration
==============================================

1 Design and levels
===================

``p2mp_top`` is one P2MP lookup and fast-reroute replication engine, placed
once in each packet pipeline of the chip. It is delivered as a hard block of
308.88 x 261.36 um on ASAP7, routed on M1 to M7 with a supply mesh on M8
and M9. It contains four copies of the label slice ``lsp_slice``, one
replication walker ``repl_walker`` and the top's own logic between them.
Both partitions are hardened, each with its own abstract and timing model.
What is seen at the ports and registers is specified in Eukelade-P2MP
replication engine ports, and the design in Eukelade-P2MP replication
engine specification.

The levels are listed below with their outlines, which were fixed at RTL
freeze, and their routed figures from the release runs 53 to 55 at commit
8c3aeea (``runs/runs.rst``).

.. table:: Levels

   =============== ============================ =============== =========== ========= ========= ===
   Level           Instances                    Outline (um)    Utilization Setup, SS Hold, FF  Run
   =============== ============================ =============== =========== ========= ========= ===
   ``lsp_slice``   ``u_slice0`` to ``u_slice3`` 70.524 x 179.28 55.8%       +212.1 ps +7.6 ps   53
   ``repl_walker`` ``u_walker``                 202.392 x 58.32 55.8%       +167.0 ps +0.6 ps   54
   ``p2mp_top``    the block itself             308.88 x 261.36 n/a         +153.3 ps +9.3 ps   55
   =============== ============================ =============== =========== ========= ========= ===

Flat timing of the whole engine, with the final netlist and sign-off
parasitics of every level linked into one design, gives +168.2 ps of setup
at SS and +7.6 ps of hold at FF in mode func (the release call of runs 53
to 57 at commit 8c3aeea, ``runs/cfg-reset.rst``; method in
``runs/flat-timing.rst``).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The engine has two clocks, which are unrelated to each other. Every path
between them passes through a two-stage synchronizer, or carries a payload
that is held while the synchronized handshake is read, and is bounded by a
maximum delay of one ``clk`` period with no hold check. The clocks are
listed below. Both have a setup uncertainty of 35 ps and a hold
uncertainty of 10 ps, and cells and nets are derated by 5% early and late.

.. table:: Clocks

   ============ ========= ========== ========================= ==============
   Clock        Func (ns) Shift (ns) Mean arrival at registers Skew, SS (ps)
                                     SS / TT / FF (ps)
   ============ ========= ========== ========================= ==============
   ``clk``      1.176     10.0       349.9 / 260.8 / 212.2     43.5
   ``ring_clk`` 10.0      10.0       95.5 / 70.5 / 55.9        n/a
   ============ ========= ========== ========================= ==============

The arrivals and the skew are those of the top's own registers in run 55
(commit 8c3aeea). Across the hierarchy ``clk`` reaches the registers of all
levels between 319.2 and 374.4 ps at SS (the same call). The
arrival of ``ring_clk`` was measured by sign-off only, not by the flat
timing script.

Every port budget of section 3 is counted from the clock edge at the
registers, not at the clock port. The SDC gives each budget against the
clock pin of the register whose arrival lies nearest the mean at every
corner, which the SDC finds in each routed layout. The chip's clock tree
must therefore see the engine's ``clk`` pin as a sink with an insertion
delay of about 350 ps at SS, and balance the launching and
capturing registers outside the engine against that arrival.

2.2 Modes
---------

The mode is set by two inputs, which are held constant in each mode. They
are listed below.

.. table:: Modes

   ====== =========== ============= ==================================
   Mode   ``scan_en`` ``test_mode`` Use
   ====== =========== ============= ==================================
   func   0           0             normal operation, ``clk`` at 850 MHz
   shift  1           1             scan shift, both clocks at 100 MHz
   ====== =========== ============= ==================================

Every flip-flop except those of the synchronizer wrappers is a scan
flip-flop. The engine has 24 chains between ``scan_in`` and ``scan_out``,
each inside one clock domain and one level. Chain 4P + K runs through
chain K of slice P (P = 0 to 3) or of the walker (P = 4). The ASAP7 scan
flip-flop has an inverting output, so a shifted value is inverted at every
stage. The chain lengths below are from the scan shift simulation on the
final netlists of commit 8c3aeea, in the release call of runs 53 to 57.

.. table:: Scan chains

   ============ ======================= ============ ============================
   Chains       Level                   Clock        Stages
   ============ ======================= ============ ============================
   0 to 15      slices 0 to 3           ``clk``      516, 517, 517, 517 per slice
   16 to 19     walker                  ``clk``      278, 279, 279, 279
   20 to 22     top                     ``clk``      818, 819, 819
   23           top                     ``ring_clk`` 370
   ============ ======================= ============ ============================

The longest chain takes 819 cycles, 8.19 us at 100 MHz. The engine
contains no decompressor, so a chip-level decoder can feed the chains.

2.3 Resets
----------

Both resets are active low and asynchronous at the ports. Each enters its
domain through a two-stage reset synchronizer, which asserts at once and
releases on the second edge of its clock. Every other flip-flop has a
synchronous reset or none, so each clock must run while its reset is
low. The core reset then passes a stretch that holds it for at least 16
``clk`` cycles, however short the pulse on ``rst_n``. One register after
the stretch resets the top's core logic, and each partition registers that
reset once more, so the partitions enter and leave reset one ``clk`` edge
after the top. The top gates every ``ingN_ready`` and ``egr_valid`` with its
reset register, so the ports close at the first ``clk`` edge after
``rst_n`` falls. A transfer at that edge is still made, and the reset drops
every descriptor and copy held in the engine. ``ring_rst_n`` reaches the
ring port only.

After ``rst_n`` rises, the steps below follow. Only then do the ingress
ports accept descriptors, and the ring answers requests for a slice or the
walker with BUSY until the clear has ended.

.. table:: Release of the core reset

   ========================================= ======
   Step                                      Edges
   ========================================= ======
   synchronizer release                      2
   stretch counter, 0 to 15                  15
   reset register at the top                 1
   reset register inside the partition       1
   table clear, all banks in parallel        256
   Total, against a limit of 300             275
   ========================================= ======

The order in which the two resets are released is free. Each domain works
alone while the other is in reset, as Eukelade-P2MP replication engine
ports, section 7.3, specifies. At power-up both resets must be asserted
while both clocks run. The testbench holds both low for 20 ``clk`` cycles
and then 4 ``ring_clk`` cycles, releases ``rst_n`` first and ``ring_rst_n``
at the next falling edge of ``ring_clk``. That is the only power-up order
that it runs. Its ``core_reset`` and ``ring_reset`` runs reset each domain
alone in mid-traffic and access the engine in the first cycle after each
reset, and pass in runs 53 to 57. The ``core_reset`` run also sweeps the
fall of ``rst_n`` across a ``clk`` cycle with every port busy. In mode
shift ``test_mode`` holds both resets inactive.

3 Port budgets
==============

3.1 Top ports
-------------

The budgets of the top ports are given in mode func below, from the
``[[timing.port]]`` entries of ``signoff/p2mp_top.limits.toml`` and
``signoff/p2mp_top.toml`` and, for chain 23, from
``constraints/p2mp_top.func.sdc``. Each port is driven by
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. Every input has a minimum delay
of 0.

.. table:: Top port budgets, mode func

   ================================== ========= ========== ============
   Ports                              Direction Delay (ns) Clock
   ================================== ========= ========== ============
   ``ing*_valid``, ``ing*_desc``      in        0.530      ``clk``
   ``ing*_ready``                     out       0.530      ``clk``
   ``fail_map``                       in        0.470      ``clk``
   ``egr_ready``                      in        0.590      ``clk``
   ``egr_valid``, ``egr_desc``        out       0.590      ``clk``
   ``ring_in_*``                      in        4.5        ``ring_clk``
   ``ring_out_*``                     out       4.5        ``ring_clk``
   ``scan_in[22:0]``                  in        0.470      ``clk``
   ``scan_out[22:0]``                 out       0.100      ``clk``
   ``scan_in[23]``, ``scan_out[23]``  in, out   4.5        ``ring_clk``
   ================================== ========= ========== ============

In mode shift every one of these ports has 3.0 ns in and out. The scan
outputs carry data only in shift mode, so in mode func they keep a bound of
the period less 100 ps. ``rst_n`` and ``ring_rst_n`` have no port budget and
are bounded by a maximum delay of one ``clk`` period (1.176 ns in mode func)
with no hold check. ``scan_en`` and ``test_mode`` are constants in both
modes, so no path from them is timed.

3.2 Partition ports
-------------------

The partition budgets matter to the chip only where it uses the partition
views on their own. A flip-flop to flip-flop path between two levels gives
40% of the period to the driving side, so an input keeps 470 ps and an
output 706 ps. The slice ingress ports meet the top ports with no register
between, and so take the top's 530 ps plus about 70 ps of the top's own
path. The budgets are listed below from the ``[[timing.port]]`` entries of
``signoff/lsp_slice.toml`` and ``signoff/repl_walker.toml``. Each port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF, and in mode shift
every port has 3.0 ns.

.. table:: Partition port budgets, mode func

   =============== ================================ ========= ==========
   Level           Ports                            Direction Delay (ns)
   =============== ================================ ========= ==========
   ``lsp_slice``   ``in_valid``, ``in_desc``        in        0.600
   ``lsp_slice``   ``in_ready``                     out       0.600
   ``lsp_slice``   every other input                in        0.470
   ``lsp_slice``   every other output               out       0.706
   ``repl_walker`` every input                      in        0.470
   ``repl_walker`` every output                     out       0.706
   =============== ================================ ========= ==========

The partition SDC constrains the scan ends more tightly than these
entries, with 0.540 ns in and 0.776 ns out, which is the top's scan budget
plus its own path.

4 Pins
======

4.1 Top pins
------------

The pin sides and order are set by ``flow/p2mp_top/floorplan.tcl`` and
``flow/p2mp_top/settings.tcl``. Each bus stands in bit order with bit 0 at
its west or south end. Each ingress group stands under its own slice, in
slice order from west to east. The positions themselves come from the pin
placer, so they are taken from the routed DEF. The positions below are
those of run 55 (commit 8c3aeea), measured from the die origin along the
edge. The pin placer moved them when the top was laid out again for the
port-flag fix and for the configuration-port fix (``runs/port-reset.rst``,
``runs/cfg-reset.rst``), so they differ from those of release 1.0.

.. table:: Top pins

   ======== ===== ================================================ ==================
   Edge     Layer Pins, in order                                   Span (um)
   ======== ===== ================================================ ==================
   south    M5    ``ing0_valid``, ``ing0_ready``, ``ing0_desc``    32.46 to 44.99
   south    M5    ``ing1_*`` as ``ing0_*``                         109.40 to 120.64
   south    M5    ``ing2_*`` as ``ing0_*``                         183.66 to 196.19
   south    M5    ``ing3_*`` as ``ing0_*``                         260.60 to 271.02
   north    M5    ``egr_valid``, ``egr_ready``, ``egr_desc``       162.68 to 195.28
   east     M4    ``fail_map``                                     205.40 to 208.43
   west     M4    south to north: ``test_mode``,                   188.75 to 200.22
                  ``ring_in_valid``,
                  ``ring_out_valid``, ``ring_clk``,
                  ``ring_in_data``, ``ring_out_data``,
                  ``ring_rst_n``, ``rst_n``, ``scan_en``, ``clk``
   west     M4    ``scan_in``, not in bit order                    1.02 to 260.32
   west     M4    ``scan_out``, not in bit order                   126.68 to 221.44
   ======== ===== ================================================ ==================

4.2 Partition pins
------------------

The partition pins stand on M3 on the north and south edges and on M4 on
the east and west edges, four tracks apart, so that the top's wires reach
every one. Buses are in bit order with bit 0 at the west or south end. The
sides are listed below, with positions from the LEF abstracts read by run
55 (commit 8c3aeea). The pins of both partitions moved with their new
layouts (``runs/cfg-reset.rst``).

.. table:: Partition pins

   =============== ===== ===== ================================================ ==================
   Level           Edge  Layer Pins                                             Span (um)
   =============== ===== ===== ================================================ ==================
   ``lsp_slice``   south M3    ``in_valid``, ``in_ready``, ``in_desc``          23.77 to 38.74
   ``lsp_slice``   north M3    ``res_*``, ``cfg_*``, ``err_event``, ``clk``,    17.72 to 51.13
                               ``rst_n``, ``scan_*``, ``test_mode``
   ``repl_walker`` south M3    ``tree_*``, ``clk``, ``rst_n``                   38.75 to 95.48
   ``repl_walker`` north M3    ``copy_*``                                       78.20 to 129.32
   ``repl_walker`` east  M4    ``fail_map``                                     6.59 to 18.68
   ``repl_walker`` west  M4    ``cfg_*``, ``err_event``, ``scan_*``,            1.02 to 27.13
                               ``test_mode``
   =============== ===== ===== ================================================ ==================

5 Power
=======

5.1 Grid and hookup
-------------------

The top is fed from a bump grid on M9. Its M9 straps run north to south,
1.6 um wide on a pitch of 21.6 um for each rail, VDD at x = 7.52 + 21.6k um
(14 straps) and VSS at x = 4.32 + 21.6k um (15 straps), and they are the
block's supply pins. M8 straps of the same width and pitch run east to west
below them, and M7 straps (0.544 um, pitch 8.64 um) join the M8 mesh to the
M6 supply pins of the partitions. The drop of the top was computed with a
bump on every other M9 strap of each rail, 43.2 um apart along x and y with
the rails interleaved, each bump feeding five points over 16 um of its
strap, 210 points for each rail (``[power]`` of ``signoff/p2mp_top.toml``).
A chip bump grid coarser than this raises the top's drop above the figure
of section 5.2.

Each partition has M1 and M2 rails, M5 straps that cross the macros down to
their M4 supply stripes, and M6 straps that are its supply pins. The M6
straps run east to west, 0.288 um wide on a pitch of 4.32 um for each rail,
VSS centred at y = 1.08 + 4.32k um and VDD at y = 1.464 + 4.32k um (42 of
each in the slice, 14 in the walker). The abstracts also list the ends of
the M1 and M2 rails at the outline as supply shapes, but the top's grid
joins the M6 pins only.

5.2 Drop and power
------------------

The 3% static drop of the specification adds up over the levels, so it is
shared out as 1% inside each partition, measured from its M6 pins, and 2%
at the top, measured from the bumps to those pins. The figures below are
static drop at TT (0.70 V) with the power of the top's workload run, from
runs 53 to 55 at commit 8c3aeea. They are estimates, because the SRAM views
are typical only and their power is what their Liberty states.

.. table:: Static drop and power

   =============== ===== ====== ============== ================ ========== ===
   Level           Rail  Limit  Drop           Worst place      Power      Run
   =============== ===== ====== ============== ================ ========== ===
   ``lsp_slice``   VDD   1%     0.15%, 1.08 mV clock buffer     22.19 mW   53
   ``lsp_slice``   VSS   1%     0.15%, 1.08 mV clock buffer
   ``repl_walker`` VDD   1%     0.19%, 1.33 mV clock buffer     36.66 mW   54
   ``repl_walker`` VSS   1%     0.19%, 1.31 mV clock buffer
   ``p2mp_top``    VDD   2%     1.86%, 13.0 mV ``u_walker``     126.42 mW  55
   ``p2mp_top``    VSS   2%     1.59%, 11.1 mV ``u_walker``
   =============== ===== ====== ============== ================ ========== ===

The power of a slice is that of each copy. The power of the top is that
of the whole engine, with each partition counted at the power of its own
run. Adding the worst drops of the two
levels gives at most 1.86 + 0.19 = 2.05% on VDD and 1.59 + 0.19 = 1.78% on
VSS for a walker cell, against 3%.

6 Revisions
===========

6.1 Base and ECO revisions
--------------------------

Two revisions are delivered, because the behavior for unprotected branches
is still open with the customer. They differ only in the walker and in the
top that contains it. The slice is the same in both. The difference is
listed below.

.. table:: Revisions

   =============================== ================================= ==================================
   Case                            Base revision                     ECO revision
   =============================== ================================= ==================================
   link of a node failed, no       copy sent to the failed link      copy dropped, walk moves to the
   bypass pointer (a bypass node                                     sibling in the same cycle
   included)
   dropped copy that carried last  n/a                               release notice sent in its place
   walker STATUS bit 0             reads 0                           ``unprotected_drop``, set by a
   ``unprotected_drop``                                              drop, sticky, write 1 to clear
   =============================== ================================= ==================================

The base revision is the frozen design: RTL frozen at commit 740a135, with
the port-flag fix of commit f357e58 to the slice and the top and the
configuration-port fix of commit 8a48726 to the slice and the walker, and
outlines at commit ea1ca8d. ``make signoff`` rebuilds every level from a clean
checkout to GDS and runs the sign-off command on each level, partitions
first, and then the project's own checks. At commit 8c3aeea it gave SIGNOFF
PASS at every level of the base revision (runs 53 to 55,
``runs/cfg-reset.rst``).

The ECO revision is built as ``repl_walker_eco`` and ``p2mp_top_eco``. It
starts from the base walker's routed database and applies a scripted
functional ECO to it. The RTL change is a patch in ``eco/``, which the
build applies to a copy of the RTL, so the base RTL and scripts stay as
frozen and still rebuild the base databases. The floorplan, macros,
partition pins, pin order and clock tree are frozen, and at most 200
instances are added or moved. The new ``unprotected_drop`` flip-flop joins
an existing clock leaf and an existing scan chain of the walker, so one of
chains 16 to 19 is one stage longer than in the base. The ECO revision has
its own sign-off configurations with the same limits and a target of its
own on the instances added and moved. Its figures are given in the release
record, among them the instances added and moved, its slack at SS and FF,
its drop and the chain that takes the new flip-flop. At release 1.0 (commit
45044f1) the ECO walker added 107 cells and moved none, its setup at SS fell
from +148.2 to +56.4 ps, its hold at FF rose from +7.0 to +7.6 ps, and its
drop stayed at 0.31%. The new flip-flop is in walker chain 0, so every
walker chain holds 279 flops and top chain 16 is one stage longer. The top's
layout is the base's, byte for byte. On the layout of commit 8c3aeea (runs
54 and 56) the ECO walker adds 124 cells and moves none, its setup at SS is
+86.9 ps against the base walker's +167.0 ps, its hold at FF +1.0 ps
against +0.6 ps, and its drop 0.19%, as the base walker's. The new
flip-flop is again in walker chain 0.

6.2 Hand-off views
------------------

``make views REVISION=base`` copies the views of the base revision into
``build/views/base/``, and ``make views REVISION=eco`` those of the ECO
revision into ``build/views/eco/``, with the walker and the top from
``build/repl_walker_eco/`` and ``build/p2mp_top_eco/`` and the slice from
the base. The files keep the design names in both revisions, so the walker
of the ECO revision is still ``repl_walker``. The views of each level are
listed below.

.. table:: Views of each level

   ============================== =========== ================================================
   File                           Levels      Content
   ============================== =========== ================================================
   ``LEVEL.def``                  all         routed layout
   ``LEVEL.gds``                  all         layout, the top with its partitions merged in
   ``LEVEL.v``                    all         final netlist, without fill cells
   ``LEVEL.func.sdc``,            all         constraints of each mode as the route stage
   ``LEVEL.shift.sdc``                        writes them, every object resolved
   ``LEVEL.SS.spef``,             all         parasitics of the level's whole sign-off run
   ``LEVEL.TT.spef``,
   ``LEVEL.FF.spef``
   ``LEVEL.lef``                  partitions  abstract
   ``LEVEL_ss.lib``,              partitions  timing model at each corner
   ``LEVEL_tt.lib``,
   ``LEVEL_ff.lib``
   ============================== =========== ================================================

``make views-manifest REVISION=base`` then writes ``runs/views-base.rst``
with the size and SHA-256 digest of every file of the folder, and a second
digest that a rebuild repeats: GDS files with the dates of their BGNLIB and
BGNSTR records set to zero and SPEF files without their ``*DATE`` line,
since both carry the time at which they were written. It fails on a
missing or empty folder, a GDS stream that does not parse and a SPEF file
without one date line.

7 Abstracts and timing models
=============================

Each partition has a LEF abstract and a Liberty timing model at three
corners. The corners are those of the ASAP7 libraries, listed below.
Every corner is timed for setup and hold in both modes.

.. table:: Corners

   ====== ======= =========== =============================
   Corner Voltage Temperature Figures it sets
   ====== ======= =========== =============================
   SS     0.63 V  100 C       worst setup
   TT     0.70 V  25 C        power, drop, clock slew
   FF     0.77 V  0 C         worst hold
   ====== ======= =========== =============================

``flow/abstract.tcl`` writes each timing model in a session of its own with
the libraries of one corner loaded, because with several corners loaded
every model takes the slow clock-to-output. It reads the routed database
and the route stage's own extraction, and the constraints of mode func with
the ``set_driving_cell`` lines taken out, since a model would otherwise add
the driver's delay to every arc. The models therefore describe mode func,
and the top's mode shift is timed against the same models. The SRAM views
are typical only at every corner, and the constraints that the models are
written from keep the 10% SRAM derate.

The LEF abstract is written once, in the SS session. The cover of each
occupied layer is clipped to the outline, and the shapes that really cross
it are added back. On the north and south edges the cover stops at the
layer's minimum spacing beside each pin, so that a wire from outside can
land on it. The pins on the east and west edges keep the full cover.

The clock figures of the models read by run 55 (commit 8c3aeea) are listed
below, at zero input slew on ``clk`` and for a rising clock.

.. table:: Clock figures of the timing models (ps)

   =============== ====== ====================== ===============
   Level           Corner Clock insertion,       Minimum period
                          min / max
   =============== ====== ====================== ===============
   ``lsp_slice``   SS     130.7 / 156.3          952.0
   ``lsp_slice``   TT     100.5 / 118.5          760.7
   ``lsp_slice``   FF     83.4 / 97.5            658.5
   ``repl_walker`` SS     117.8 / 144.3          1,036.1
   ``repl_walker`` TT     87.3 / 108.0           830.1
   ``repl_walker`` FF     70.0 / 87.7            726.0
   =============== ====== ====================== ===============

The kit has one set of extraction rules, so the SPEF files of one level at
SS, TT and FF are identical. Corners differ in their cells only.

8 What sign-off did not cover
=============================

Every level ends in SIGNOFF PASS (runs 53 to 55, commit 8c3aeea). The
checks below were run with less than full reach, or not at all. Each is
stated as the sign-off reports or the project's scripts give it.

.. list-table:: Limits of the sign-off
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What was and was not done
   * - DRC
     - The deck ran on sampled windows: 36 of 144 in the slice, 36 of 126
       in the walker and 168 of 837 at the top. The rest of each die was
       not checked. Markers in rules that stock blocks break too are not
       judged (14,264 in the slice, 13,309 in the walker, 99,327 at the
       top).
   * - LVS
     - The kit has no LVS deck. The metal and vias of the GDS were traced
       to the pins of the cells, and no device was extracted. At the top
       the partitions were traced to their pins only.
   * - SRAMs
     - The SRAM macros have typical views only and no drawn layout. They
       stand in the GDS as empty cells and were taken as their LEF pins in
       DRC and LVS. Power and drop are estimates, and paths through the
       SRAMs are timed with a 10% derate in place of slow and fast views.
   * - Antenna
     - The kit has no antenna rules, so no antenna check was made.
   * - Parasitics
     - One set of extraction rules serves all corners, so wire resistance
       and capacitance are the same at SS and FF.
   * - Timing models
     - Written from mode func only and from the route stage's extraction,
       not from the sign-off extraction.
   * - Top timing
     - Sign-off times the top against the partitions' models. Flat timing
       across the hierarchy is the project's own script
       (``runs/flat-timing.rst``).
   * - Test inputs
     - ``scan_en`` and ``test_mode`` are constants in both modes, so the
       switch between shift and capture is not timed. Equivalence was
       proved with ``scan_en`` at 0, without the scan outputs. The RTL
       check of the walker rests 1 of its 4,062 compare points on 20,000
       random cycles (``u_copy_build.parity_error``).
   * - Power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
   * - Mutants
     - Two walker mutants cannot be seen at the top's ports. The walker's
       own bench catches both, but a release run does not count that bench,
       so the walker's release figures are 29 of 30 and 19 of 20
       (``tb/README.rst``, section 7). The same holds for the slice bench,
       the only test that sees the slice's own ``in_ready`` at the start of
       a reset, and for the ``cfg_reset`` run of both benches, which alone
       sees a partition's own ``cfg_busy`` at the start of a reset.
