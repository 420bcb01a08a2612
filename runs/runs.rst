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
r07    1f1c3c4   clock tree  2.6       0.0        4.4       n/a       n/a    n/a         repeats r06
r07    1f1c3c4   global rte  -94.4     -4,547.1   -13.1     0         n/a    n/a         slew repair after hold
r07b   1f1c3c4   global rte  n/a       n/a        n/a       70        n/a    n/a         clock on M5-M7, dropped
r07c   1f1c3c4   clock tree  1.1       0.0        6.7       n/a       n/a    n/a         20 um clusters, dropped
r07    1f1c3c4   final       -93.9     -3,387.8   -14.0     0         0      n/a         routed in 8 iterations
r07    1f1c3c4   sign-off    -93.9     -3,384     -14.0     0         n/a    n/a         stopped, 18 checks
r08    8873617   clock tree  4.6       0.0        -33.0     n/a       n/a    n/a         read reuse, 2,052 hold b.
r08    8873617   global rte  -34.8     -583.4     -23.4     0         n/a    n/a         2,976 hold buffers
r08b   8873617   clock tree  4.7       0.0        -33.0     n/a       n/a    n/a         read-data gates, dropped
r08    8873617   final       -19.9     -243.4     -8.1      0         0      n/a         routed in 7 iterations
r09    2debd89   global rte  -51.6     -1,952.2   -62.0     0         n/a    n/a         3,283 hold buffers
r09    2debd89   final       -47.7     -717.9     -31.7     0         0      n/a         routed in 5 iterations
r09    c2e7977   ECO final   -3.2      -12.1      -21.2     0         0      n/a         full reroute, 6 clock splits
r09    c2e7977   sign-off    -3.2      -12.1      -21.2     0         0      11,514      first make signoff, FAIL
r10a   9383ab2   global rte  n/a       n/a        n/a       n/a       n/a    n/a         tree moves 54 ps on GR
r10b   9383ab2   global rte  n/a       n/a        n/a       n/a       n/a    n/a         clock layers, no change
r10c   9383ab2   global rte  n/a       n/a        n/a       n/a       n/a    n/a         measured wire, 30 ps
r10d   16ed49d   clock tree  4.6       0.0        -33.0     n/a       n/a    n/a         latest-first, 1,844 h.b.
r10d   16ed49d   global rte  n/a       n/a        n/a       n/a       n/a    n/a         DPL-0036, dropped
r10    7d6b7a3   clock tree  7.6       0.0        -0.0      n/a       n/a    n/a         3,440 hold buffers
r10    7d6b7a3   global rte  n/a       n/a        n/a       n/a       n/a    n/a         DPL-0036, stopped
r10e   16ed49d   ECO final   3.5       0.0        -21.1     0         0      n/a         clock wires kept
r10e   16ed49d   sign-off    3.5       0.0        -21.1     0         n/a    n/a         slack, electrical only
r10f   16ed49d   ECO final   9.6       0.0        8.7       0         0      n/a         2nd round from r10e
r10f   16ed49d   sign-off    6.3       0.0        8.7       0         n/a    n/a         slack passes
e12    cf655ee   ECO repair  10.7      0.0        10.0      n/a       n/a    n/a         estimates, not routed
r11    1b49c27   final       -47.7     -717.9     -31.7     0         0      n/a         repeats r09 exactly
r11    cf655ee   ECO final   3.6       0.0        0.5       0         0      n/a         estimates, 28 upsized
r11    cf655ee   sign-off    3.6       0.0        0.5       0         0      11,533      release 1.0, FAIL
r12a   n/a       clock tree  n/a       n/a        n/a       n/a       n/a    n/a         gates on flops, 150 ps
r12b   n/a       clock tree  n/a       n/a        n/a       n/a       n/a    n/a         unit regions, 174 ps
r12c   n/a       clock tree  n/a       n/a        n/a       n/a       n/a    n/a         placement regions, 45 ps
r12c   n/a       global rte  n/a       n/a        n/a       n/a       n/a    n/a         one flop 87 ps late
r12d   n/a       clock tree  n/a       n/a        n/a       n/a       n/a    n/a         clones >= 4, 63 ps
r12d   n/a       global rte  n/a       n/a        n/a       n/a       n/a    n/a         same flop 130 ps late
r12e   n/a       clock tree  n/a       n/a        n/a       n/a       n/a    n/a         two-pass balance, 71 ps
r12    4e8f83f   clock tree  -1.3      -1.5       7.5       n/a       n/a    n/a         1,700 hold buffers
r12    4e8f83f   global rte  -302.2    -80,914.7  -4.0      0         n/a    n/a         before repair; lost
r13    e8ff4d0   clock tree  -1.3      -1.5       7.5       n/a       n/a    n/a         repeats r12 exactly
r13    e8ff4d0   global rte  -69.1     -4,291.9   8.0       0         n/a    n/a         1,943 hold buffers
r13    e8ff4d0   final       -72.8     -5,973.4   1.9       0         0      n/a         hold met before ECO
r13    e8ff4d0   ECO repair  -25.7     n/a        n/a       n/a       n/a    n/a         out_ready; DRT-1231
r13    a5aae61   ECO repair  4.8       0.0        10.0      n/a       n/a    n/a         pads by leaf; route 4 h
r13    a5aae61   ECO final   -16.0     -197.7     8.3       n/a       0      n/a         finish_valid; 2 slew
r13    4d72034   sign-off    -16.05    -183       n/a       n/a       0      n/a         OPEN slack, electrical
r13    af47361   ECO2 repr   15.0      0.0        10.0      n/a       n/a    n/a         2,262 nets dropped
r13    af47361   ECO2 final  -10.6     -26.3      9.6       n/a       0      n/a         route lost 25.6 ps
r13    af47361   sign-off    -10.64    -26.3      5.4       n/a       0      11,422      slew and cap pass
r14    5773cbc   clock tree  5.5       0.0        5.5       n/a       n/a    n/a         tree-walk stitch; 648
r14    5773cbc   global rte  -127.6    -2,051.2   9.7       0         n/a    n/a         719 hold buffers
r15    dc294c0   global rte  1.7       0.0        10.1      0         n/a    n/a         recovery passes
r15    dc294c0   final       -26.6     -717.6     -15.5     0         0      n/a         ECO not run
r16    92f8176   final       -26.6     -717.6     -15.5     0         0      n/a         empty folder, repeats r15
r16a   92f8176   ECO1 repr   -75.1     -4,215.4   10.0      n/a       n/a    n/a         margin 20, stopped
r16b   92f8176   ECO1 repr   -36.2     -2,768.6   10.0      n/a       n/a    n/a         margin 20, no cloning
r16c   92f8176   ECO1 repr   7.5       0.0        10.0      n/a       n/a    n/a         margin 10, kept
r16    016264c   ECO1 final  -4.9      -30.3      3.1       n/a       n/a    n/a         route lost 12.4 ps
r16    016264c   ECO2 repr   6.2       0.0        10.2      n/a       n/a    n/a         787 nets dropped
r16    016264c   ECO2 final  5.7       0.0        7.3       n/a       0      n/a         route lost 0.5 ps
r16    016264c   sign-off    8.95      0.0        1.38      n/a       0      11,269      every check item passes
r16    0b2e969   sign-off    8.95      0.0        1.38      n/a       0      11,269      PASS, checks pass
r17a   0b2e969   ECO1 repr   7.5       0.0        10.0      n/a       n/a    n/a         through-pin drop
r17    0b2e969   ECO1 final  -3.1      -18.3      3.2       n/a       0      n/a         cell-edge drop, no 1231
r18a   b443388   clock tree  -1.3      -1.3       7.7       n/a       n/a    n/a         repaired RTL, 508 a chain
r18    36dd129   clock tree  0.6       0.0        9.3       n/a       n/a    n/a         trimmed, 1,092 hold buf.
r18    36dd129   global rte  -124.6    -497.8     10.0      0         n/a    n/a         list_last to a gate, stop
r19    83e13ac   clock tree  -6.1      -6.1       9.2       n/a       n/a    n/a         registered gate enables
r19    83e13ac   global rte  0.3       0.0        10.0      0         n/a    n/a         835 hold buffers
r19    83e13ac   final       -26.7     -313.2     -1.7      0         0      n/a         base, routed in 8 iterations
r19    83e13ac   ECO1 final  -29.4     -2,234.2   2.3       n/a       0      n/a         out_ready net rerouted
r19    83e13ac   ECO2 final  14.0      0.0        9.7       n/a       0      n/a         45 skew pads on top_e
r19    1eba0ec   sign-off    13.3      0.0        9.7       n/a       0      11,769      PASS; check-clock fails
r20    a5497c8   clock tree  n/a       n/a        n/a       n/a       n/a    n/a         apb gate untreed, stopped
r20    2c6df51   clock tree  0.6       0.0        8.2       n/a       n/a    n/a         719 hold buffers
r20    2c6df51   global rte  -0.2      -0.2       10.0      0         n/a    n/a         791 hold buffers
r20    2c6df51   final       -32.7     -4,351.0   -2.4      0         0      n/a         realigner path
r20    2c6df51   ECO1 final  -0.1      -0.1       5.9       n/a       0      n/a         out_ready tree again
r20    2c6df51   ECO2 final  0.2       0.0        4.4       n/a       0      n/a         821 hold buffers
r20    2c6df51   sign-off    2.1       0.0        4.2       n/a       0      12,395      PASS; 2 items open
r21    77662d7   global rte  -11.6     -27.4      10.1      0         n/a    n/a         34 scan pairs, not routed
r22    82672b2   clock tree  -0.4      -0.5       9.0       n/a       n/a    n/a         771 hold buffers
r22    82672b2   global rte  -93.9     -1,563.4   10.1      0         n/a    n/a         recovery stopped, pass 1
r22    82672b2   final       -77.0     -1,688.3   1.5       0         0      n/a         realigner rotation tree
r22    82672b2   ECO1 final  -12.2     -34.0      8.5       n/a       0      n/a         same tree
r22    82672b2   ECO2 final  -5.5      -5.5       9.7       n/a       0      n/a         798 hold buffers
r22    82672b2   sign-off    -5.5      -5.5       2.2       n/a       0      12,601      FAIL on slack; 3 open
r22    e7e21d6   ECO3 final  5.9       0.0        9.7       n/a       n/a    n/a         125 cells to LVT
r22    e7e21d6   sign-off    2.5       0.0        2.2       n/a       0      12,601      PASS; 2 items open
=====  ========  ==========  ========  =========  ========  ========  =====  ==========  ======================

Records: :doc:`r01_first_placement`, :doc:`r02_clock_tree_and_global_route`,
:doc:`r06_first_full_pass`, :doc:`r07_second_pass`, :doc:`r08_read_reuse`,
:doc:`r09_make_signoff`, :doc:`r10_clock_tree_and_eco`, :doc:`r11_release`,
:doc:`r12_clock_tree_by_region`, :doc:`r13_make_signoff`,
:doc:`r14_tree_walk_stitch`, :doc:`r15_global_route_recovery`,
:doc:`r16_rebuild`, :doc:`r17_eco_route`, :doc:`r18_repairs`, :doc:`r19_registered_last`.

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

``r07`` ran the flow of ``1f1c3c4`` on the frozen RTL at ``NUM_CORES=8`` (7
for global routing, 10 for detailed routing). Its final row is the flow's
report on the extracted parasitics. Its sign-off run and its ECO did not
complete (see the record). ``r07b`` and ``r07c`` started from the placement
of ``r07``, ``r08b`` from that of ``r08``; ``r08`` ran the RTL of the second
review at ``NUM_CORES=4`` to global routing and at 12 from detailed routing
on.

``r09`` is one ``make signoff`` call at ``NUM_CORES=12`` from an empty build
folder: the flow of ``2debd89`` to GDS, then the ECO scripts of ``c2e7977``,
which were checked out into its tree before its ECO stage began. Its sign-off
row is the sign-off command's run on the ECO's database, with the cell area
that the command reports.

``r10a`` to ``r10d`` started from the placement of ``r09`` at
``NUM_CORES=4``, without the ECO. ``r10a`` to ``r10c`` built the tree without
its repair and routed it globally without repair; their rows compare the
register latency after the tree with that on global routes. ``r10`` is a
``make signoff`` call from an empty build folder at ``16ed49d``, stopped in
the tree stage and called again at ``7d6b7a3``, whose change touched the tree
stage only. ``r10e`` is the ECO of ``16ed49d`` on the routed base database of
``r09`` at 8 threads; its sign-off row is ``--only slack,electrical``.
``r10f`` is a second round of that ECO on the database of ``r10e``
(``ECO_FROM``) at 12 threads; its sign-off row is the whole command.

``e12`` ran the ECO's repair on the routed base of ``r09`` at 4 and 12
threads while its scripts were written, and was stopped each time before its
detailed route; its row is the version of ``cf655ee``. ``r11`` is release
1.0: ``make final`` from an empty build folder at ``1b49c27``, then
``make signoff`` at ``cf655ee``, whose changes touch the ECO only, at
``NUM_CORES=12``. Its final row is the base variant's final report, equal to
``r09``'s; its sign-off row is the whole command with ``--record``.

``r12a`` to ``r12e`` built trees with probe scripts that are not committed
on the placement of ``r09`` at ``NUM_CORES=4``, without the tree stage's
repair; their rows give the spread of register clock latency on the tree's
estimate, and for ``r12c`` and ``r12d`` what global routes without repair
did to it (``runs/r12_clock_tree_by_region.rst``). ``r12`` is a
``make signoff`` call at ``NUM_CORES=12`` in a clean checkout: synthesis,
floorplan and placement at ``3370e32``, the tree from ``4e8f83f`` on. The
machine that ran it was replaced during its global-route repair, so its
global-route row is before that repair. ``r13`` is one ``make signoff`` call
at ``NUM_CORES=12`` from an empty build folder at ``e8ff4d0``; its ECO ran
later in the same folder, and its ECO-repair rows are the repair's own
estimate on extracted parasitics for unchanged nets, before the route.
``r13``'s second ECO round ran at ``af47361`` in the same build folder;
its sign-off rows are whole ``make signoff`` calls in that folder, the
first at ``4d72034`` on the first round and the second at ``af47361`` on the
second. Its hold column in the sign-off rows is the worst over all corners.
``r14`` is ``make grt NUM_CORES=12`` from an empty build folder, run beside
``r13``'s second ECO round in a checkout of the RTL and stitch changes on
``4d72034``; ``5773cbc`` carries the same changes after ``af47361``, and the
stage stamps of its build folder are those of ``5773cbc``. Its rows are the
flow's own reports.
``r15`` is ``make final NUM_CORES=12`` at ``dc294c0`` in a copy of r14's
build folder: its stages up to the tree are r14's, and it ran again from
the global-route stage. Its rows are the flow's own reports.
``r16`` is ``make final NUM_CORES=12`` from an empty build folder at
``92f8176`` on a new machine; its rows are the flow's own reports.
``r16a`` is the first ECO round of ``make eco ECO_VARIANT=eco`` at
``92f8176`` on r16's base, stopped in its route; ``r16b`` and ``r16c`` are
the same round with ``ECO_PLACE_ONLY=1`` in a probe work folder, with the
settings that their rows name. Their rows are the repair's own estimate,
before any route.
The later ``r16`` rows are ``make signoff NUM_CORES=12
SIGNOFF_ARGS="--record -j 12"`` at ``016264c`` in r16's build folder: both
ECO rounds with the settings of ``1ef6f3a`` (repair rows are the repair's
estimate, final rows the round's final report), then the sign-off command
(its worst setup and hold over both modes and all corners, and its DRC).
Round 1's route report kept 1,509 markers left from a stopped route
(``runs/r16_rebuild.rst``), so its DRC column is not filled.
The ``0b2e969`` row is a second ``make signoff`` call in the same folder,
with every stage up to date: SIGNOFF PASS and the project's checks in one
call.
``r17a`` and ``r17`` are ECO round 1 on r16's base in a copy of its build
folder, at ``0b2e969`` with ``flow/scripts/eco.tcl`` changed to drop through-pin wires (``r17a``,
stopped on DRT-1231 in its route) or cell-edge wires (``r17``, ``make eco
ECO_VARIANT=eco``, the rule committed with its record) before the route
(``runs/r17_eco_route.rst``).

``r18a`` and ``r18`` are the first layouts of the repaired RTL, from an empty
build folder (``runs/r18_repairs.rst``): ``r18a`` before the flop trim, with
chains lengthened to 508 flops, stopped in global routing; ``r18`` after it.

``r19`` is the repaired RTL with registered write- and link-queue gate
enables, from an empty build folder (``runs/r19_registered_last.rst``).

``r21`` is the RTL of r20 with 34 scan port pairs (the RTL, constraints and
flow of ``77662d7``), stopped after global
routing, which is recorded in ``runs/r22_finished_queue.rst``. ``r22`` adds
the finished queue of 21, from an empty build folder
(``runs/r22_finished_queue.rst``); its ``e7e21d6`` rows are the third ECO
round, a threshold swap, and the second ``make signoff`` call after it in
the same build folder.
