.. ==========================================================================
.. outline-freeze.rst
.. Frozen outlines and the whole sign-off of every level
.. ==========================================================================

======================================
Frozen outlines and whole sign-off
======================================

1 Result
========

Every level passes the whole ``signoff run`` with its outline frozen for
56% utilization: ``lsp_slice`` (run 13), ``repl_walker`` (run 14) and ``p2mp_top`` (run
15), all with SIGNOFF PASS at commit ea1ca8d. The top's first whole run
failed only on the three pending rows that it no longer needed (power,
drop and levels); its repeat on the same layout, with the rows removed,
passed (section 4). Every level was built from an empty ``build/`` by ``make`` from
committed files in this pass.

.. table:: Whole sign-off runs at commit ea1ca8d (build/signoff/LEVEL-full)

   ======================== =============== =============== ===============
   Figure                   ``lsp_slice``   ``repl_walker`` ``p2mp_top``
                            (run 13)        (run 14)        (run 15)
   ======================== =============== =============== ===============
   Outline (um)             70.524 x 179.28 202.392 x 58.32 308.88 x 261.36
   Utilization              55.7%           55.9%           n/a
   Cell area (um2)          1,380.9         917.8           2,053.6 (own)
   Setup slack, SS          +216.7 ps       +148.2 ps       +163.4 ps
   Hold slack, FF           +2.9 ps         +7.0 ps         +9.9 ps
   Clock skew               23.5 ps         19.9 ps         32.8 ps
   Clock latency            164 ps          149 ps          363 ps
   Wire length (um)         107,209         96,617          167,948
   Power                    22.19 mW        36.69 mW        126.69 mW
   IR drop                  0.12%           0.31%           1.86%
   DRC                      pass            pass            pass
   Mutants caught           30/30, 20/20    29/30, 19/20    30/30, 20/20
   Lines, branches          100%, 100%      100%, 97.9%     98.9%, 97.2%
   Verdict                  SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
   ======================== =============== =============== ===============

Power and drop are estimates, since the SRAM views are typical only and
their power is what their Liberty states. The top counts each partition
with the power of its own run. The DRC deck ran on sampled windows: 36 of
144 (slice), 36 of 126 (walker) and 168 of 837 (top). The walker's mutant
survivors are the two listed in ``tb/README.rst`` (``walker_cfg.sv:195``
and ``walk_loop.sv:105``).

2 Runs and decisions
====================

Run 10 (``lsp_slice``, commit d86ca44, first outline 68.742 x 179.28 um)
renewed the slice's figures in ``signoff.csv`` with ``--record``. It passed
every check, and the verdict failed only because the pending row
``lsp_slice:record`` was still listed; the row was removed. Setup +213.4
ps, hold +6.5 ps, 57.5% utilization over cells, taps and macros.

The outlines were then frozen (``doc/plan.rst``, section 10.1.1): the
routed cell and tap areas of commit d86ca44 (slice 1,462.4 um2, walker
991.6 um2) with the macros over 0.56 give 70.524 x 179.28 um and 202.392 x
58.32 um, and the top grows to 308.88 x 261.36 um. The partitions routed
with no marker at 55.7% and 55.9%.

Run 11 (``p2mp_top`` on the frozen partitions, abstracts as in 50f6b2b)
routed with four M3 spacing markers, one at each slice, all between the
top's wire onto the slice pin ``scan_in[0]`` and the slice's obstruction
beside the pin (at 18.306 um from the slice's west edge, on its north
edge). Setup +130.0 ps and hold +9.8 ps by the router's own timing.

Run 12 cut the obstruction back by the layer's minimum spacing beside every
edge pin. The slice markers went, but 314 M4 spacing markers came at the
walker's east and west pins, where the wires run along the notch walls.

Run 15's layout (commit ea1ca8d) keeps the notches on the north and south
edges only (M3 pins), so the east and west pins keep the full cover. The
top then routed with no marker, setup +165.0 ps and hold +10.4 ps by the
router's timing, and the whole sign-off measured the figures above.

The global route of the top has no edge without free tracks, but 13,809
gcell edges exceed the adjusted capacity by 20,344 tracks (M2, M4 and M6,
whose capacity the top reduces on purpose); detailed routing closed with no
marker. The walker's global route has 12 such tracks and the slice none.

3 Own checks on the final layouts
=================================

All at commit ea1ca8d, on the databases that the sign-off runs read.

- Scan shift simulation (``make SCAN_STAGE=6_final scan-shift
  scan-shift-bad``): every chain of every level shifts with its expected
  length and contents (24 chains at the top, 4 in each partition); the
  broken walker chain fails as it must.
- Four-state reset check (``make reset-check reset-check-bad``, on the RTL):
  every control output is known after each reset; the unreset
  ``egr_valid`` fails as it must.
- Layout targets (``make check-layout check-layout-bad``, on the placed
  DEF): every target passes at every level; placed utilization 54.0% (slice)
  and 55.0% (walker), widest channel at the top 9.84 um; the bad input
  fails. The same script on the final DEFs (``flow/check_layout_targets.py
  LEVEL --def build/LEVEL/6_final.def``) passes every target: utilization
  55.7% (slice) and 55.9% (walker), SLVT share 1.5%, 2.8% and 2.8% (slice,
  walker, top cells), widest channel 9.84 um.
- Flat timing across the hierarchy (``make flat-timing clock-skew``, on the
  final netlists and the sign-off parasitics of runs 13 to 15): see
  ``flat-timing.rst``.

4 Repeat of the top and report excerpts
=======================================

With the pending list empty, the whole top run was repeated on the same
layout (``make signoff-p2mp_top``, ``build/signoff/p2mp_top-full``), and
its ``record`` check compared the figures with those that the first run
wrote. Excerpts of the three whole runs at commit ea1ca8d (the partitions
with ``--record``, so their ``record`` check wrote and did not compare):

::

   lsp_slice (run 13)
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lsp_slice: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

   repl_walker (run 14)
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS repl_walker: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

   p2mp_top (run 15, repeat)
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS p2mp_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults

The LVS of this kit traces metal and vias to the cells' pins and extracts
no device; the top's LVS traces the partitions to their pins only.

5 Rebuild from a clean checkout
===============================

``make signoff`` was run on a fresh clone of commit b96b15b with an empty
``build/`` and an empty home folder. It rebuilt every level to GDS in 81
minutes at 8 threads, with final DEFs identical byte for byte to those of
runs 13 to 15, and ended with SIGNOFF PASS at every level (lsp_slice and
repl_walker 28 checks passed, their ``record`` check now comparing with
``signoff.csv``; p2mp_top 30), the scan shift simulation of all 32 chains,
the four-state reset check, flat timing and clock arrival with the figures
of ``flat-timing.rst``, the layout-target check, and every bad-input run
failing as it must.

6 Thinnest hold
===============

The thinnest hold of every level is +2.9 ps at FF in ``lsp_slice`` (run 13),
and flat timing finds the same path inside each slice. It is a scan shift
path between two functional registers of one chain: the ``QN`` output of
``stage2_desc[52]`` in the result stage drives the ``SI`` pin of
``u_queue.g_entry[3].word[51]`` in the ingress queue. Launch and capture are
flip-flops (``SDFHx1``), no macro pin is on it, and its data is scan data.
Sign-off times it in both modes, since ``scan_en`` held at 0 selects the
``D`` input but leaves the ``SI`` hold arc in place. The line below is from
``timing/func/FF/hold.rpt`` of run 13.

.. code-block:: text

   Startpoint: stage2_desc[52]$_DFF_P_
   Endpoint: u_queue.g_entry[3].word[51]$_DFF_P_
     0.0911 ^ stage2_desc[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1252 v u_queue.g_entry[3].word[51]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.1098 ^ u_queue.g_entry[3].word[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0029   slack (MET)

Launch and capture sit behind two different clock gates (``u_stage2_gate``
and the entry's own gate), so the capture clock arrives 18.7 ps after the
launch clock, and the path has one flip-flop delay and a short wire. The
next two paths (+3.8 and +4.1 ps) run from the ``in_desc`` port into the
ingress queue, whose port budget gives them no hold margin of their own.

The repair margin that holds these paths is the 10 ps hold margin of
``repair_timing -hold`` after the clock tree (``hold_margin`` in
``flow/settings.tcl``). The routed and extracted slack came out 7.1 ps
below that margin. The ECO rounds on the walker repair hold with the same 10 ps margin,
and the slice, whose layout the ECO does not touch, keeps its database.
