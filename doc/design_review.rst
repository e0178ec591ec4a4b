.. ==========================================================================
.. design_review.rst
.. Review findings, fixes and covering runs
.. ==========================================================================

=============================
Eukelade-P2MP design review
=============================

1 Findings
==========

The architecture was reviewed against the requirements, and the plan was
reviewed a second time after the specification had changed it. Each finding
below was shown with a failing case and fixed in the specification. R1 to R11
come from the first review, S1 to S5 from the second, and S6 from the
derivation of the buffer depths in Eukelade-P2MP replication engine
specification, section 4. E1 to E6 come from the review of the ECO
design-in and the frozen walker, and bind the ECO revision (Eukelade-P2MP
replication engine specification, section 12).

The findings are listed below with their severity, fix and covering run. Run
names are those of the testbench (Eukelade-P2MP replication engine
specification, section 13.1) or of the flow.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last node B of a tree has a failed link and a bypass X. The loop
       kept B's sibling and label but not its last flag, so X's copy was not
       marked last and the walk went on at node 0, sending copies to foreign
       links until the walk-length limit.
     - serious
     - The loop keeps B's sibling, label and last flag until X's copy is
       written. X's copy takes B's last flag, and the walk goes to the next
       queued root when B was last.
     - bypass (planted fault ``r1_bypass_last_flag``)
   * - R2
     - The walk reads node 0x019 (bank 1) and a ring write to node 0x141
       (bank 1, row 40) takes the next cycle. A one-cycle stall re-read 0x019
       in the same cycle as the write, so the loop took the word of row 40
       as its node.
     - serious
     - A table access to the bank of the current node stalls the walk for two
       cycles (the access, then the re-read), and an access to another bank
       for one.
     - collide (planted fault ``r2_collide_one_cycle_stall``)
   * - R3
     - Egress ready falls while the walker sends one copy per cycle. With a
       two-entry skid buffer and ready registered on both sides of the
       boundary, the walker sent two more copies after the buffer was full,
       and one was lost.
     - serious
     - All boundaries between levels use credits, with a receiving buffer
       that covers the credit loop. The top ports keep valid and ready.
     - backpressure (planted fault ``r3_backpressure_skid_buffer``)
   * - R4
     - A host reloads a slice table about 100 ns after a core reset, while
       the slice is still clearing row 85 of 256. The slice gave no answer,
       the handshake never completed, and later frames were lost.
     - serious
     - Each partition holds ``cfg_busy``, the OR of its reset and clear
       registers, from the first edge of its reset to the end of its
       clear. The ring side sees the combined core busy through a
       synchronizer and answers BUSY while it is set.
     - core_reset (planted fault ``r4_core_reset_busy_ignored``)
   * - R5
     - A read from bank 0 (x = 26 um) whose next address goes to bank 7
       (x = 204 um) runs about 246 um of wire into a 114 fF address net.
       With about 550 ps of logic the loop was about 15 ps short before the
       ECO reserve, because the budget had no line for wires.
     - serious
     - Each pin channel has a copy of the bank select and address
       multiplexer and drives only its two banks, and the candidates are
       broadcast along the band. The budget has lines for wires, clock OCV and a 40 ps ECO
       reserve, and the loop may use SLVT. Two rows of four macros remain
       the fallback.
     - placed timing of the walker at SS with the loop paths reported, flat
       timing after routing
   * - R6
     - Links 5 and 9 fail together, and node R (last, link 5) is bypassed to
       node B (link 9, no bypass). The failure lookup was skipped for B, so
       the ECO revision could not drop B's copy, and a dropped B would have
       left the packet without a last descriptor.
     - moderate
     - The failure bit is computed for every node, and the base revision
       carries it and the effective last flag to the copy build. The ECO
       sends a release notice in place of a dropped copy that would have
       carried last.
     - bypass (base revision sends the copy on the failed link), and drops
       of the ECO revision (failed bypass nodes after a middle, a last and a
       single branch)
   * - R7
     - The core side raises the acknowledge with a read response, and a core
       reset clears both two cycles later. A ring edge inside that pulse took
       the acknowledge and returned the cleared response as good data.
     - moderate
     - The core-side acknowledge and response registers are reset only while
       the synchronized request is low. A core reset that meets a raised
       request completes it with ABORTED.
     - core_reset
   * - R8
     - An 8-branch tree under 2,100 cycles of egress back-pressure reached the
       limit of 2,048 reads on re-reads alone. A sibling pointer to its own
       node looped the walker for ever, because the limit was not part of the
       next-address rule.
     - moderate
     - Only list nodes count toward the limit (S4), so stall re-reads never
       do. At the limit the node is taken as last
       in the next-address rule, its copy is marked last and a limit error is
       recorded.
     - limit
   * - R9
     - A slice limited to two reads in flight gives two lookups in three
       cycles, yet four such slices keep the walker busy, so the workload
       figure reads 1.00 and every run passes.
     - moderate
     - The burst run prints ``slice_lookups_per_cycle`` over at least 1,000
       cycles of back-to-back misses to one slice, and the top's limits hold
       a goal on it.
     - burst
   * - R10
     - East of slice 0 about 336 nets cross the channel between slices and
       walker, against about 273 tracks on M4 and M6.
     - moderate
     - The configuration request is broadcast with one valid per slice, and
       the responses are combined by an OR along the channel, which leaves
       about 180 nets at that cut.
     - global route of the top with the congestion map of the channel
   * - R11
     - ``ing0_desc`` reaches the slice pin about 600 ps after the clock, but
       the 40/60 split gave the slice 470 ps. A slice path of 540 to 670 ps
       passed in the slice and failed at the top.
     - moderate
     - A partition port that meets a top port without a register takes the
       top budget plus the top's own path, 600 ps for ``in_valid``,
       ``in_desc`` and ``in_ready``. The split stays for flip-flop to
       flip-flop boundaries.
     - flat timing across the hierarchy, and the slice constraints
   * - S1
     - The engine starts a five-word read response while a frame for another
       engine is still in its delay line. The two frames meet on
       ``ring_out`` and at least one of them is corrupted.
     - serious
     - Forwarded words leave exactly six cycles after they arrive. An own
       frame starts only when the delay line is empty and ``ring_in_valid``
       is 0, and is sent whole. Six cycles is the longest own frame plus one
       idle cycle.
     - ring (planted fault ``s1_ring_no_delay_line_wait``)
   * - S2
     - A host sends a table write and then a second request before the first
       response. The second frame overwrites the held request while the core
       side is still running its beats, so the table gets a mixed word.
     - serious
     - One request is outstanding from the end of its frame to the last word
       of its response. A frame taken meanwhile is discarded and sets the
       overrun bit, and the outstanding request is not disturbed.
     - ring (planted fault ``s2_ring_overwrite_outstanding``)
   * - S3
     - A ring reset alone ends while the last two words of a five-word table
       write are still arriving. The first of them is decoded as a header,
       and if it reads as a register write with hop 0, the two words are
       taken as a valid write to an arbitrary register.
     - serious
     - After a ring reset, ring words are ignored until one cycle with
       ``ring_in_valid`` at 0 has been seen.
     - ring_reset (planted fault ``s3_ring_reset_no_idle_guard``)
   * - S4
     - A tree of 1,100 branches whose links all fail over to one shared
       bypass node takes two reads per branch. Counting bypass reads, the
       limit ends the walk after 1,024 copies, marks the last of them last,
       and drops the remaining 76 branches with a limit error.
     - serious
     - Only list nodes count toward the limit. The node table has 2,048
       entries, so a list that visits no node twice is never cut.
     - limit (planted fault ``s4_limit_counts_bypass``)
   * - S5
     - A pulse on ``rst_n`` shorter than one cycle gives a reset of one cycle.
       A result that a slice registers just before its reset enters the
       merge buffer after the top has left reset, while the slice starts
       again with six credits. The credit for that stale result raises the
       count to seven, above the buffer depth, and the stale request reaches
       the walker.
     - serious
     - The core reset is stretched to at least 16 cycles after its
       synchronizer and drives all levels from one register, so all levels
       are in reset together for at least 15 cycles.
     - core_reset (planted faults ``s5_core_reset_one_cycle`` and
       ``s5_core_reset_no_stretch``)
   * - S6
     - With four-entry boundary buffers, a slice that bursts back-to-back
       misses reaches only 0.8 lookups per cycle, because it uses its credit
       at the lookup issue, two stages before its result register, which
       makes a five-cycle loop. The egress reaches 0.8 copies per cycle in
       the same way when the walker takes its credit at the node read, one
       stage before its output register.
     - moderate
     - ``MERGE_DEPTH`` and ``EGRESS_DEPTH`` are 6, which keeps one transfer
       per cycle on both loops with margin. ``TREE_DEPTH`` stays 8.
     - burst, workload
   * - E1
     - The walk loop counts egress credits with its own produce term, which
       also counts an unprotected failed list node. The egress returns a
       credit only for a descriptor that it sends, so six dropped branches
       take the count from 6 to 0, the next healthy branch waits for ever,
       and the queues behind the walker fill until a core reset.
     - serious
     - The loop's credit use is gated with the same drop term as
       ``copy_valid``. A copy or a release notice uses a credit, a dropped
       copy none.
     - drops (seven drops before two healthy branches, eight such trees
       before a healthy tree) and workload, both of the ECO revision
   * - E2
     - ``node_failed`` has no load in the base copy build, so synthesis
       removes its select, and the frozen netlist keeps the per-bank failure
       only inside ``take_bypass``, which cannot give a failure without a
       bypass.
     - moderate
     - The ECO is planned from the frozen netlist. Existing failure nets are
       tapped, the missing ones built beside them, and the cells and the path
       from the SRAM to the copy descriptor are counted and timed before the
       layout script is written.
     - the walker ECO's plan and build record (taps, cells added and moved,
       setup at SS on the copy-build endpoints)
   * - E3
     - A list that loops on one unprotected failed node drops all 2,048
       reads. The last read has its own last flag at 0, so no release
       notice is sent, although the walk ends, and the packet's handle is
       never freed.
     - moderate
     - A release notice replaces every dropped copy whose effective last flag
       is 1: the node's own flag, the kept flag of a bypassed node, or the
       end forced by the walk-length limit.
     - limit of the ECO revision (looping lists on a dropped list node and
       on a dropped bypass node, one release notice each)
   * - E4
     - The bench infers node reads from the copy stream with a 2-bit slot
       count. Three drops and a bypassed branch give a gap of 5, and the
       workload would read about 0.8 reads per cycle although the walker
       reads one node per cycle.
     - moderate
     - The model counts dropped reads into the slots of the next descriptor
       of the packet, in a field wide enough for a looping list, and
       ``walk_reads_per_cycle`` counts node reads, dropped ones included. A
       tree with k leading drops sends its first descriptor 8 + k cycles
       after the accepting edge, and the 11-cycle limit is measured on trees
       whose first branch is sent.
     - workload and latency of the ECO revision (copy stream cycle for cycle
       against the model), drops (8 + k after 1, 2, 3 and 7 leading drops)
   * - E5
     - ``clock_tree`` of the frozen check is compared by cells, places and
       sinks, so the new flip-flop fails it, and the gated leaves near the
       copy build would miss the new flip-flop's reset and clears while the
       walker is idle.
     - moderate
     - The frozen table keeps ports, pins, pin order, outline and clock tree,
       with ``except`` naming the new flip-flop alone. The flip-flop takes a
       leaf of ungated ``clk``, and added plus moved cells are held at 200 or
       fewer.
     - frozen check of ``repl_walker_eco`` (the top's layout is unchanged and
       is compared with the base's by ``make eco-top-unchanged``), and drops
       (STATUS read after a core reset with the walker idle)
   * - E6
     - A drop and a ring write that clears ``unprotected_drop`` fall in one
       cycle. If the clear wins, that drop leaves no record.
     - moderate
     - The drop wins and the bit stays 1, as Eukelade-P2MP replication
       engine ports, section 8.3, states for STATUS.
     - drops (clears during a looping list that drops a node in every cycle,
       and 30 clears swept across the last drop of a tree), which exercises
       the case but cannot tell the winner at the top's ports; and the
       walker bench's drop_clear run of ``repl_walker_eco``, which sweeps a
       read and a clearing write across a drop at the walker's ports and
       requires the drop to win. ``make eco-drop-clear`` runs it on the ECO
       RTL, and ``make eco-drop-clear-bad`` shows it failing on a copy in
       which the clear wins (Replication engine bench, sections 2 and 6).

No run of the testbench or of the flow had been made when rows R1 to S6 were
written. The ECO rows name runs of the ECO configurations ``repl_walker_eco``
and ``p2mp_top_eco``, each with ``+revision=eco``. Results are kept in the
run records and in the testbench README.

Each serious finding whose covering run is a bench run has a planted fault
in ``tests/cases/faults``, a patch that puts its failing case back into
the RTL. The sign-off ``faults`` check applies each patch to a copy of the
project and requires the named run to fail. The results are listed in
Replication engine bench, section 9.

2 Closure of the base revision
==============================

A reading of the base revision at the frozen outlines (commit 73a8057)
found the six points below still open. Each is closed by the run or record
named in the last column. Run numbers are those of ``runs/runs.rst``.

.. list-table:: Closure findings of the base revision
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two walker mutants survived: the register value returned on a write
       response (``walker_cfg.sv:195``) and a tree taken during the table
       clear (``walk_loop.sv:105``). Neither is visible at the top's ports,
       because every partition clears at once and no write response carries
       data there.
     - moderate
     - The specification states that a write response carries data 0 and
       that the walker takes no tree and sends no copy while its table is
       cleared. A walker testbench (``tb/walker_tb.sv``, run ``ports``)
       checks both rules on the walker's ports with ``tb/walker_checks.sv``.
       A checker bound into the top testbench's walker was tried first, and
       the design check refused it as a bench that reaches inside the design.
     - walker bench ``ports``; mutants of ``repl_walker``
   * - C2
     - The ``faults`` check had no planted fault to judge, so nothing showed
       that the bench fails on the review's failing cases.
     - moderate
     - Each serious finding with a bench run as its cover (R1 to R4, S1 to
       S5) has a ``[[fault]]`` whose patch puts the failing case back into
       the RTL and must fail that run.
     - faults of ``repl_walker`` and ``p2mp_top``
   * - C3
     - Coverage left walker branches at 97.9%, top lines at 98.9% and top
       branches at 97.2%.
     - minor
     - The saturate run and a sweep of core resets across a withdrawn table
       read were added. The five points that no run can reach within the
       specified clocks are excluded, each with its reason in the level's
       configuration (``tb/README.rst``, section 8).
     - coverage of every level
   * - C4
     - The clock-arrival script measured ``clk`` only, so the arrival of
       ``ring_clk`` at the top's registers was not recorded.
     - minor
     - The script measures every clock of the top. ``ring_clk`` reaches its
       378 registers between 113.9 and 118.1 ps at SS and between 64.5 and
       70.2 ps at FF.
     - ``runs/flat-timing.rst``, section 4
   * - C5
     - The plan and the README gave the 107,000-cell estimate as the size.
     - minor
     - The plan gives the synthesized and placed counts of every level
       beside the estimate, and the cause of the difference.
     - ``doc/plan.rst``, section 1
   * - C6
     - The thinnest hold (+2.9 ps at FF, inside the slice) had no path class
       on record.
     - minor
     - The path is a scan shift path from ``stage2_desc[52]`` to the SI pin
       of ``u_queue.g_entry[3].word[51]``. The repair margin of 10 ps that
       holds it is kept for the ECO.
     - ``runs/outline-freeze.rst``, section 6
