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
=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================

Records: :doc:`r01_first_placement`, :doc:`r02_clock_tree_and_global_route`.

Clock-tree figures are after repair. The global-route row of ``r04`` is its
repair's state when the run was stopped. ``r02`` ran the RTL of ``f8bb938`` with clock-tree scripts
that stitched the chains before the tree, which the committed flow no longer
does. ``r03`` ran the same RTL with the flow of ``9ffcde9``.
