.. ==========================================================================
.. post-release.rst
.. Whole sign-off of both revisions after release 1.0
.. ==========================================================================

================================
Sign-off after release 1.0
================================

1 Changes since the release
===========================

Commit 34c61cc changes the benches and configurations of the ECO revision,
and no RTL, constraint, flow script or layout:

- e24d43d adds the walker bench's ``drop_clear`` run, which decides at the
  walker's ports that a drop wins over a STATUS clear in its cycle (finding
  E6), to the extra bench of ``signoff/repl_walker_eco.toml``, and adds
  ``make eco-drop-clear`` and ``make eco-drop-clear-bad`` to ``make test``
  and ``make signoff``.
- 34c61cc gives ``signoff/p2mp_top_eco.toml`` the base top's five coverage
  exclusions.

2 Result
========

``make THREADS=8 signoff`` ran on a fresh clone of 34c61cc with an empty
``build/`` and no HOME. It rebuilt both revisions from committed files, ran
the whole sign-off of every level without the release bars, and every own
check with its bad input, and ended with exit status 0. The verdicts are
listed below.

.. table:: Sign-off runs at commit 34c61cc (build/signoff/LEVEL-full)

   ==== ==================== ========== =====================================
   Run  Level                Revision   Verdict
   ==== ==================== ========== =====================================
   23   ``lsp_slice``        both       SIGNOFF PASS
   24   ``repl_walker``      base       SIGNOFF PASS
   25   ``p2mp_top``         base       SIGNOFF PASS
   26   ``repl_walker_eco``  ECO        SIGNOFF PASS
   27   ``p2mp_top_eco``     ECO        SIGNOFF OPEN (frozen, 'tool:' row)
   ==== ==================== ========== =====================================

``p2mp_top_eco`` is still not signed off. Its frozen check stops with
"frozen.start is the final layout itself", since the ECO top's DEF is the
base top's byte for byte (``make eco-top-unchanged`` in its place). Every
other check of every level passed, and the record check of each run found
its figures within 2% of ``runs/signoff.csv``.

3 Figures
=========

Timing, area, power and drop are those of release 1.0
(``runs/release-1.0.rst``, section 2): setup at SS +216.7, +148.2, +163.4,
+56.4 and +163.4 ps, hold at FF +2.9, +7.0, +9.9, +7.6 and +9.9 ps, power
22.19, 36.69, 126.69, 36.72 and 126.71 mW, drop 0.12, 0.31, 1.86, 0.31 and
1.86%, for the slice, walker, top, ECO walker and ECO top. The figures that
changed are listed below.

.. table:: Figures that changed since release 1.0

   =========================== ======================= =======================
   Figure                      Release 1.0             Runs 23 to 27
   =========================== ======================= =======================
   ECO top, lines covered      752 of 760, 98.9%       748 of 752, 99.5%
   ECO top, branches covered   323 of 332, 97.3%       321 of 325, 98.8%
   =========================== ======================= =======================

The ECO top's four uncovered lines lie in ``ring_cross.sv`` (lines 115, 116,
123 and 124). Its four uncovered branches are the two arms of those lines
in ``ring_cross.sv`` (115 and 123), the else arm of ``if (!ev_req_sync)``
in ``ring_port.sv`` (line 362), and the PARITY_ERRORS saturation in
``error_log.sv`` (line 47), which in the base only the top's ``saturate``
run reaches. Run 26 caught 30 of 30 mutants over all modules and 19 of 20 in
control logic (the survivor is the lost reset of ``list_count``, tb/README
section 10), as run 16 did; the ``drop_clear`` run caught no mutant that
the other runs missed.

4 Own checks
============

The own checks of both revisions gave the results of release 1.0
(``runs/release-1.0.rst``, section 4), with the same flat timing: func SS
setup +148.2 ps (base) and +56.4 ps (ECO), func FF hold +2.9 ps in both.
The ECO revision's new checks gave these lines:

::

    drop_clear: a read of STATUS returns 1 from offset 10, a clearing write leaves 0 from offset 10
    BENCH PASS
    eco-drop-clear: a drop wins over a clearing write in its cycle
    drop_clear: a read of STATUS returns 1 from offset 10, a clearing write leaves 0 from offset 9
    ERROR 3660: a clearing write in the drop's cycle won over the drop
    BENCH FAIL 1 errors, first: a clearing write in the drop's cycle won over the drop
    eco-drop-clear-bad: a clear that wins over the drop fails as expected

5 Report excerpts
=================

The lines below are taken from the console output of runs 23 to 27.

::

    signoff 1.6d: lsp_slice (block, asap7); logs in build/signoff/lsp_slice-full
    PASS  slack        36 of 36 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff 1.6d: repl_walker (block, asap7); logs in build/signoff/repl_walker-full
    PASS  slack        36 of 36 items passed, 24 s
    PASS  faults       3 of 3 items passed, 248 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff 1.6d: p2mp_top (block, asap7); logs in build/signoff/p2mp_top-full
    PASS  slack        42 of 42 items passed, 69 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 279 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS p2mp_top: 31 passed; not applicable: frozen, antenna, rebuilt

    signoff 1.6d: repl_walker_eco (block, asap7); logs in build/signoff/repl_walker_eco-full
    PASS  slack        36 of 36 items passed, 32 s
    PASS  frozen       6 of 6 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 671 s
    PASS  coverage     4 of 4 items passed, 679 s
    PASS  faults       1 of 1 items passed, 240 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels

    signoff 1.6d: p2mp_top_eco (block, asap7); logs in build/signoff/p2mp_top_eco-full
    OPEN  frozen       0 of 1 items passed, 10 s
    PASS  slack        42 of 42 items passed, 86 s
    PASS  coverage     8 of 8 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN p2mp_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

No release run (``--release``) was made at 34c61cc, and no views were
written again: the layouts are those of release 1.0.

6 The clear_hit run (runs 28 and 29)
====================================

Commit 40dabec adds the walker bench's ``clear_hit`` run to the extra bench
of ``signoff/repl_walker.toml`` and ``signoff/repl_walker_eco.toml``, and
``make walker-clear-hit`` with ``make walker-clear-hit-bad`` to ``make
test`` and ``make signoff`` (``tb/README.rst``, section 2). It changes no
RTL, constraint, flow script or layout. The whole sign-off of both walker
levels was run again at 40dabec, in the build of this checkout, with
``make THREADS=8 signoff-repl_walker`` and then ``make THREADS=8
signoff-repl_walker_eco``, without the release bars.

.. table:: Sign-off runs at commit 40dabec (build/signoff/LEVEL-full)

   ==== ==================== ========== =====================================
   Run  Level                Revision   Verdict
   ==== ==================== ========== =====================================
   28   ``repl_walker``      base       SIGNOFF PASS
   29   ``repl_walker_eco``  ECO        SIGNOFF PASS
   ==== ==================== ========== =====================================

Every figure equals that of runs 24 and 26: setup at SS +148.2 and +56.4
ps, hold at FF +7.0 and +7.6 ps, 100% of lines in both, 100% and 99.0% of
branches, mutants 30 of 30 in both, and 20 of 20 and 19 of 20 in control
logic (the ECO survivor is still the lost reset of ``list_count``). The
drawn mutants did not change, and each was already caught without
``clear_hit``, so the run adds no catch to these figures. Applied by hand
to a copy of the RTL, a clear that stops one row short passes the walker
bench's ``ports`` run and fails ``clear_hit`` (the top-level bench was not
run on it). That copy is the bad input of ``make walker-clear-hit-bad``.
The lines below are those of ``make walker-clear-hit walker-clear-hit-bad``
at the next commit, which writes the bench's reset and clear sequences and
the make rules of its runs once each. Its ``clear_hit`` line gives the
count of copies alone; the clear's length is printed by ``walker_checks``.

::

    clear_hit: 2048 copies after the clear, 0 of them wrong
    BENCH PASS
    walker-clear-hit: a hit pushed into the table clear walks the cleared table
    ERROR 17560: 1 copies from the cleared table, expected 2048
    ERROR 17560: copy 0 is c0000307a9c7c1ea0003, expected 800000000000c1ea0003
    clear_hit: 1 copies after the clear, 1 of them wrong
    ERROR 17576: LIMIT_ERRORS after the walk of the cleared table reads 00000000, expected 00000001
    ERROR 17584: FIRST_ERROR after the walk of the cleared table reads 00000000, expected 80c1e800
    BENCH FAIL 4 errors, first: 1 copies from the cleared table, expected 2048
    walker-clear-hit-bad: a clear that stops one row short fails as expected

Excerpts of the console output of runs 28 and 29:

::

    signoff 1.6d: repl_walker (block, asap7); logs in build/signoff/repl_walker-full
    PASS  slack        36 of 36 items passed, 27 s
    PASS  coverage     4 of 4 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 536 s
    PASS  faults       3 of 3 items passed, 259 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff 1.6d: repl_walker_eco (block, asap7); logs in build/signoff/repl_walker_eco-full
    PASS  slack        36 of 36 items passed, 29 s
    PASS  frozen       6 of 6 items passed, 30 s
    PASS  coverage     4 of 4 items passed, 519 s
    PASS  mutants      2 of 2 items passed, 588 s
    PASS  faults       1 of 1 items passed, 222 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels

The top levels were not run again: their configurations do not hold the
walker bench, and their layouts and inputs did not change.

Commit 714106f then writes the bench's reset and clear sequences once
each, without a change of what the runs do. ``make repl_walker-function
repl_walker_eco-function`` (``signoff run ... --only
lock,design,bench,coverage,mutants``) at that commit passed every check of
both configurations with the figures of runs 28 and 29 above, and so did
the same checks at 257c683, which writes the make steps of the two
bad-input runs once and names the clear_hit copy count.

7 The clear_hit run at three points (runs 30 and 31)
====================================================

Commits c4f6859 and 51f3117 change the walker bench's ``clear_hit`` run
(``tb/README.rst``, section 2), and no RTL, constraint, flow script or
layout. The run now has three rounds, each after a whole clear and a second
core reset: the hit is pushed in the clear's first cycle, 40 cycles after
the reset's release with a miss right behind it, and in the clear's last
cycle, in which row 255 is written. The clear's first and last cycles are
measured after each reset, and a walk that sends no copy for 100 cycles
ends its round, so that the bad input fails all three rounds before the
bench's watchdog. The whole sign-off of both walker levels was run again at
c212807, in the build of this checkout, with ``make THREADS=8
signoff-repl_walker`` and then ``make THREADS=8 signoff-repl_walker_eco``,
without the release bars.

.. table:: Sign-off runs at commit c212807 (build/signoff/LEVEL-full)

   ==== ==================== ========== =====================================
   Run  Level                Revision   Verdict
   ==== ==================== ========== =====================================
   30   ``repl_walker``      base       SIGNOFF PASS
   31   ``repl_walker_eco``  ECO        SIGNOFF PASS
   ==== ==================== ========== =====================================

Every figure equals that of runs 28 and 29: setup at SS +148.2 and +56.4
ps, hold at FF +7.0 and +7.6 ps, 100% of lines in both, 100% and 99.0% of
branches (97 of 98 in the ECO revision, the one left being
``error_log.sv:47``), mutants 30 of 30 in both, and 20 of 20 and 19 of 20
in control logic (the ECO survivor is still the lost reset of
``list_count``, ``walk_loop.sv:255``), and 107 ECO instances. The lines
below are those of ``make walker-clear-hit walker-clear-hit-bad`` at
c212807, the ``ERROR`` lines of the bad input left out:

::

    clear_hit: push at 1 of the clear's cycles 1 to 256: 2048 copies after the clear, 0 of them wrong
    clear_hit: push at 40 of the clear's cycles 1 to 256, a miss behind it: 2049 copies after the clear, 0 of them wrong
    clear_hit: push at 256 of the clear's cycles 1 to 256: 2048 copies after the clear, 0 of them wrong
    BENCH PASS
    walker-clear-hit: a hit pushed into the table clear walks the cleared table
    clear_hit: push at 1 of the clear's cycles 1 to 255: 1 copies after the clear, 1 of them wrong
    clear_hit: push at 40 of the clear's cycles 1 to 255, a miss behind it: 2 copies after the clear, 2 of them wrong
    clear_hit: push at 255 of the clear's cycles 1 to 255: 1 copies after the clear, 1 of them wrong
    BENCH FAIL 12 errors, first: 1 copies from the cleared table, expected 2048 (push at 1)
    walker-clear-hit-bad: a clear that stops one row short fails as expected

The same three rounds pass on the ECO RTL (``+revision=eco``), in run 31
as an extra bench. Excerpts of the console output of runs 30 and 31:

::

    signoff 1.6d: repl_walker (block, asap7); logs in build/signoff/repl_walker-full
    PASS  slack        36 of 36 items passed, 34 s
    PASS  bench        15 of 15 items passed, 644 s
    PASS  coverage     4 of 4 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  faults       3 of 3 items passed, 333 s
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff 1.6d: repl_walker_eco (block, asap7); logs in build/signoff/repl_walker_eco-full
    PASS  slack        36 of 36 items passed, 32 s
    PASS  frozen       6 of 6 items passed, 39 s
    PASS  coverage     4 of 4 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels

The top levels were not run again: their configurations do not hold the
walker bench, and their layouts and inputs did not change.

Commit 321c436 restores the ``ports`` run's check that the clear goes on
for more than 100 cycles after its miss, which c4f6859 had dropped, and
makes each ``clear_hit`` round check that its clear ends in the cycle
measured after the round's first reset. Each of the two checks was seen to
fail on a copy of the bench with a wrong expectation. ``make THREADS=6
repl_walker-function repl_walker_eco-function`` (``signoff run ...
--only lock,design,bench,coverage,mutants``, the two side by side) at
321c436 passed every check of both configurations with the figures of runs
30 and 31: 100% of lines in both, 100% and 99.0% of branches, mutants 30
of 30 in both, and 20 of 20 and 19 of 20 in control logic. One verdict
differs: the base walker's lost reset of ``list_count``
(``walk_loop.sv:248``, the base twin of the ECO survivor), proved
equivalent in run 30, was "set aside" in this check and not counted either
way, so its proof settles close to its time limit.

8 The clear_hit sweep and release runs (runs 32 to 37)
======================================================

Commits 66865b1 and ef91b85 change the walker bench's ``clear_hit`` run
(``tb/README.rst``, section 2), and no RTL, constraint, flow script or
layout. 66865b1 adds a fourth printed round, the hit in the clear's middle
cycle with seven misses right behind it, so that eight trees fill the tree
queue during the clear, and makes every round check that the misses'
release notices come in the order of their pushes and that the walker
returns one tree credit for each tree pushed. ef91b85 adds a sweep after
the four rounds: the hit alone in each of the clear's 256 cycles, and a
run of eight trees from the middle cycle with the hit in each of its
places 2 to 8, 267 rounds in all. Each new check was seen to fail on a
copy of the bench with a wrong expectation: at ef91b85 a wrong notice
order and a wrong credit count each fail the seven sweep rounds with
misses ahead of the hit; at 66865b1 the wrong order failed the fourth
round and the wrong credit count every round. The lines below are those
of ``make walker-clear-hit walker-clear-hit-bad`` at ef91b85, the
``ERROR`` lines of the bad input left out:

::

    clear_hit: push at 1 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 256, 1 misses behind it: 2049 copies and 2 tree credits after the clear, 0 copies wrong
    clear_hit: push at 256 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 256, 7 misses behind it: 2055 copies and 8 tree credits after the clear, 0 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 256, and in places 2 to 8 of a run of 8 trees: 263 rounds, 0 of them failed
    BENCH PASS
    clear_hit: push at 1 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 255, 1 misses behind it: 2 copies and 2 tree credits after the clear, 2 copies wrong
    clear_hit: push at 255 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 255, 7 misses behind it: 8 copies and 8 tree credits after the clear, 8 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 255, and in places 2 to 8 of a run of 8 trees: 262 rounds, 262 of them failed
    BENCH FAIL 1064 errors, first: 1 copies from the cleared table, expected 2048 (push at 1)
    walker-clear-hit: a hit pushed into the table clear walks the cleared table
    walker-clear-hit-bad: a clear that stops one row short fails as expected

The sweep passes on the ECO RTL too (``+revision=eco``). ``make THREADS=6
repl_walker-function`` and ``make THREADS=6 repl_walker_eco-function``
(``signoff run ... --only lock,design,bench,coverage,mutants``), run one
after the other in a second checkout of ef91b85 with a build of its own,
passed every check: 100% of lines in both, 100% and 99.0% of branches, 30
of 30 mutants in both and 19 of 20 in control logic in both, with the
walker bench counted. The ECO survivor is still the lost reset of
``list_count`` (``walk_loop.sv:255``); in the base, its twin
(``walk_loop.sv:248``), proved equivalent in run 30 and set aside at
321c436, survived this time (``tb/README.rst``, section 7). A release
run does not run the walker bench, so the sweep ran in these function
checks and in ``make walker-clear-hit``, not in the release runs below.

The release bars were then run on every level, one run at a time, with
``make THREADS=8 RELEASE=--release signoff-LEVEL`` in the build of this
checkout. No release run had been made since 45044f1.

.. table:: Release runs after release 1.0 (build/signoff/LEVEL-full)

   ==== ==================== ========== ========= =================================
   Run  Level                Revision   Commit    Verdict
   ==== ==================== ========== ========= =================================
   32   ``lsp_slice``        both       66865b1   SIGNOFF PASS
   33   ``p2mp_top``         base       66865b1   SIGNOFF FAIL (no walker report)
   34   ``repl_walker``      base       ef91b85   SIGNOFF PASS
   35   ``repl_walker_eco``  ECO        ef91b85   SIGNOFF PASS
   36   ``p2mp_top``         base       ef91b85   SIGNOFF PASS
   37   ``p2mp_top_eco``     ECO        ef91b85   SIGNOFF FAIL (frozen)
   ==== ==================== ========== ========= =================================

Run 33 failed power, ir, levels and record because the walker's report was
missing: a release run of ``repl_walker`` at 66865b1 had been stopped in
order to add the sweep first, and a run empties its folder when it starts,
so ``build/signoff/repl_walker-full/report.json`` was gone. Every other
check of run 33 passed. Run 36 repeated it after runs 34 and 35 had
written the walkers' reports again. Run 32 was not repeated at ef91b85:
the slice's configuration holds no walker bench, and ef91b85 changes only
``tb/walker_tb.sv`` and documents. A release run of ``p2mp_top_eco`` at
66865b1 was stopped as well, before its verdict, for the same reason, and
run 37 made it at ef91b85. Run 37 failed on its frozen item alone, as run
22 did: "frozen.start is the final layout itself", the 'tool:' row of
``signoff/pending``; a release run admits no open item. Its other 30
checks passed, with the figures of run 22 (setup at SS +163.4 ps, hold at
FF +9.9 ps, 126.71 mW, 1.86% drop) and run 27's coverage (99.5% of lines,
98.8% of branches), and 30 of 30 and 20 of 20 mutants.

Every figure of runs 32, 34, 35 and 36 equals that of the release runs 18,
19, 21 and 20 at 45044f1 (``runs/release-1.0.rst``, section 2): setup at
SS +216.7, +148.2, +56.4 and +163.4 ps, hold at FF +2.9, +7.0, +7.6 and
+9.9 ps, power 22.19, 36.69, 36.72 and 126.69 mW, drop 0.12, 0.31, 0.31
and 1.86%, cell area 1,380.9, 917.8, 921.2 and 2,053.6 um2, and 107 ECO
instances (107 added, 0 moved, 79 removed, 407 nets rerouted), with one
exception. The base walker's mutant figures by its top-level bench alone,
which is what binds at a release, are 29 of 30 (96.7%) and 18 of 20 in
control logic (90.0%), where run 19 had 19 of 20 (95.0%): the lost reset
of ``list_count`` survived, as in the ECO walker (runs 21 and 35). The
other two survivors of each walker run are those that only the walker
bench catches (``walker_cfg.sv:195`` and ``walk_loop.sv:105`` in the base,
``:199`` and ``:105`` in the ECO revision). The bars are 26 of 30 and 14 of
20. Excerpts of the console output:

::

    SIGNOFF PASS lsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 1771 s
    PASS  faults       3 of 3 items passed, 895 s
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 56 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels
    ERROR power        0 of 1 items passed, 1780 s
            error run: macro.report: there is no file build/signoff/repl_walker-full/report.json
    SIGNOFF FAIL p2mp_top (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: frozen, antenna, rebuilt
    PASS  levels       2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 464 s
    SIGNOFF PASS p2mp_top: 31 passed; not applicable: frozen, antenna, rebuilt
    ERROR frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL p2mp_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

Release 1.0 stays commit 45044f1: these runs judge the same layouts with
the later benches, and ``p2mp_top_eco`` is still not signed off (its
frozen item, section 2).


9 Runs of every length and two hits in the clear_hit sweep
==========================================================

Commit fd3a360 changes the walker bench's ``clear_hit`` run
(``tb/README.rst``, section 2), and no RTL, constraint, flow script or
layout. A round now pushes a run of one to eight trees into the table
clear, with one or two hits on node 7FF (hex) and misses in the other
places, and checks the whole copy stream against the pushes in order:
each hit's 2,048 copies under its own handle, each miss's release notice,
one tree credit for each tree and one limit error for each hit. After the
four printed rounds and the 256 rounds of the hit alone, the sweep pushes
runs of two to eight trees from the clear's middle cycle with one hit in
each place (34 rounds; the first place of a run of eight is the fourth
printed round) and with two hits in each pair of places (84 rounds), 378
rounds in all. The run ends near 2.35 ms of simulated time; the watchdog
of this test was raised from 3 to 4 ms. Each new check was seen to fail
on a copy of the bench with a wrong expectation: a limit count of 1 after
every round fails the 84 two-hit rounds, and the second hit's walk
expected under the first hit's handle fails them too. The lines below are
those of ``make walker-clear-hit walker-clear-hit-bad`` at fd3a360, the
``ERROR`` lines of the bad input left out:

::

    clear_hit: push at 1 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 256, 1 misses behind it: 2049 copies and 2 tree credits after the clear, 0 copies wrong
    clear_hit: push at 256 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 256, 7 misses behind it: 2055 copies and 8 tree credits after the clear, 0 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 256: 256 rounds, 0 of them failed
    clear_hit sweep: one hit in each place of runs of 2 to 8 trees from the middle cycle: 34 rounds, 0 of them failed
    clear_hit sweep: two hits in each pair of places of runs of 2 to 8 trees from the middle cycle: 84 rounds, 0 of them failed
    BENCH PASS
    walker-clear-hit: a hit pushed into the table clear walks the cleared table
    clear_hit: push at 1 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 255, 1 misses behind it: 2 copies and 2 tree credits after the clear, 2 copies wrong
    clear_hit: push at 255 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 255, 7 misses behind it: 8 copies and 8 tree credits after the clear, 8 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 255: 255 rounds, 255 of them failed
    clear_hit sweep: one hit in each place of runs of 2 to 8 trees from the middle cycle: 34 rounds, 34 of them failed
    clear_hit sweep: two hits in each pair of places of runs of 2 to 8 trees from the middle cycle: 84 rounds, 84 of them failed
    BENCH FAIL 1508 errors, first: 1 copies from the cleared table, expected 2048 (push at 1)
    walker-clear-hit-bad: a clear that stops one row short fails as expected

The whole run passes on the ECO RTL too (``+revision=eco``, by a direct
call of the simulator on the patched copy). ``make THREADS=6
repl_walker-function`` and ``make THREADS=6 repl_walker_eco-function``,
run side by side in a second checkout of fd3a360 with a build of its own,
passed every check with the figures of section 8: 100% of lines in both,
100% and 99.0% of branches, 30 of 30 mutants in both and 19 of 20 in
control logic in both with the walker bench counted, and 29 of 30 and 18
of 20 by the top-level bench alone. The survivors are the lost resets of
``list_count`` (``walk_loop.sv:248`` in the base, ``:255`` in the ECO
revision; ``tb/README.rst``, section 7). The longer sweep adds no catch to
these figures. A release run does not run the walker bench, so these
function checks and ``make walker-clear-hit`` are where the longer sweep
ran.

10 Release runs on a rebuilt build (runs 38 to 42)
==================================================

The build folder was later found empty, so the build was made again from
committed files with ``make -j 2 THREADS=8 gds lsp_slice-abstract
repl_walker-abstract`` and ``make THREADS=8 repl_walker_eco
p2mp_top_eco-gds``, from synthesis to the ECO top's GDS.
Then one ``make THREADS=8 RELEASE=--release signoff`` at 6a5d250 (3 h 55
min) ran the release bars of every level of both revisions, one level at
a time, and every own check with its bad input. fd3a360 and 6a5d250
change the walker bench and documents alone, which no layout stage reads.

.. table:: Release runs of make signoff at 6a5d250 (build/signoff/LEVEL-full)

   ==== ==================== ========== =================================
   Run  Level                Revision   Verdict
   ==== ==================== ========== =================================
   38   ``lsp_slice``        both       SIGNOFF PASS
   39   ``repl_walker``      base       SIGNOFF PASS
   40   ``p2mp_top``         base       SIGNOFF PASS
   41   ``repl_walker_eco``  ECO        SIGNOFF PASS
   42   ``p2mp_top_eco``     ECO        SIGNOFF FAIL (frozen)
   ==== ==================== ========== =================================

Every figure of runs 38 to 42 equals that of release 1.0 (runs 18 to 22)
and of runs 32 and 34 to 37: setup at SS +216.7, +148.2, +163.4, +56.4 and
+163.4 ps, hold at FF +2.9, +7.0, +9.9, +7.6 and +9.9 ps, power 22.19,
36.69, 126.69, 36.72 and 126.71 mW, cell area 1,380.9, 917.8, 2,053.6,
921.2 and 2,053.6 um2, and 107 ECO instances. One figure differs from run
34: the base walker's lost reset of ``list_count`` (``walk_loop.sv:248``)
was set aside by the mutants check without proof and redrawn, so run 39
counts 29 of 30 and 19 of 20 in control logic by the top-level bench
alone, as run 19 did, where run 34 counted 18 of 20 (``tb/README.rst``,
section 7). The ECO walker's twin (``walk_loop.sv:255``) survived, as in
runs 21 and 35: 29 of 30 and 18 of 20. Run 42 failed on its frozen item
alone, the 'tool:' row of ``signoff/pending``, which a release run does
not admit; its other 30 checks passed. The own checks gave their verdicts
in the same call: flat timing of both revisions (setup at SS +148.2 and
+56.4 ps, hold at FF +2.9 ps in both), clock arrival, the scan shift
simulation of every level and of the ECO walker and top, the four-state
reset check, the layout-target check of every level and of the ECO
walker, ``walker-clear-hit``, ``eco-drop-clear`` and ``eco-top-unchanged``
pass, and each bad input fails as expected. Excerpts of the console
output:

::

    SIGNOFF PASS lsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS repl_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS p2mp_top: 31 passed; not applicable: frozen, antenna, rebuilt
    walker-clear-hit: a hit pushed into the table clear walks the cleared table
    walker-clear-hit-bad: a clear that stops one row short fails as expected
    flat func  SS  setup WNS    148.2 TNS       0.0  hold WNS    10.5 TNS      0.0 ps
    flat func  FF  setup WNS    345.7 TNS       0.0  hold WNS     2.9 TNS      0.0 ps
    PASS  frozen       6 of 6 items passed, 98 s
    SIGNOFF PASS repl_walker_eco: 31 passed; not applicable: antenna, rebuilt, levels
    ERROR frozen       0 of 1 items passed, 25 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL p2mp_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    eco-drop-clear: a drop wins over a clearing write in its cycle
    eco-top-unchanged: the ECO top's DEF equals the base top's, b38e30da25d0b750
    flat func  SS  setup WNS     56.4 TNS       0.0  hold WNS    10.5 TNS      0.0 ps

The flat timing lines are cut after the hold figures.

Views of the rebuild
--------------------

``make views`` of both revisions was run on this build, and
``make views-manifest`` compared with the lists of release 1.0 (commit
0224941). In each revision, 20 of the 32 files are byte for byte those of
release 1.0: every DEF, netlist, SDC, LEF abstract and Liberty model. The
other 12, the three GDS files and the nine SPEF files, have other SHA-256
digests, because each holds the time at which it was written: a GDS
stream in its BGNLIB and BGNSTR records and a SPEF file in its ``*DATE``
line. The GDS files have release 1.0's sizes; the SPEF files are one byte
shorter, which the weekday in the date accounts for. Their contents
beside the dates could not be compared, since release 1.0's files are
gone and its lists held one digest per file.

``flow/view_manifest.py`` therefore adds a digest without dates: GDS with
the dates of its BGNLIB and BGNSTR records set to zero, SPEF without its
``*DATE`` line, and every other file as it is. The slice's GDS, written
again from the same routed DEF into a scratch folder, gave another
SHA-256 and the same digest without dates. ``make views-manifest-bad``
now also fails on a GDS stream cut short and on a SPEF file without its
date line, and checks that one GDS written at two dates gives two SHA-256
digests and one digest without dates; with the dates left in, that last
check failed, and with the stream left unparsed, the cut stream passed
and the check failed. ``runs/views-base.rst`` and ``runs/views-eco.rst``
now hold the lists of this rebuild, with both digests, so that the next
rebuild can be compared with them in full.

11 Three or more hits and runs at the clear's ends in the clear_hit sweep
=========================================================================

Commit 313812d changes the walker bench's ``clear_hit`` run
(``tb/README.rst``, section 2), and no RTL, constraint, flow script or
layout. Two parts join the sweep of section 9: runs of three to eight
trees from the clear's middle cycle with every set of three or more hits
(382 rounds), and runs of two to eight trees pushed from the clear's
first cycle and runs whose last tree is pushed in its last cycle, each
with the hit in each place and with hits in every place (84 rounds). The
run now has 844 rounds and ends near 10.0 ms of simulated time; the
watchdog of this test was raised from 4 to 15 ms. The new parts were seen
to fail on a copy of the bench that expects the third hit's walk under
another handle: the 382 rounds of three or more hits failed, and of the
84 rounds at the clear's ends the 12 with hits in every place of three or
more trees, while the three parts of section 9 passed. The lines below
are those of ``make walker-clear-hit walker-clear-hit-bad`` at 313812d,
the ``ERROR`` lines of the bad input left out:

::

    clear_hit: push at 1 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 256, 1 misses behind it: 2049 copies and 2 tree credits after the clear, 0 copies wrong
    clear_hit: push at 256 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 256, 7 misses behind it: 2055 copies and 8 tree credits after the clear, 0 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 256: 256 rounds, 0 of them failed
    clear_hit sweep: one hit in each place of runs of 2 to 8 trees from the middle cycle: 34 rounds, 0 of them failed
    clear_hit sweep: two hits in each pair of places of runs of 2 to 8 trees from the middle cycle: 84 rounds, 0 of them failed
    clear_hit sweep: every set of three or more hits in runs of 3 to 8 trees from the middle cycle: 382 rounds, 0 of them failed
    clear_hit sweep: runs of 2 to 8 trees from the clear's first cycle and ending in its last, one hit in each place or hits in all: 84 rounds, 0 of them failed
    BENCH PASS
    walker-clear-hit: a hit pushed into the table clear walks the cleared table
    clear_hit: push at 1 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 255, 1 misses behind it: 2 copies and 2 tree credits after the clear, 2 copies wrong
    clear_hit: push at 255 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 255, 7 misses behind it: 8 copies and 8 tree credits after the clear, 8 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 255: 255 rounds, 255 of them failed
    clear_hit sweep: one hit in each place of runs of 2 to 8 trees from the middle cycle: 34 rounds, 34 of them failed
    clear_hit sweep: two hits in each pair of places of runs of 2 to 8 trees from the middle cycle: 84 rounds, 84 of them failed
    clear_hit sweep: every set of three or more hits in runs of 3 to 8 trees from the middle cycle: 382 rounds, 382 of them failed
    clear_hit sweep: runs of 2 to 8 trees from the clear's first cycle and ending in its last, one hit in each place or hits in all: 84 rounds, 84 of them failed
    BENCH FAIL 3372 errors, first: 1 copies from the cleared table, expected 2048 (push at 1)
    walker-clear-hit-bad: a clear that stops one row short fails as expected

The whole run passes on the ECO RTL too (``+revision=eco``, by a direct
call of the simulator on the patched copy). ``make THREADS=4
repl_walker-function`` and ``make THREADS=4 repl_walker_eco-function`` at
313812d, run side by side, passed every check. Lines are covered in full
in both (237 of 237 and 244 of 244), branches 93 of 93 and 97 of 98
(99.0%), and 30 of 30 mutants are caught in both with the walker bench
counted (29 of 30 by the top-level bench alone). In control logic the ECO
walker counts 19 of 20 (18 of 20 by the top-level bench alone), its lost
reset of ``list_count`` (``walk_loop.sv:255``) surviving as before; the
base walker counts 20 of 20 (19 of 20 by the top-level bench alone),
since its twin (``walk_loop.sv:248``) was set aside without proof and
redrawn, as in run 39, where the function checks at fd3a360 had it
survive (``tb/README.rst``, section 7). The mutants that the walker bench
caught were caught by its ``ports`` run; the longer sweep adds no catch to
these figures. A release run does not run the walker bench, and no
release run was made at 313812d: these function checks and ``make
walker-clear-hit`` are where the longer sweep ran.

12 Every set of hits at the clear's ends and full runs from each cycle
=======================================================================

Commit 7fc673d changes the walker bench's ``clear_hit`` run again, and no
RTL, constraint, flow script or layout. The last part of section 11 (runs
at the clear's ends with one hit in each place or hits in all, 84 rounds)
becomes every set of hits in runs of two to eight trees pushed from the
clear's first cycle and in runs whose last tree is pushed in its last
cycle (1,002 rounds, which hold those 84), and a new part pushes runs of
eight trees with hits in every place, as many as the tree queue holds,
from each cycle of the clear in which they fit, cycles 1 to 249 (249
rounds). The run has 2,011 rounds and ends near 33.7 ms of simulated
time, 11 s on four threads; the watchdog of this test was raised from 15
to 50 ms. The copy of the bench that expects the third hit's walk under
another handle fails 382, 764 and 249 rounds of the last three parts,
every round with three or more hits, and passes the first three parts.
The lines below are those of ``make walker-clear-hit
walker-clear-hit-bad`` at 7fc673d, the ``ERROR`` lines of the bad input
left out:

::

    clear_hit: push at 1 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 256, 1 misses behind it: 2049 copies and 2 tree credits after the clear, 0 copies wrong
    clear_hit: push at 256 of the clear's cycles 1 to 256, 0 misses behind it: 2048 copies and 1 tree credits after the clear, 0 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 256, 7 misses behind it: 2055 copies and 8 tree credits after the clear, 0 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 256: 256 rounds, 0 of them failed
    clear_hit sweep: one hit in each place of runs of 2 to 8 trees from the middle cycle: 34 rounds, 0 of them failed
    clear_hit sweep: two hits in each pair of places of runs of 2 to 8 trees from the middle cycle: 84 rounds, 0 of them failed
    clear_hit sweep: every set of three or more hits in runs of 3 to 8 trees from the middle cycle: 382 rounds, 0 of them failed
    clear_hit sweep: every set of hits in runs of 2 to 8 trees from the clear's first cycle and ending in its last: 1002 rounds, 0 of them failed
    clear_hit sweep: runs of 8 trees with hits in every place from each of the clear's cycles 1 to 249: 249 rounds, 0 of them failed
    BENCH PASS
    walker-clear-hit: a hit pushed into the table clear walks the cleared table
    clear_hit: push at 1 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 40 of the clear's cycles 1 to 255, 1 misses behind it: 2 copies and 2 tree credits after the clear, 2 copies wrong
    clear_hit: push at 255 of the clear's cycles 1 to 255, 0 misses behind it: 1 copies and 1 tree credits after the clear, 1 copies wrong
    clear_hit: push at 128 of the clear's cycles 1 to 255, 7 misses behind it: 8 copies and 8 tree credits after the clear, 8 copies wrong
    clear_hit sweep: the hit alone in each of the clear's cycles 1 to 255: 255 rounds, 255 of them failed
    clear_hit sweep: one hit in each place of runs of 2 to 8 trees from the middle cycle: 34 rounds, 34 of them failed
    clear_hit sweep: two hits in each pair of places of runs of 2 to 8 trees from the middle cycle: 84 rounds, 84 of them failed
    clear_hit sweep: every set of three or more hits in runs of 3 to 8 trees from the middle cycle: 382 rounds, 382 of them failed
    clear_hit sweep: every set of hits in runs of 2 to 8 trees from the clear's first cycle and ending in its last: 1002 rounds, 1002 of them failed
    clear_hit sweep: runs of 8 trees with hits in every place from each of the clear's cycles 1 to 248: 248 rounds, 248 of them failed
    BENCH FAIL 8036 errors, first: 1 copies from the cleared table, expected 2048 (push at 1)
    walker-clear-hit-bad: a clear that stops one row short fails as expected

The whole run passes on the ECO RTL too (``+revision=eco``, by a direct
call of the simulator on the patched copy). ``make THREADS=4
repl_walker-function`` and ``make THREADS=4 repl_walker_eco-function`` at
7fc673d, run side by side, passed every check with the figures of the
function checks at fd3a360: lines 237 of 237 and 244 of 244, branches 93
of 93 and 97 of 98 (99.0%), 30 of 30 mutants in both with the walker
bench counted (29 of 30 by the top-level bench alone), and 19 of 20 in
control logic in both (18 of 20 by the top-level bench alone). The
survivors are the lost resets of ``list_count`` (``walk_loop.sv:248`` in
the base, which section 11's function check had set aside, and ``:255``
in the ECO revision). The walker bench's catches are again those of its
``ports`` run; the longer sweep adds none. No release run was made at
7fc673d.

Commit 683de11 then counts each round of the sweep in one task
(``sweep_round``) in place of the same three lines in each of its six
parts. ``make walker-clear-hit walker-clear-hit-bad`` gave the lines
above again, word for word, and the ECO run and the bench copy with the
wrong handle for the third walk gave the verdicts above.
