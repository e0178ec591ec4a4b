.. ==========================================================================
.. eco-plan.rst
.. Failure-bit taps and cost of the walker ECO
.. ==========================================================================

==========================
Walker ECO: plan and build
==========================

1 Failure bits in the frozen netlist
====================================

The ECO drops a copy on ``node_failed & !node_take_bypass``. In the base
revision ``node_failed`` has no load, so the frozen netlist keeps only the
per-bank ``take_bypass = failed & has_bypass`` and the central select of
it. The base routed netlist (``build/repl_walker/6_final.v`` at commit
686a24c) was searched by ``eco/find_taps.py``, which simulates it on 16,384
random patterns and compares every net with the reference functions. The
nets found are listed below.

.. table:: Failure nets of the base routed netlist

   ======================== ============================== =====================
   Function                 Net (driver)                   Use in the ECO
   ======================== ============================== =====================
   ``failed`` of bank 0     ``_01887_`` (AO32x1)           tapped
   ``failed`` of bank 2     ``_01943_`` (AO32x1)           tapped
   ``failed`` of bank 4     ``_02109_`` (AO32x1)           tapped
   ``failed`` of bank 6     ``_01831_`` (AO32x1)           tapped
   ``failed`` of banks 1,   none: the last stage of the    last stage copied
   3, 5 and 7               lookup (AO33x2) takes
                            ``has_bypass`` in both terms
   ``node_take_bypass``     ``_04274_`` (OR3x2)            tapped
   node link, bits 0 to 5   ``_03908_`` and five more      tapped
   ``node_failed``          none                           select built
   ======================== ============================== =====================

The per-bank failure therefore exists in the even banks and is one gate
away in the odd banks, whose lookup terms before the last stage are tapped.
The ECO builds the eight-way select of these bits on the registered bank
number beside the copy build, instead of a new 64-to-1 lookup of the node's
link in the snapshot, which would take 40 to 60 cells and the 64 snapshot
nets to the middle of the band.

2 Path from the SRAM to the copy build
======================================

The timing below was read by ``eco/timing.tcl`` at SS with the sign-off
parasitics of the base (``parasitics/SS.spef`` of the whole run at 686a24c)
and, for the ECO, with the router's own extraction of the ECO layout. The
worst setup slack of the base read this way is +141.1 ps, against +148.2 ps
in the sign-off run itself.

.. table:: Setup at SS on the copy-build endpoints

   ==================================== =========== =========== ==========
   Endpoint                             Base        ECO         Change
   ==================================== =========== =========== ==========
   ``copy_valid``                       +300.8 ps   +184.2 ps   -116.6 ps
   ``copy_desc[78]``                    +503.2 ps   +191.7 ps   -311.5 ps
   ``credit_count[1]``                  +182.8 ps   +41.0 ps    -141.8 ps
   ``credit_count[2]``                  +154.0 ps   +76.2 ps    -77.8 ps
   Whole block                          +141.1 ps   +41.0 ps    -100.1 ps
   ==================================== =========== =========== ==========

In the base the per-bank failure arrives 708 to 731 ps after the clock edge
(SRAM read 240 ps, lookup about 470 ps) and the central ``take_bypass``
select at 869 ps. The ECO's worst path runs from bank 4's read data through
the tapped failure net and the existing select to the drop term, then
through the credit count's adder to ``credit_count[1]`` (1,216 ps arrival,
+41.0 ps slack). The walk loop is not on it, because the next address is the
same in both revisions. Its worst path read +154.9 ps in the base and was
not read separately on the ECO layout.

3 The layout stage
==================

``make repl_walker_eco`` runs the stages below, each with a content stamp.
The base stages are only read.

.. table:: Make targets of the ECO

   ============================= ===============================================
   Target                        Result in ``build/repl_walker_eco``
   ============================= ===============================================
   ``repl_walker_eco-synth``     ``synth.v`` of the patched RTL, base script
   ``repl_walker_eco-patch``     ``eco_patch.tcl`` and ``eco_patch.rpt``
   ``repl_walker_eco-route``     ``6_final.odb``, ``.def``, ``.v``, ``.spef``
   ``repl_walker_eco-abstract``  ``repl_walker.lef`` and the SS, TT, FF views
   ``repl_walker_eco-gds``       ``6_final.gds``
   ============================= ===============================================

The patch takes every register, clock-gate and macro input whose cone
differs from the base synthesis, in structure and then in simulation or in
the registers that it reads. Each such cone is copied from the ECO
synthesis down to nets that the base layout already has under the same
driver, or that equal a base net in simulation. The layout session places
the new cells at the centre of their nets, sizes and buffers them with
every base cell held, and legalizes them with every base cell locked.
Dead gates are swept, and only the nets whose pins changed are rerouted.

The new flip-flop ``u_error_log.unprotected_drop`` takes the ungated leaf
``clknet_leaf_8_clk`` of its nearest neighbour on ungated ``clk``. It goes
into the nearest link of a shortest chain, so that the walker's chains stay
within one flop of each other and the longest keeps the shift time. The
base chains hold 278, 279, 279 and 279 flops, and the flop goes into chain
0 between ``u_walk_loop.walk_sublsp[0]`` and ``walk_sublsp[3]``, which
gives four chains of 279. The first build put it into chain 2 beside
``u_walker_cfg.staging_low[2]``, which gave 280 against 278 and failed the
balance target of the layout-target check. The stage writes the ECO's chain
table (``scan_chains.rpt``) for the scan shift simulation.

.. table:: ECO figures of the layout stage

   =================== =======
   Figure              Value
   =================== =======
   Points that differ  54
   Gates copied        101
   Nets tapped         112
   Cells added         107
   Cells removed       79
   Cells moved         0
   Nets rerouted       234
   Router markers      0
   =================== =======

The 54 points are the 48 descriptor bits that the release notice clears,
``copy_valid``, the three credit-count bits, ``cfg_rsp_data[0]`` and
``slot_bypass``. The last reads ``kept_last`` in the ECO synthesis without
changing its function, and is rebuilt all the same. The descriptor bits
take about half of the gates.

4 Sign-off of the walker layout
===============================

``signoff run signoff/repl_walker_eco.toml -j 4 --only
lock,frozen,equiv,rtl,timing,placement,routing,antenna,grid,macros,goals``
on the layout of section 3 ended in SIGNOFF PARTIAL with all 17 checks run
passing (antenna not applicable). Its figures against the base's whole run
are listed below.

.. table:: Sign-off figures of the walker, base and ECO

   =================================== ============ ============
   Figure                              Base         ECO
   =================================== ============ ============
   Setup slack, SS                     +148.2 ps    +56.2 ps
   Hold slack, FF                      +7.0 ps      +7.6 ps
   Cells added                         none         107
   Cells moved                         none         0
   Cells removed                       none         79
   Nets rerouted                       none         390
   ``cells_added + cells_moved`` goal               107 of 200
   =================================== ============ ============

The ECO costs 92.0 ps of setup margin, all of it on the credit count and
copy build, and no hold margin. The rtl check proved 4,064 of 4,065 points
and left ``u_copy_build.parity_error`` to 20,000 random cycles, as in the
base.

5 Whole sign-off of the ECO revision
====================================

The function checks, power, static drop, DRC, LVS, the scan shift
simulation with the longer chain, the four-state reset check on the ECO
RTL, the layout-target check and flat timing across the top were run on
the ECO revision at commit 45044f1 (runs 16 and 21 of the walker, 17 and
22 of the top, ``runs/release-1.0.rst``). The walker's whole run passed
with setup +56.4 ps at SS, hold +7.6 ps at FF, 36.72 mW and a drop of
0.31%, against +148.2 ps, +7.0 ps, 36.69 mW and 0.31% in the base. The
frozen check of that run counted 107 cells added, none moved, 79 removed
and 407 nets rerouted.
