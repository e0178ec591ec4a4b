.. ==========================================================================
.. flat-timing.rst
.. Flat timing and clock arrival across the hierarchy
.. ==========================================================================

=======================================
Flat timing across the hierarchy
=======================================

1 Inputs
========

``make flat-timing clock-skew`` (``timing/``) links each level's final
netlist into one design, joins the top's and the partitions' sign-off
parasitics, and times it with the top's SDC of each mode at SS and FF. The
run below is of commit ea1ca8d: the partitions from their whole runs 13 and
14 (``build/signoff/LEVEL-full``), the top from its first whole run 15, kept
in ``build/signoff-keep/p2mp_top-full`` (``FLAT_TOP_DIR``) while the top's
run was repeated on the same layout. The bad-input runs failed as they
must: the missing walker SPEF and the stopped clock.

2 Whole design
==============

.. table:: Flat worst slack (ps), commit ea1ca8d

   ======= ======= ============ ========== ============ ==========
   Mode    Corner  Setup WNS    Setup TNS  Hold WNS     Hold TNS
   ======= ======= ============ ========== ============ ==========
   func    SS      +148.2       0          +10.5        0
   func    FF      +345.7       0          +2.9         0
   shift   SS      +6,385.3     0          +10.5        0
   shift   FF      +6,622.0     0          +2.9         0
   ======= ======= ============ ========== ============ ==========

The worst setup path of mode func at SS is the walker's loop from one node
bank to another (+148.2 ps, the walker's own run read +148.2 ps). The worst
hold at FF (+2.9 ps) is inside a slice, as in the slice's own run.

3 Paths across partition boundaries
===================================

.. table:: Worst slack of each crossing, mode func (ps, setup/hold)

   ================= ============= ============= ===========================================================
   Crossing          SS            FF            Worst setup path at SS
   ================= ============= ============= ===========================================================
   top to slice      381.6 / 126.9 733.5 / 52.6  ``u_core_reset.core_rst_n`` to ``u_slice3/rst_q``
   slice to top      243.2 / 62.9  594.2 / 33.1  ``u_slice0/u_result.res_valid`` to ``u_merge.tree_data[38]``
   top to walker     643.1 / 136.0 879.5 / 62.7  ``u_merge.tree_data[37]`` to the walker's tree queue
   walker to top     528.6 / 74.4  809.7 / 31.3  ``u_walker/u_walker_cfg.cfg_rsp_valid`` to ``u_ring.u_cross.ack``
   port to slice     194.2 / 10.5  358.2 / 8.0   ``scan_in[15]`` to ``u_slice3`` ingress queue
   slice to port     387.7 / 132.4 488.2 / 74.9  ``u_slice2/u_queue.in_ready`` to ``ing2_ready``
   port to walker    420.6 / 63.6  527.9 / 29.9  ``scan_in[19]`` to ``u_walker/u_walk_loop.list_count[1]``
   walker to port    835.3 / 148.5 932.0 / 71.6  walker tree queue to ``scan_out[16]``
   ================= ============= ============= ===========================================================

The thinnest hold across a boundary is 8.0 ps at FF from ``ing3_desc[10]``
into the slice's ingress queue; the thinnest between levels is 31.3 ps at
FF from ``u_walker/u_copy_build.copy_desc[44]`` to ``u_egress.egr_desc[44]``.

4 Clock arrival
===============

.. table:: Arrival of clk at the registers of each level (ps, min/max/mean), mode func

   ========== ===================== =====================
   Level      SS                    FF
   ========== ===================== =====================
   top        350.6 / 383.4 / 363.2 211.6 / 240.9 / 221.4
   u_slice0   326.7 / 350.2 / 345.0 204.7 / 220.0 / 215.4
   u_slice1   323.6 / 347.0 / 341.9 201.5 / 216.8 / 212.3
   u_slice2   324.7 / 348.1 / 343.0 201.9 / 217.1 / 212.6
   u_slice3   330.1 / 353.6 / 348.5 207.4 / 222.7 / 218.1
   u_walker   328.1 / 348.0 / 336.7 204.0 / 216.0 / 208.3
   ========== ===================== =====================

Across the hierarchy the arrivals of ``clk`` spread over 59.8 ps at SS
(323.6 to 383.4 ps) and 39.4 ps at FF; the top's own registers arrive latest.

``ring_clk`` clocks only the top's ring registers (the ring port and the
ring side of the crossing), so it has no partition rows. Its arrival below
was measured by the same script, extended to every clock, on the layouts
and parasitics of ea1ca8d (runs 13 to 15).

.. table:: Arrival of ring_clk at the top's registers (ps), mode func

   ======= ====== ======= ======= ======= =======
   Corner  Pins   Min     Max     Mean    Spread
   ======= ====== ======= ======= ======= =======
   SS      378    113.9   118.1   116.2   4.2
   FF      378    64.5    70.2    68.6    5.6
   ======= ====== ======= ======= ======= =======

Its tree is short (about 116 ps at SS against 363 ps for ``clk`` at the
top), and the two clocks are asynchronous, so their arrivals are not
compared.
