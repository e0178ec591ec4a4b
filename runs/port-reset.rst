.. ==========================================================================
.. port-reset.rst
.. Port flags at the start of a core reset
.. ==========================================================================

==========================================
Port flags at the start of a core reset
==========================================

1 Cause
=======

Eukelade-P2MP replication engine ports, section 7.3, holds every
``ingN_ready`` and ``egr_valid`` at 0 from the start of a core reset to the
end of the table clear, and the requirements let no port take a transfer
while the logic behind it is in reset. The reset starts at the first
``clk`` edge after ``rst_n`` falls (edge 1), at which the top's reset
register ``core_rst_n`` falls. The flags behind the ports took that
register one or two edges later:

- the egress stage resets ``egr_valid`` synchronously from ``core_rst_n``,
  so the flag fell after edge 2;
- each slice registers its ``rst_n`` once more (``rst_q``) before its
  ingress queue clears ``in_ready``, so every ``ingN_ready`` fell after
  edge 3.

A source that held a descriptor through the reset therefore had it taken at
edges 2 and 3 and lost, and with ``egr_ready`` at 1 a copy was taken at edge
2 from an egress stage already in reset. The slice's own port showed the
same fault: ``in_ready`` was still 1 after the edge that first samples its
``rst_n`` low. The comment of ``core_reset.sv`` said that the reset starts
at the first edge for the top and every partition together, which the
partitions' extra register does not give.

2 Fix
=====

Commit f357e58 changes the RTL of the slice and the top:

- the top ANDs ``core_rst_n`` into every ``ingN_ready`` and into
  ``egr_valid``, so the five flags are 0 after edge 1;
- the slice's ingress queue clears ``in_ready`` from ``~rst_n`` as well as
  from its registered reset, so the slice's port closes at the first edge
  that samples ``rst_n`` low.

The release is unchanged: ``in_ready`` still rises with the end of the
clear, at edge 275 after ``rst_n`` rises. The walker's RTL is not touched,
and the ECO patch ``eco/rtl.patch`` applies as before. The two S5 fault
patches take the new comment of ``core_reset.sv`` as their context.

Commit 3d0772e adds the tests (``tb/README.rst``, sections 2 and 3). The
``core_reset`` run of the top-level bench ends with the 48 resets of
``reset_ports``: ``rst_n`` falls at 24 phases across the cycle before edge
1, with every port busy and ``egr_ready`` held at 0 or at 1, and after
edges 1 to 5 and every later edge up to the end of the clear each
``ingN_ready`` and ``egr_valid`` must be 0. The slice bench ``slice_tb``
resets the slice alone for 1 to 40 cycles and checks ``in_ready`` from the
edge that first samples ``rst_n`` low, and its rise 257 edges after the
edge that first samples it high. ``make reset-ports`` runs both, and ``make
reset-ports-bad`` runs them on a copy of the RTL without the fix
(``tests/cases/reset/late_port_flags.patch``).

The tests before and after the fix are compared below, from the runs of
``make reset-ports`` and ``make reset-ports-bad`` at fc9fc04.

.. table:: Port tests before and after the fix

   ========================== ============================================ =================
   Test                       Without the fix                              With the fix
   ========================== ============================================ =================
   ``reset_ports`` (top)      48 of 48 resets fail, first: ``ing0_ready``  48 resets pass
                              1 after edge 1 of a core reset
   ``reset`` (slice bench)    5 of 5 resets fail, first: ``in_ready`` 1    5 resets pass
                              after edge 1 of a 1-cycle reset
   ========================== ============================================ =================

Without the fix, every ``ingN_ready`` is 1 after edges 1 and 2 and
``egr_valid`` after edge 1, and descriptors are taken at edges 2 and 3 on
all four ports.

3 Layout
========

The slice and the top were laid out again by the flow from the changed RTL
at 8 threads, with the frozen outlines, macro placement and scripts. The walker
and its ECO are unchanged, and the ECO top is made from the new base top as
before (``make eco-top-unchanged`` finds its DEF equal to the base top's).
No layout ECO was written for this change, so no ECO script or patch of it
stays in the tree. The pin placer placed the pins of the slice and the top
anew from the changed netlists: 218 of the slice's 223 signal pins and 490
of the top's 530 moved, each group on its own edge and in bit order as
before, and the new positions are in ``doc/integration.rst``, section 4.
The walker's pins are those of release 1.0. The figures of the slice and
the top before and after are listed below, from the release runs 43 and 45
at b476dfd and 48 and 50 at e69ffb4.

.. table:: Slice and top before and after the fix

   ======================== ============ ============ ============ ============
   Figure                   slice before slice after  top before   top after
   ======================== ============ ============ ============ ============
   Synthesized cells        4,861        4,895        6,057        5,867
   Cell area (um2)          1,380.9      1,404.4      2,053.6      2,021.6
   Setup slack, SS          +216.7 ps    +226.2 ps    +163.4 ps    +157.2 ps
   Hold slack, FF           +2.9 ps      +4.2 ps      +9.9 ps      +8.3 ps
   Wire length (um)         107,209      106,702      167,948      161,608
   Placed cells             7,806        8,011        13,631       13,449
   Static drop, worst rail  0.12%        0.18%        1.86%        1.86%
   Power                    22.19 mW     22.21 mW     126.69 mW    126.62 mW
   ======================== ============ ============ ============ ============

4 Sign-off
==========

A release run compares its figures with ``runs/signoff.csv``, and the
top's synthesized cells and wire length had moved by more than 2%. The
figures of ``lsp_slice``, ``p2mp_top`` and ``p2mp_top_eco`` were therefore
written with ``signoff run --record --only
bench,size,placement,routing,slack,power,constrained,exceptions`` before the
release run (commit e69ffb4). The power item of the two top levels
failed in those runs, because the release call, already running, had
emptied the partition reports that it reads, so their ``power_mw`` rows
are still those of release 1.0 (126.69 and 126.71 mW), and runs 50 and 52
compared the new power with them (126.62 and 126.64 mW, within 2%).

A fresh clone of a44476e, whose build began empty, built both revisions
from committed files (``make -j 2 THREADS=8 gds lsp_slice-abstract
repl_walker-abstract``, then ``make THREADS=8 repl_walker_eco
p2mp_top_eco-gds``). Its first ``make signoff``, with ``RECORD=--record``
and ``RELEASE=--release``, was refused at every level ("CI and releases
compare figures with the record; write it in a run of your own"), so the
record runs above followed on the same build. The release call then ran
in that clone on fc9fc04 with the record written beside it, which is the
tree of e69ffb4; the commits after a44476e change only the Makefile's
list of own checks and the record. The verdicts are listed below.

.. table:: Release runs at e69ffb4 (build/signoff/LEVEL-full)

   ==== ==================== ========== =================================
   Run  Level                Revision   Verdict
   ==== ==================== ========== =================================
   48   ``lsp_slice``        both       SIGNOFF PASS
   49   ``repl_walker``      base       SIGNOFF PASS
   50   ``p2mp_top``         base       SIGNOFF PASS
   51   ``repl_walker_eco``  ECO        SIGNOFF PASS
   52   ``p2mp_top_eco``     ECO        SIGNOFF FAIL (frozen)
   ==== ==================== ========== =================================

The slice, the base walker and the base top cover every line and branch.
The slice catches 30 of 30 mutants and 20 of 20 in control logic, and so
does the top. The base walker catches 29 of 30 and 19 of 20 with the
top-level bench alone, as a release counts: the ``request_write`` and
``idle_issue`` clearing mutants survive, and the lost reset of
``list_count`` (``walk_loop.sv:248``) was set aside this time. The top's
seven faults and the walker's three are caught. The ECO walker's figures
equal those of run 46: setup at SS +56.4 ps, hold at FF +7.6 ps, 107
instances added and none moved, 244 of 244 lines and 97 of 98 branches, 29
of 30 mutants and 18 of 20 in control logic, with the lost reset of
``list_count`` (``walk_loop.sv:255``) among the survivors.

Run 52 failed on its frozen item alone, the 'tool:' row of
``signoff/pending``, which a release run does not admit: the frozen check
stops with "frozen.start is the final layout itself", because the ECO top's
DEF is the base top's. Its other 30 checks passed, with the base top's
timing, 748 of 752 lines and 321 of 325 branches (the uncovered points of
``post-release.rst``, section 3), and 30 of 30 and 20 of 20 mutants.

In the same call the own checks gave: flat timing of the base revision
(setup at SS +148.2 ps, hold at FF +5.6 ps, hold at SS +10.8 ps), clock
arrival across the hierarchy between 324.5 and 379.8 ps at SS, the scan
shift simulation of every level with unchanged chain lengths, the
four-state reset check, ``reset-ports`` (48 resets and five slice resets),
``walker-clear-hit`` (2,011 rounds) and the layout-target check pass, and
each bad input fails as expected. On the ECO revision the scan shift
simulation of the ECO walker and top, the four-state reset check on the ECO
RTL, ``eco-drop-clear``, the ECO walker's layout-target check (19 of 19)
and ``eco-top-unchanged`` pass, with their bad inputs failing, and flat
timing gives setup at SS +56.4 ps and hold at FF +5.6 ps. The call ended
with make's exit status 2, from ``signoff-p2mp_top_eco`` alone, after
8,127 s.

In the same clone, ``make views`` and ``make views-manifest`` of both
revisions wrote ``runs/views-base.rst`` and ``runs/views-eco.rst`` again.
The files of the slice and the top are new. Those of the walker and the
ECO walker have the digests without dates of the earlier lists, and differ
in their GDS and SPEF write dates alone.

Excerpts of the console output:

::

    SIGNOFF PASS lsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS p2mp_top: 31 passed; not applicable: frozen, antenna, rebuilt
    reset ports: 24 phases, 48 resets, 0 failed
    slice resets: 5 lengths, 0 failed, 190 descriptors taken, 175 results checked
    reset-ports: every port closes after the first edge of a core reset and opens at its edge
    reset ports: 24 phases, 48 resets, 48 failed
    slice resets: 5 lengths, 5 failed, 195 descriptors taken, 175 results checked
    reset-ports-bad: a late ready flag at the top fails as expected
    reset-ports-bad: a late in_ready at the slice fails as expected
    flat func  SS  setup WNS    148.2 TNS       0.0  hold WNS    10.8 TNS      0.0 ps
    flat func  FF  setup WNS    348.9 TNS       0.0  hold WNS     5.6 TNS      0.0 ps
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels
    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL p2mp_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    eco-top-unchanged: the ECO top's DEF equals the base top's, 86d32bc3755451ae
    flat func  SS  setup WNS     56.4 TNS       0.0  hold WNS    11.4 TNS      0.0 ps
    flat func  FF  setup WNS    348.9 TNS       0.0  hold WNS     5.6 TNS      0.0 ps

The flat timing lines are cut after the hold figures. The second group of
reset-ports lines is that of the bad input.

5 Not run
=========

The fix was checked in RTL simulation, in the netlist simulation of the
sign-off's ``gatesim`` check and by the equivalence checks of sign-off. No
gate-level simulation with delays was made. ``reset_ports`` holds
``rst_n`` low for 20 ns only, and the pulses of other lengths and phases
of the rise come from the other resets of ``core_reset``, which check the
ports from edge 4 of each reset on. The release call did not include
``make test``, which CI runs.
