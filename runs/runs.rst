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
   10   lsp_slice    d86ca44   sign-off      +213       0     +6.5   0        0      1,414   outline-freeze.rst
   11   p2mp_top     (2)       route         +130.0 (3) --    +9.8   0        4      --      outline-freeze.rst
   12   p2mp_top     (2)       route         +109.8 (3) --    +8.4   0        314    --      outline-freeze.rst
   13   lsp_slice    ea1ca8d   sign-off      +216.7     0     +2.9   0        0      1,381   outline-freeze.rst
   14   repl_walker  ea1ca8d   sign-off      +148.2     0     +7.0   0 (4)    0      918     outline-freeze.rst
   15   p2mp_top     ea1ca8d   sign-off      +163.4     0     +9.9   0 (4)    0      2,054   outline-freeze.rst
   16   walker ECO   45044f1   sign-off (5)  +56.4      0     +7.6   0        0      921     release-1.0.rst
   17   top ECO      45044f1   sign-off (5)  +163.4     0     +9.9   0 (4)    0      2,054   release-1.0.rst
   18   lsp_slice    45044f1   release       +216.7     0     +2.9   0        0      1,381   release-1.0.rst
   19   repl_walker  45044f1   release       +148.2     0     +7.0   0 (4)    0      918     release-1.0.rst
   20   p2mp_top     45044f1   release       +163.4     0     +9.9   0 (4)    0      2,054   release-1.0.rst
   21   walker ECO   45044f1   release       +56.4      0     +7.6   0        0      921     release-1.0.rst
   22   top ECO      45044f1   release       +163.4     0     +9.9   0 (4)    0      2,054   release-1.0.rst
   23   lsp_slice    34c61cc   sign-off      +216.7     0     +2.9   0        0      1,381   post-release.rst
   24   repl_walker  34c61cc   sign-off      +148.2     0     +7.0   0 (4)    0      918     post-release.rst
   25   p2mp_top     34c61cc   sign-off      +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   26   walker ECO   34c61cc   sign-off      +56.4      0     +7.6   0        0      921     post-release.rst
   27   top ECO      34c61cc   sign-off      +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   28   repl_walker  40dabec   sign-off      +148.2     0     +7.0   0 (4)    0      918     post-release.rst
   29   walker ECO   40dabec   sign-off      +56.4      0     +7.6   0        0      921     post-release.rst
   30   repl_walker  c212807   sign-off      +148.2     0     +7.0   0 (4)    0      918     post-release.rst
   31   walker ECO   c212807   sign-off      +56.4      0     +7.6   0        0      921     post-release.rst
   32   lsp_slice    66865b1   release       +216.7     0     +2.9   0        0      1,381   post-release.rst
   33   p2mp_top     66865b1   release (6)   +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   34   repl_walker  ef91b85   release       +148.2     0     +7.0   0 (4)    0      918     post-release.rst
   35   walker ECO   ef91b85   release       +56.4      0     +7.6   0        0      921     post-release.rst
   36   p2mp_top     ef91b85   release       +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   37   top ECO      ef91b85   release       +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   38   lsp_slice    6a5d250   release (7)   +216.7     0     +2.9   0        0      1,381   post-release.rst
   39   repl_walker  6a5d250   release (7)   +148.2     0     +7.0   0 (4)    0      918     post-release.rst
   40   p2mp_top     6a5d250   release (7)   +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   41   walker ECO   6a5d250   release (7)   +56.4      0     +7.6   0        0      921     post-release.rst
   42   top ECO      6a5d250   release (7)   +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   43   lsp_slice    b476dfd   release (8)   +216.7     0     +2.9   0        0      1,381   post-release.rst
   44   repl_walker  b476dfd   release (8)   +148.2     0     +7.0   0 (4)    0      918     post-release.rst
   45   p2mp_top     b476dfd   release (8)   +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   46   walker ECO   b476dfd   release (8)   +56.4      0     +7.6   0        0      921     post-release.rst
   47   top ECO      b476dfd   release (8)   +163.4     0     +9.9   0 (4)    0      2,054   post-release.rst
   48   lsp_slice    e69ffb4   release (9)   +226.2     0     +4.2   0 (10)   0      1,404   port-reset.rst
   49   repl_walker  e69ffb4   release (9)   +148.2     0     +7.0   0 (4)    0      918     port-reset.rst
   50   p2mp_top     e69ffb4   release (9)   +157.2     0     +8.3   0 (10)   0      2,022   port-reset.rst
   51   walker ECO   e69ffb4   release (9)   +56.4      0     +7.6   0        0      921     port-reset.rst
   52   top ECO      e69ffb4   release (9)   +157.2     0     +8.3   0 (10)   0      2,022   port-reset.rst
   53   lsp_slice    8c3aeea   release (11)  +212.1     0     +7.6   0 (12)   0      1,383   cfg-reset.rst
   54   repl_walker  8c3aeea   release (11)  +167.0     0     +0.6   0 (12)   0      903     cfg-reset.rst
   55   p2mp_top     8c3aeea   release (11)  +153.3     0     +9.3   0 (12)   0      2,029   cfg-reset.rst
   56   walker ECO   8c3aeea   release (11)  +86.9      0     +1.0   0        0      909     cfg-reset.rst
   57   top ECO      8c3aeea   release (11)  +153.3     0     +9.3   0 (12)   0      2,029   cfg-reset.rst
   ==== ============ ========= ============= ========== ===== ====== ======== ====== ======= ==========================

(1) No real overflow, but 15,948 tracks over the adjusted capacity on 10,285
gcell edges of the channel between slices and walker, and the detailed route
stopped (run 7).

(2) The frozen partitions of ea1ca8d with the abstracts of 50f6b2b (run 11)
and with notches beside every edge pin (run 12).

(3) Setup and hold from the router's own timing after the route stage, not
from a sign-off run.

(4) No gcell edge without free tracks; 12 tracks (walker) and 20,344 tracks
(top) over the adjusted capacity.

(5) Whole run with ``--record``, which wrote the ECO levels' rows of
``signoff.csv``. "walker ECO" is ``repl_walker_eco`` and "top ECO"
``p2mp_top_eco``.

(6) SIGNOFF FAIL on power, ir, levels and record alone, because the
walker's report had been emptied by a stopped run; every other check
passed, and run 36 repeated it (``post-release.rst``, section 8).

(7) One ``make THREADS=8 RELEASE=--release signoff`` on a build that make
had made again from committed files, the build folder having been found
empty (``post-release.rst``, section 10). Run 42 is SIGNOFF FAIL on its
frozen item alone.

(8) One ``make THREADS=8 RELEASE=--release signoff`` in a fresh clone of
b476dfd whose build folder began empty, after make had built both
revisions from committed files (``post-release.rst``, section 13). Run 47
is SIGNOFF FAIL on its frozen item alone.

(9) One ``make THREADS=8 RELEASE=--release signoff`` on the layout that
the flow made from the RTL fix of the port flags at the start of a core
reset (``port-reset.rst``). Run 52 is SIGNOFF FAIL on its frozen item
alone.

(10) No gcell edge without free tracks; 12 tracks (slice) and 16,627
tracks (top) over the adjusted capacity.

(11) One ``make THREADS=8 RELEASE=--release signoff`` in a fresh clone of
8c3aeea whose build folder began empty, on the layout that the flow made
from the fix of the configuration ports at the start of a partition reset
(``cfg-reset.rst``). Run 57 is SIGNOFF FAIL on its frozen item alone.

(12) No gcell edge without free tracks; 18 tracks (slice), 11 tracks
(walker) and 19,055 tracks (top) over the adjusted capacity.

Flat timing across the hierarchy at ea1ca8d is in ``flat-timing.rst``, and
that of both revisions at 45044f1 in ``release-1.0.rst`` and at 34c61cc in
``post-release.rst``.

The figures that ``signoff run --record`` keeps are in ``signoff.csv``.
