.. ==========================================================================
.. release-1.0.rst
.. Release 1.0 of both revisions
.. ==========================================================================

=====================
Release 1.0 record
=====================

1 Result
========

Release 1.0 is commit 45044f1. Both revisions were built by ``make`` from a
fresh clone of that commit with an empty ``build/``, and ``make signoff
RELEASE=--release`` ran the whole sign-off of every level with the release
bars, then every own check and its bad input. Before it, the two ECO levels
were run once with ``--record`` on the same build (runs 16 and 17), since a
release run compares its figures with ``runs/signoff.csv`` and the ECO
levels had no rows there. Run 16 passed, and run 17 ended in SIGNOFF OPEN
on its pending frozen item alone. The base levels were compared with their
rows of runs 13 to 15, and every figure lay within 2% of them, so those
rows were kept. The verdicts of the release runs are listed below.

.. table:: Release runs at commit 45044f1 (build/signoff/LEVEL-full)

   ==== ==================== ========== ================================
   Run  Level                Revision   Verdict
   ==== ==================== ========== ================================
   18   ``lsp_slice``        both       SIGNOFF PASS
   19   ``repl_walker``      base       SIGNOFF PASS
   20   ``p2mp_top``         base       SIGNOFF PASS
   21   ``repl_walker_eco``  ECO        SIGNOFF PASS
   22   ``p2mp_top_eco``     ECO        SIGNOFF FAIL (frozen)
   ==== ==================== ========== ================================

Every check of every level passed but one. The frozen check of
``p2mp_top_eco`` stops with "frozen.start is the final layout itself",
because the ECO leaves the top's DEF equal to the base top's. The item is
listed in ``signoff/pending`` with a reason that starts with 'tool:', which
made run 17 SIGNOFF OPEN, and a release run admits no open item, which made
run 22 SIGNOFF FAIL. The byte comparison of ``make eco-top-unchanged``
stands in for it.

2 Figures
=========

The main figures of the release runs are listed below.

.. table:: Figures of the release runs

   ======================== ============ ============ ============ ============ ============
   Figure                   slice        walker       top          walker ECO   top ECO
                            (run 18)     (run 19)     (run 20)     (run 21)     (run 22)
   ======================== ============ ============ ============ ============ ============
   Setup slack, SS          +216.7 ps    +148.2 ps    +163.4 ps    +56.4 ps     +163.4 ps
   Hold slack, FF           +2.9 ps      +7.0 ps      +9.9 ps      +7.6 ps      +9.9 ps
   Cell area (um2)          1,380.9      917.8        2,053.6      921.2        2,053.6
   Clock skew               23.5 ps      19.9 ps      32.8 ps      19.7 ps      32.8 ps
   Clock latency            164 ps       149 ps       363 ps       149 ps       363 ps
   Wire length (um)         107,209      96,617       167,948      99,058       167,948
   Power                    22.19 mW     36.69 mW     126.69 mW    36.72 mW     126.71 mW
   IR drop                  0.12%        0.31%        1.86%        0.31%        1.86%
   Lines covered            100%         100%         100%         100%         98.9%
   Branches covered         100%         100%         100%         99.0%        97.3%
   Mutants caught (1)       100%, 100%   96.7%, 95.0% 100%, 100%   96.7%, 90.0% 100%, 100%
   Planted faults caught    none listed  3 of 3       7 of 7       1 of 1       none listed
   Bench cycles             24,866       24,866       24,866       24,865       24,865
   ======================== ============ ============ ============ ============ ============

(1) Over all modules, then in control logic, by the top-level bench alone,
which is what binds at a release. The walker's own bench also catches the
two walker mutants that the top's ports cannot show: with it counted, the
ECO walker's run 16 caught 100% and 95.0%.

Power and drop are estimates, since the SRAM views are typical only. The
ECO costs the walker 91.8 ps of setup margin at SS, on the credit count and
the copy build, and no hold margin. The ECO top keeps the base top's
layout, so its own setup and hold paths are the base's, timed against the
ECO walker's views.

3 ECO figures
=============

The ECO stage on the base walker's routed database
(``runs/eco-plan.rst``) gave the figures below, as the frozen check of run
21 measured them.

.. table:: Frozen check of the ECO walker (run 21)

   ======================= ==========
   Figure                  Value
   ======================= ==========
   Cells added             107
   Cells moved             0
   Cells removed           79
   Cells resized           0
   Nets rerouted           407
   Added plus moved        107 of 200
   ======================= ==========

The new flip-flop ``u_error_log.unprotected_drop`` is on the ungated leaf
``clknet_leaf_8_clk`` and in walker chain 0, which grows from 278 to 279
flops, so top chain 16 grows from 278 to 279 stages of its partition part
and every walker chain holds 279. The ECO top's DEF is the base top's,
written again on the ECO walker's abstract, and equal to it byte for byte
(``make eco-top-unchanged``). Its frozen check therefore stops with
"frozen.start is the final layout itself", and that item stands in
``signoff/pending`` with a reason that starts with 'tool:'.

4 Own checks
============

The own checks ran after the sign-off runs of each revision, in the same
``make signoff`` call, which ended with exit status 2 because run 22 failed
on its frozen item. Their results are listed below.

.. table:: Own checks at commit 45044f1

   ============================== ======================================== ========================================
   Check                          Base revision                            ECO revision
   ============================== ======================================== ========================================
   Scan shift, final netlists     slice 4, walker 4, top 24 chains pass    walker 4, top 24 chains pass, walker
                                                                           chains 279 each, top chain 16 279
   Scan shift, broken chain       fails as expected                        (same checker)
   Four-state reset check         7 runs pass                              7 runs pass on the patched RTL
   Reset check, unreset egr_valid fails as expected                        (same checker)
   Flat timing, func SS           setup +148.2 ps                          setup +56.4 ps
   Flat timing, func FF           hold +2.9 ps                             hold +2.9 ps
   Flat timing, shift             setup +6,385.3 ps, hold +2.9 ps          setup +6,385.3 ps, hold +2.9 ps
   Flat timing, missing SPEF      fails as expected                        (same checker)
   Clock arrival, SS              clk 323.6 to 383.4 ps, ``ring_clk``      clk 323.6 to 383.4 ps (walker 328.3 to
                                                                           348.1 ps), ``ring_clk`` 113.9 to 118.1 ps
                                  113.9 to 118.1 ps
   Clock arrival, stopped clock   fails as expected                        (same checker)
   Layout targets                 slice 20, walker 19, top 18 pass         walker 19 pass (chain balance included)
   Layout targets, bad settings   fails as expected                        (same checker)
   ECO top DEF against the base   n/a                                      equal byte for byte, a moved walker fails
   ============================== ======================================== ========================================

5 Report excerpts
=================

The lines below are taken from the console output of each release run (a
selection of its check lines and its verdict).

::

    signoff 1.6d: lsp_slice (block, asap7); logs in build/signoff/lsp_slice-full
    PASS  slack        36 of 36 items passed, 40 s
    PASS  ir           2 of 2 items passed, 592 s
    PASS  drc          3 of 3 items passed, 598 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    signoff 1.6d: repl_walker (block, asap7); logs in build/signoff/repl_walker-full
    PASS  slack        36 of 36 items passed, 30 s
    PASS  drc          3 of 3 items passed, 539 s
    PASS  ir           2 of 2 items passed, 646 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 335 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

::

    signoff 1.6d: p2mp_top (block, asap7); logs in build/signoff/p2mp_top-full
    PASS  slack        42 of 42 items passed, 67 s
    PASS  ir           2 of 2 items passed, 755 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 391 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS p2mp_top: 31 passed; not applicable: frozen, antenna, rebuilt

::

    signoff 1.6d: repl_walker_eco (block, asap7); logs in build/signoff/repl_walker_eco-full
    PASS  slack        36 of 36 items passed, 44 s
    PASS  frozen       6 of 6 items passed, 48 s
    PASS  drc          3 of 3 items passed, 693 s
    PASS  ir           2 of 2 items passed, 716 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 339 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels

::

    signoff 1.6d: p2mp_top_eco (block, asap7); logs in build/signoff/p2mp_top_eco-full
    ERROR frozen       0 of 1 items passed, 9 s
    PASS  slack        42 of 42 items passed, 71 s
    PASS  ir           2 of 2 items passed, 820 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL p2mp_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

6 Views
=======

``make views REVISION=base`` and ``make views REVISION=eco`` were run on the
release build, and ``make views-manifest`` wrote the size and SHA-256 digest
of every file into ``runs/views-base.rst`` and ``runs/views-eco.rst`` (32
files each). The views target of commit 45044f1 looked for the ECO walker's
abstract under the name ``repl_walker_eco``, which the abstract does not
keep, and stopped on the missing file. The ECO views were made with the
corrected target of commit 69ef215, which takes the views by their design
names. A rebuild can be compared with those lists, as committed in
0224941, but for the GDS and SPEF files, which hold their write dates.
Since 6a5d250 the two files hold the lists of a rebuild, with a digest
without dates added (``post-release.rst``, section 10). The SPEF files of each
level are equal at SS, TT and FF, since one set of extraction rules serves
every corner.

7 Not covered
=============

DRC ran on sampled windows of each die, LVS traced metal and vias to the
cells' pins without extracting devices, the SRAMs have typical views only,
and the kit has no antenna rules (``doc/integration.rst``, section 8).
