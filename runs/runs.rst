Runs
====

One row per run that decided something. Timing is at SS for setup and FF for
hold, from the flow's own report at the stage reached. Area is standard-cell
area without macros.

=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================
Run    Commit    Stage       WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)  Decided
=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================
r01    f8bb938   placement   -4.68     -7.89      -9.95     n/a       n/a    8,941       adder map, window 64
=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================

Records: :doc:`r01_first_placement`.
