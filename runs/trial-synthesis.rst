.. ==========================================================================
.. trial-synthesis.rst
.. First synthesis of every level and the queue depth
.. ==========================================================================

=================
Trial synthesis
=================

The first synthesis of the full RTL ran at commit 922ff2f, at the slow
corner with the functional constraints, the partitions on their own and the
top with both partitions as black boxes. Its counts come from
``build/LEVEL/synth_counts.txt``.

.. table:: First synthesis, INGRESS_DEPTH 16

   ============ ====== ===== ======= ===== ====== ============= =========
   Level        Cells  Logic Buffers Flops Gates  Cell area um2 Estimate
   ============ ====== ===== ======= ===== ====== ============= =========
   lsp_slice    4,188  2,017 589     1,553 25     776           19,000
   repl_walker  4,179  2,374 670     1,115 16     660           21,000
   p2mp_top     6,042  1,931 1,225   2,840 41     1,142         10,000
   ============ ====== ===== ======= ===== ====== ============= =========

The engine came to 26,973 cells against the estimate of 107,000. The
estimate took 0.12 um2 a cell, while the netlists average 0.16 to 0.19 um2,
and it counted about four times the logic that the function needs: the
queues, buffers and tables are flip-flop arrays of the specified depths, and
the match, walk and ring logic are narrow.

The ingress queue depth moves size most, so ``INGRESS_DEPTH`` was set to 24,
the largest accepted value (commit 9a797ba). At depth 24 a slice has 5,123
cells (2,067 flops, 959 um2), still far from 19,000. No logic was added to
reach the estimate. The floorplans are derived from the trial netlists
instead (``trial-placement.rst``).

After synthesis, with wires estimated from fan-out, the slice met timing
with +80 ps and the top with +276 ps. The walk loop missed by 25 ps: its
worst endpoint was the banks' chip enable, 17 logic levels after the read
data, while the address endpoints had about +65 ps. Placement with repair
took the loop to +141 ps (run 2).
