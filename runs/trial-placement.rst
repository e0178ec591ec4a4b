.. ==========================================================================
.. trial-placement.rst
.. Designed floorplans and placed timing of the trial netlists
.. ==========================================================================

=================
Trial placement
=================

The three levels were placed on their designed floorplans at commit
98fd20c, from the trial netlists at ``INGRESS_DEPTH`` 16. Timing is at the
slow corner with ideal clocks, scan flip-flops, clock gates, 5% derates (10%
on the SRAMs) and 35 ps of setup uncertainty, from
``build/LEVEL/3_place.log``.

Each partition's core is its cell area plus 20% for scan, tree and repair,
plus taps and macros, over 0.56. The walker's outline is set by its row of
eight macros in four facing pairs with 12 um pin channels, and the slice's
by its two columns of two macros.

.. table:: Outlines

   ============ ========================= ================= ============
   Level        Core at 56% (um2)         Outline (um)      Utilization
   ============ ========================= ================= ============
   repl_walker  791.5 + 66.9 + 5,617.9    205.956 x 56.16   56.1%
   lsp_slice    931.0 + 135.5 + 5,617.9   66.582 x 179.28   55.3%
   p2mp_top     from the partition views  291.6 x 259.2     --
   ============ ========================= ================= ============

The plan's outlines (71.28 x 209.52 and 230 x 67.5 um) assumed four times the
cells, and would have left both partitions near 40% full.

.. table:: Placed timing

   ============ ========== ========= ===========
   Level        WNS (ps)   TNS (ps)  SLVT share
   ============ ========== ========= ===========
   repl_walker  +124.1     0         1.8%
   lsp_slice    +218.6     0         3.3%
   p2mp_top     +121.7     0         0.2%
   ============ ========== ========= ===========

The worst walk-loop path ran from bank 0's read data to bank 7's chip
enable, at +141.0 ps, and the next ones to banks 3, 7 and 5 at +141.3 to
+143.2 ps. The loop therefore met its budget on the row floorplan, and the
two-row alternative of the plan was not needed. The worst walker path
overall was the table-read parity flag (+124.1 ps).

The layout-target check passed at every level (19, 20 and 18 items), and
its bad-settings case failed on macro orientation and on the ``fail_map``
pin side, as intended. These figures predate the depth of 24, which the
later runs use.
