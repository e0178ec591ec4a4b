.. ==========================================================================
.. cfg-reset.rst
.. Configuration ports at the start of a partition reset
.. ==========================================================================

======================================================
Configuration ports at the start of a partition reset
======================================================

1 Cause
=======

Eukelade-P2MP replication engine specification, section 7.3, lets the
configuration master send no request while a partition's ``cfg_busy`` is
1, and has every request answered by exactly one ``cfg_rsp_valid`` pulse
within 8 cycles. The requirements let no port take a transfer while the
logic behind it is in reset. Edge S is the first ``clk`` edge that samples
a partition's ``rst_n`` low. The slice's ingress port closes at that edge
(``runs/port-reset.rst``), but its configuration port did not:

- in the slice, ``cfg_busy`` was the clear flag, which the partition's
  reset register (``rst_q``) sets one edge after S;
- in the walker, ``cfg_busy`` was the clear flag ``clearing``, which its
  reset register ``reset_n`` sets one edge after S as well.

``cfg_busy`` was therefore still 0 after edge S. A master that saw it sent
a request that edge S + 1 sampled, and the partition took it while its
reset register cleared the request register at the same edge, so no
response ever followed. At the top this cannot happen, because the
configuration master and the core busy of the ring crossing take the core
reset at the edge at which the partitions first sample it, but each
partition is a hardened block with its own ports.

2 Fix
=====

Commit 8a48726 makes ``cfg_busy`` the OR of the partition's reset register
and its clear flag, in ``rtl/slice/slice_cfg.sv`` and in
``rtl/walker/walker_cfg.sv``. ``cfg_busy`` is then 1 from edge S to the
end of the clear, and a request that edge S itself samples is dropped by
the reset without a response. The release is unchanged: ``cfg_busy`` falls
and the slice's ``in_ready`` rises at edge R257 inside the partition, and
every ``ingN_ready`` at edge 275 at the top. The ECO patch
``eco/rtl.patch`` applies without fuzz.

Commit 32dd6a4 adds the tests first (``tb/README.rst``, section 2). The
``cfg_reset`` run of the slice bench and of the walker bench, the walker's
in both revisions, resets the partition alone with ``rst_n`` low for 1, 2,
3, 14 and 40 cycles. A configuration master sends a read of register 0, a
write of a table word's last beat and a read of its first beat, each as
soon as it sees ``cfg_busy`` at 0, with its first request sampled at edge
S or at edge S + 1. ``cfg_busy`` must be 1 after edge S and 0 after edge
R257, and every request but one sampled at edge S must be answered once
within 8 cycles. ``make cfg-reset`` runs it on both partitions, and
``make cfg-reset-bad`` on a copy of the RTL without the fix
(``tests/cases/reset/late_cfg_busy.patch``). At 8c3aeea ``make cfg-reset``
also ran the ECO walker, which ``make eco-cfg-reset`` runs since the two
benches share the master in ``tb/cfg_reset_master.svh``; the runs give the
same logs byte for byte. The runs join the extra benches of the slice's,
the walker's and the ECO walker's sign-off configurations, and the targets
join ``make test`` and ``make signoff``.

The tests before and after the fix are compared below, from the runs of
``make cfg-reset`` and ``make cfg-reset-bad`` at 8c3aeea.

.. table:: Configuration-port tests before and after the fix

   ========================= ============================================== ===================
   Run                       Without the fix                                With the fix
   ========================= ============================================== ===================
   ``cfg_reset``, slice      30 of 30 resets fail, first: ``cfg_busy`` 0    30 resets pass,
                             after edge 1 of a 1-cycle reset; 30 requests   300 of 300 requests
                             sampled at edge 2 never answered               answered
   ``cfg_reset``, walker     the same, 30 requests unanswered               30 resets pass,
                                                                            240 of 240 answered
   ========================= ============================================== ===================

In each run 15 requests are sampled at edge 1 and dropped, as the
specification allows.

3 Layout
========

The flow laid out the slice, the walker and the top again from the changed
RTL at 8 threads, with the frozen outlines, macro placement and scripts,
and the walker's layout ECO ran again on the new routed walker. No layout
ECO of this change was written, so no ECO script or patch of it stays in
the tree.

The ECO's scan stitch stopped at first: repair had moved the SI pin of
``u_walk_loop.slot_bypass`` behind a pair of inverters in the new walker,
and the ECO's chain trace, which followed buffers alone, ended chain 3
after two flip-flops. Commit 3658cee lets the trace follow inverters and
count an SI pin only behind an even number of them. It then finds 278, 279,
279 and 279 flip-flops, as the stitch stage reports, and places the new
status flip-flop in chain 0 as before.

The pin placer placed the pins of every level anew from the changed
netlists: 218 of the slice's 223 signal pins, 218 of the walker's 303 and
234 of the top's 530 moved, each group on its own edge and in bit order as
before. The new positions are in ``doc/integration.rst``, section 4. The
figures before and after are listed below, from the release runs 48 to 51
at e69ffb4 and 53 to 56 at 8c3aeea.

.. table:: Levels before and after the fix

   ======================== ========= ========= ========= ========= ========= ========= ========= =========
   Figure                   slice     slice     walker    walker    ECO       ECO       top       top
                            before    after     before    after     before    after     before    after
   ======================== ========= ========= ========= ========= ========= ========= ========= =========
   Synthesized cells        4,895     4,881     4,179     4,184     4,202     4,200     5,867     5,867
   Placed cells             8,011     7,805     6,023     5,900     6,051     5,952     13,449    13,596
   Cell area (um2)          1,404.4   1,383.2   917.8     903.0     921.2     908.5     2,021.6   2,029.2
   Setup slack, SS (ps)     +226.2    +212.1    +148.2    +167.0    +56.4     +86.9     +157.2    +153.3
   Hold slack, FF (ps)      +4.2      +7.6      +7.0      +0.6      +7.6      +1.0      +8.3      +9.3
   Wire length (um)         106,702   103,415   96,617    93,552    99,058    96,373    161,608   158,386
   Static drop, worst rail  0.18%     0.15%     0.31%     0.19%     0.31%     0.19%     1.86%     1.86%
   Power (mW)               22.21     22.19     36.69     36.66     36.72     36.69     126.62    126.42
   ======================== ========= ========= ========= ========= ========= ========= ========= =========

The ECO added 124 cells and removed 72 (107 and 79 before), moved none,
and put the new flip-flop in walker chain 0, between
``u_error_log.parity_errors[11]`` and ``u_error_log.parity_errors[12]``. The walker's hold at FF falls to +0.6 ps on
the path from ``scan_in[3]`` through its input buffer to the first flop of
chain 3, which the port budget times from an input delay of 0, and the
ECO walker's to +1.0 ps on the same path. At the top that port is driven
by a flop of the top, and flat timing gives +7.6 ps of hold at FF on both
revisions. The placed cells of the ECO walker are the base walker's plus
those added and less those removed.

4 Sign-off
==========

A release run compares its figures with ``runs/signoff.csv``, and the
walker ECO's setup slack (+56.4 to +86.9 ps) and several cell areas and
wire lengths had moved by more than 2%. The figures of every level were
therefore written with ``signoff run --record --only
bench,size,placement,routing,slack,power,constrained,exceptions``, and the
ECO walker's ``eco_instances`` with ``--only frozen,goals``, before the
release run (commit 8c3aeea). In those runs the power of the two top levels
counted the partitions as 0 mW (1.01 mW in all), because the partitions'
reports came from runs with ``--only``, so the two tops' ``power_mw`` rows
were left at release 1.0's (126.688 and 126.712 mW). Runs 55 and 57
compared the new power with them (126.42 and 126.45 mW, within 2%).

A fresh clone of 8c3aeea, whose build folder began empty, built both
revisions from committed files (``make -j 2 THREADS=8 gds
lsp_slice-abstract repl_walker-abstract``, then ``make THREADS=8
repl_walker_eco p2mp_top_eco-gds``), and its DEF files equal those of the
working build from which the record was written. One ``make THREADS=8
RELEASE=--release signoff`` then ran in that clone. The verdicts are
listed below.

.. table:: Release runs at 8c3aeea (build/signoff/LEVEL-full)

   ==== ==================== ========== =================================
   Run  Level                Revision   Verdict
   ==== ==================== ========== =================================
   53   ``lsp_slice``        both       SIGNOFF PASS
   54   ``repl_walker``      base       SIGNOFF PASS
   55   ``p2mp_top``         base       SIGNOFF PASS
   56   ``repl_walker_eco``  ECO        SIGNOFF PASS
   57   ``p2mp_top_eco``     ECO        SIGNOFF FAIL (frozen)
   ==== ==================== ========== =================================

The slice, the base walker and the base top cover every line and branch
(183, 237 and 745 lines). The slice and the top catch 30 of 30 mutants and
20 of 20 in control logic. The base walker catches 29 of 30 and 19 of 20
with the top-level bench alone, as a release counts: the
``request_write`` and ``idle_issue`` clearing mutants survive, and the lost
reset of ``list_count`` (``walk_loop.sv:248``) was set aside. The ECO
walker covers 244 of 244 lines and 97 of 98 branches and catches 29 of 30
and 18 of 20, with the lost reset of ``list_count`` (``walk_loop.sv:255``)
among the survivors, as in run 51. The top's seven planted faults, the
walker's three and the ECO walker's one are caught.

Run 57 failed on its frozen item alone, the 'tool:' row of
``signoff/pending``, which a release run does not admit: the frozen check
stops with "frozen.start is the final layout itself", because the ECO top's
DEF is the base top's. Its other 30 checks passed, with the base top's
timing, 748 of 752 lines and 321 of 325 branches (the uncovered points of
``post-release.rst``, section 3), and 30 of 30 and 20 of 20 mutants.

In the same call the own checks gave: flat timing of the base revision
(setup at SS +168.2 ps, hold at FF +7.6 ps, hold at SS +20.4 ps), clock
arrival across the hierarchy between 319.2 and 374.4 ps at SS, the scan
shift simulation of every level with unchanged chain lengths, the
four-state reset check, ``reset-ports``, ``cfg-reset`` (30 resets in each
of its three runs), ``walker-clear-hit`` and the layout-target check pass,
and each bad input fails as expected. On the ECO revision the scan shift
simulation of the ECO walker and top, the four-state reset check on the ECO
RTL, ``eco-drop-clear``, the ECO walker's layout-target check (19 of 19,
every chain 279 flops) and ``eco-top-unchanged`` pass, with their bad
inputs failing, and flat timing gives setup at SS +86.9 ps and hold at FF
+7.6 ps. The call ended with make's exit status 2, from
``signoff-p2mp_top_eco`` alone, after 130 minutes.

Excerpts of the console output:

::

    SIGNOFF PASS lsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS p2mp_top: 31 passed; not applicable: frozen, antenna, rebuilt
    cfg-reset: every configuration port closes at the first edge of its reset and answers after the clear
    cfg-reset-bad: a late cfg_busy at the slice fails as expected
    cfg-reset-bad: a late cfg_busy at the walker fails as expected
    flat func  SS  setup WNS    168.2 TNS       0.0  hold WNS    20.4 TNS      0.0 ps
    flat func  FF  setup WNS    351.3 TNS       0.0  hold WNS     7.6 TNS      0.0 ps
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels
    ERROR frozen       0 of 1 items passed, 8 s
    SIGNOFF FAIL p2mp_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    eco-top-unchanged: the ECO top's DEF equals the base top's, 838fd254e9dc62da
    flat func  SS  setup WNS     86.9 TNS       0.0  hold WNS    19.0 TNS      0.0 ps
    flat func  FF  setup WNS    351.2 TNS       0.0  hold WNS     7.6 TNS      0.0 ps

The flat timing lines are cut after the hold figures. The pending row read
by run 57 still named runs up to 52; it
now names run 57 too.

5 Not run
=========

The fix was checked in RTL simulation, in the netlist simulation of the
sign-off's ``gatesim`` check and by its equivalence checks. No gate-level
simulation with delays was made. The bench's requests carry data 0 and
every table word stays 0, so ``cfg_reset`` checks the handshake and not
the data path, and whether a request sampled at edge 1 was carried out
cannot be seen at the ports, since the clear overwrites every word. The
bad input was run on the base RTL alone, not on the ECO walker. The
release call did not include ``make test``, which CI runs.
