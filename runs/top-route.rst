.. ==========================================================================
.. top-route.rst
.. Routing the top level onto the partition abstracts
.. ==========================================================================

==================
Top-level routing
==================

1 Result
========

The top level routes with one router marker left, and its layout passes
every sign-off check that was run on it except workload power and static
drop. The figures below are from ``signoff run --only`` on the routed top
of commit 835affc (``build/signoff-top/layout2``), with DRC from the same
layout before the ECO (``build/signoff-top/drc1``, commit 50f6b2b).

.. table:: Top level after routing

   ====================== ================= =================
   Figure                 Run 8 (50f6b2b)   Run 9 (835affc)
   ====================== ================= =================
   Setup slack, SS        +81.3 ps          +80.1 ps
   Hold slack, FF         -2.5 ps           +11.5 ps
   Router markers         1                 1
   Top cell area          1,971 um2         2,035 um2
   Wire length            172,160 um        172,990 um
   DRC (sign-off deck)    pass              not rerun
   LVS (traced)           pass              pass
   ====================== ================= =================

2 Causes and fixes
==================

The first detailed routes stopped with 6,061 violations (run 7 and its
successors), nearly all in the 10 um channel between the slices and the
walker. The clock nets were routed with the non-default rule and the global
router kept a flat 0.25 adjustment, so M2 was crowded at the pins while M6
stayed empty. The top got its own clock tree and global route scripts,
with the rule removed and adjustments of 0.50 on M2 and 0.15 on M6. The
violations fell to 1,052, every one an M3 short at a partition pin.

Those shorts came from the partition abstracts. Each occupied layer was
covered by one obstruction that reached 23 nm past the outline, where the
row rails end, so every M3 pin on a north or south edge lay under it and
any wire arriving from outside shorted. The abstract stage now clips the
covers to the outline and adds back only the shapes that really cross it
(75 in the slice, 220 in the walker, taken from a shape-level abstract).
The route then closed to one marker (run 8).

Run 8 missed hold at FF by 2.5 ps on one scan hop between merge buffers,
where the router's extraction read +2.6 ps. A hold margin of 25 ps at
global route inserted 2,362 buffers and still left -4.5 ps after routing,
so it was dropped. The route stage of the top now ends with an ECO on the
extracted route: hold repair with an 8 ps margin, placement of the new
cells, and an incremental route of the nets on new or moved cells and of
any net with a marker (1,637 nets). Hold rose to +11.5 ps (run 9).

3 Open points
=============

At run 9 one M3 spacing marker stayed between the walker pin
``copy_desc[75]`` and the walker's obstruction, DRC was not rerun after the
ECO, the workload loaded its tables with ``ring_clk`` at 2.9 ns, faster than
the signed-off 10 ns, so power and drop stood open, and flat timing was not
rerun. All four were taken up on the frozen outlines: the abstract's cover
is notched beside the north and south edge pins, the top routes with no
marker, the power workload loads at 10 ns (``+ring_period_ns=10``), and the
whole top run and flat timing were made at commit ea1ca8d
(``outline-freeze.rst``, ``flat-timing.rst``).
