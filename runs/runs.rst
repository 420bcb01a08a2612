Runs
====

One row per run that decided something. Timing is at SS for setup and FF for
hold, from the flow's own report at the stage reached. Area is standard-cell
area without macros.

=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================
Run    Commit    Stage       WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)  Decided
=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================
r01    f8bb938   placement   -4.68     -7.89      -9.95     n/a       n/a    8,941       adder map, window 64
r02    f8bb938   global rte  -78.4     -15,602    -196.7    0         n/a    n/a         stitch by tree leaf
r03    9ffcde9   clock tree  -26.5     -2,346     -7.3      n/a       n/a    n/a         3,151 hold buffers
r04    c6fa78f   clock tree  -53.6     -12,422    5.1       n/a       n/a    n/a         realigner write control
r04    c6fa78f   global rte  -70.4     -15,272    n/a       0         n/a    n/a         stopped, not converging
r05    c6fa78f   clock tree  -53.6     -12,422    5.1       n/a       n/a    n/a         repeats r04, stopped
r06    15a128d   placement   0.0       0.0        n/a       n/a       n/a    n/a         egress select module
r06    15a128d   clock tree  2.6       0.0        4.4       n/a       n/a    n/a         2,756 hold buffers
r06    15a128d   global rte  -76.8     -1,431.5   -36.3     0         n/a    11,311      tree skew on GR
r06    15a128d   sign-off    -44.3     -637.1     -16.7     0         0      11,311      first full pass
=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================

Records: :doc:`r01_first_placement`, :doc:`r02_clock_tree_and_global_route`,
:doc:`r06_first_full_pass`.

Clock-tree figures are after repair. The global-route row of ``r04`` is its
repair's state when the run was stopped. ``r02`` ran the RTL of ``f8bb938`` with clock-tree scripts
that stitched the chains before the tree, which the committed flow no longer
does. ``r03`` ran the same RTL with the flow of ``9ffcde9``. ``r05`` ran the RTL
of ``c6fa78f`` with the flow of ``15a128d`` at ``NUM_CORES=4`` and was stopped
in global routing. ``r06`` ran ``15a128d`` at ``NUM_CORES=8``; its global-route
row is after the bounded repair, with the placed cell area that
``scripts/check_floorplan.py`` reads from that database. Its sign-off row is
the sign-off command's run on the routed database before the ECO; DRC counts
the judged rules only.
