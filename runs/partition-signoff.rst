.. ==========================================================================
.. partition-signoff.rst
.. Routed partitions and their whole sign-off runs
.. ==========================================================================

====================
Partition sign-off
====================

Both partitions were taken through clock tree, routing and GDS, and then
through whole ``signoff run`` passes, one at a time.

The walker (run 5, ``build/signoff/repl_walker-full``, inputs of commit
71c130a) gave SIGNOFF PASS with 27 checks. The slice's first whole run
failed two checks, both configuration faults: ``structure`` on the unread
``test_mode`` input, which the slice does not use, and ``sdc`` because the
600 ps entries of ``in_valid``, ``in_desc`` and ``in_ready`` came after the
general port entry, which they may only tighten. The input was listed under
``[[allow]]`` with its reason and the entries were reordered. The second
whole run (run 6, commit 37ef61a) passed every check but ``record``, whose
bench cycle count (20,956) differed from the figure recorded by an earlier
run of a bench then being extended (21,543). The record is renewed once
that bench lands.

.. table:: Routed partitions

   ===================== =============== ===============
   Figure                repl_walker     lsp_slice
   ===================== =============== ===============
   Setup slack, SS       +170 ps         +213 ps
   Hold slack, FF        +3.0 ps         +6.5 ps
   Clock skew            22.6 ps         11.0 ps
   Clock latency, mean   151 ps          169 ps
   Utilization           57.1%           57.5%
   Cell area             926 um2         1,414 um2
   IR drop               0.36%           0.16%
   Router violations     0               0
   Mutants caught        96.7% / 95.0%   96.7% / 100%
   Lines / branches      100% / 97.9%    100% / 100%
   Outline               205.956 x 56.16 68.742 x 179.28
   ===================== =============== ===============

The SRAM clock pins were kept on the tree builder's tree. Moving them to the
nearest register leaves spread their arrival over 69 to 239 ps, against
165 to 179 ps at the registers, and cost about 80 ps of setup. Setup and
hold were repaired over both modes at SS and FF, with a 10 ps hold margin
that took about 1,000 hold buffers in each partition. Hold at FF is thin in
the walker (+3.0 ps), and flat timing across the hierarchy may read it a few
ps worse.

Both partitions end above the 56% utilization of the specification, the
walker by 1.1 and the slice by 1.5 points, because hold buffers and repair
grew the cell area by more than the 20% allowance of the outline (the
walker's from 660 um2 after synthesis to 926 um2). The outline is re-derived
from the routed cell areas at RTL freeze (done at commit ea1ca8d, see
``outline-freeze.rst``).
