.. ==========================================================================
.. runs.rst
.. Table of the layout and sign-off runs
.. ==========================================================================

====
Runs
====

1 Run table
===========

Each run that reached a layout stage is listed below with the commit of its
inputs. Slack is in ps at the slow corner (SS) for setup and at the fast
corner (FF) for hold. Overflow is the global router's real overflow, and the
DRC count is that of the router's checker after detailed routing. Area is the
standard-cell area without macros, in um2. A dash marks a figure that the
stage does not give.

.. table:: Runs

   ==== ============ ========= ============= ========== ===== ====== ======== ====== ======= ==========================
   No.  Level        Commit    Stage reached WNS        TNS   Hold   Overflow DRC    Area    Record
   ==== ============ ========= ============= ========== ===== ====== ======== ====== ======= ==========================
   1    all          922ff2f   synthesis     see record --    --     --       --     see rec trial-synthesis.rst
   2    repl_walker  98fd20c   placement     +124       0     --     --       --     660     trial-placement.rst
   3    lsp_slice    98fd20c   placement     +219       0     --     --       --     776     trial-placement.rst
   4    p2mp_top     98fd20c   placement     +122       0     --     --       --     1,142   trial-placement.rst
   5    repl_walker  71c130a   sign-off      +170       0     +3.0   0        0      926     partition-signoff.rst
   6    lsp_slice    37ef61a   sign-off      +213       0     +6.5   0        0      1,414   partition-signoff.rst
   7    p2mp_top     71c130a   global route  +62        --    -19.5  0 (1)    --     --      top-route.rst
   8    p2mp_top     50f6b2b   sign-off      +81.3      0     -2.5   0        1      1,971   top-route.rst
   9    p2mp_top     835affc   sign-off      +80.1      0     +11.5  0        1      2,035   top-route.rst
   ==== ============ ========= ============= ========== ===== ====== ======== ====== ======= ==========================

(1) No real overflow, but 15,948 tracks over the adjusted capacity on 10,285
gcell edges of the channel between slices and walker, and the detailed route
stopped (run 7).

The figures that ``signoff run --record`` keeps are in ``signoff.csv``.
