Run r14: the decrement's cell registered early and the chains stitched by a tree walk
=====================================================================================

Run ``r14`` carries two changes that follow run r13's sign-off and its
project checks (``runs/r13_make_signoff.rst``):

- RTL (``rtl/rpl_scheduler.sv``): ``dec_cell``, the cell whose reference
  count is decremented, is registered one cycle early from the same choice
  (a copy that finishes now, else a dropped copy, new or held), in place of
  a mux that ``finish_valid`` selected in the cycle itself. ``finish_valid``
  then selects no cell ahead of the allocator's 256 reference counts. The
  sign-off of r13 had its only setup miss on that path (-16.05 ps after the
  first ECO round, -10.64 ps after the second). The register that held the
  finished copy's head is gone; the decrement, its timing in cycles and the
  ports are unchanged.
- Scan stitch (``flow/scripts/scan_stitch.tcl``; specification, Test): the
  chains follow a walk of the clock tree instead of strips of the core. In
  the routed database of r13 after its first ECO round, every one of the
  1,354 scan hold buffers on a shift path sat on one of the 2,600 paths
  between two clock leaves, and none on the 12,766 within one leaf (a probe
  of the chain list against the database's leaf nets). A path between two
  leaves carries the derates (5% each way) on the clock path that launch and
  capture do not share, so the walk keeps the leaves below one tree net
  together.

Checks of the new RTL
---------------------

On the changed RTL, before the flow: ``python3 tb/run_bench.py`` 12 of 12
pass; ``make check-latency`` 6 cycles in each of 3 cases; ``make
check-four-state`` 3 of 3; ``signoff run signoff/falcon_rpl.toml --only
bench,coverage,mutants -j 3`` PASS on all three (bench 16 of 16, coverage 3
of 3, mutants 2 of 2, with the same survivor as before, the copy queue's
read enable held at 1).

Flow
----

``make grt NUM_CORES=12`` from an empty build folder, beside the second ECO
round of r13 on the same machine, in a checkout of these changes on
``4d72034``. Commit ``5773cbc`` carries the same changes after ``af47361``
(the ECO rounds of r13); the stamps of every stage up to global routing are
the same at both, so ``make signoff`` at ``5773cbc`` or later with this build
folder goes on from global routing.

The first stitch walked each tree net's branches latest first, by the mean
clock arrival of their leaves. At the tree stage it left 625 hold buffers
(r13: 1,700) and setup at SS at +1.2 ps, but 417 shift paths were longer
than 20 um (74 for the strips of r13; longest 237 um), and on the global
routes setup at SS read -449.2 ps before repair, on a path through a flop
whose ``QN`` also drove such a shift path. The walk now takes next the
branch whose flops' centre lies nearest the leaf that it left. Figures from
the chain lists against the tree-stage databases:

=========================  ==========  ==============  ==============
Stitch                     strips      tree walk,      tree walk,
                           (r13)       latest first    nearest first
=========================  ==========  ==============  ==============
shift paths                15,366      15,374          15,374
median, 90th, 99th         2.3, 6.3,   1.9, 6.9,       1.9, 6.0,
percentile (um)            14.5        35.3            20.5
over 20 um, over 50 um     74, 14      417, 57         162, 14
longest (um)               100.5       237.1           229.0
total (um)                 48,675      56,865          46,791
=========================  ==========  ==============  ==============

The tree stage (scan stitch, macro clocks, setup and hold repair on
placement estimates), from the flow's own report:

=====================================  ==============  ==============
Figure                                 ``r13``         ``r14``
=====================================  ==============  ==============
setup at SS before repair              -155.5 ps       -249.1 ps
hold buffers after the stage's repair  1,700           648
setup at SS after repair               -1.3 ps         +5.5 ps
hold at SS, FF after repair            +10.6, +7.5 ps  +17.0, +5.5 ps
instances without taps and fill        71,534          70,134
tree stage's time (12 threads)         57.7 min        20.7 min
=====================================  ==============  ==============

On the global routes before their repair, setup at SS read -331.9 ps (r13:
-302.2 ps) on ``u_realigner/rotation[1]`` to a slot register, through a
``NAND2x1`` driving 23.2 fF, and hold at FF +0.4 ps (r13: -4.0 ps), with no
overflow and 902,679 um of global routes (r13: 886,322 um).

After the global-route stage's repair, from its own report:

=====================================  ==============  ==============
Figure                                 ``r13``         ``r14``
=====================================  ==============  ==============
setup at SS, WNS and TNS               -69.1 ps,       -127.6 ps,
                                       -4,291.9 ps     -2,051.2 ps
hold at SS, FF                         +20.1, +8.0 ps  +26.4, +9.7 ps
hold buffers                           1,943           719
instances without taps and fill        73,055          71,436
global-route stage's time              68.2 min        56.9 min
=====================================  ==============  ==============

The worst path left is in the realigner: ``u_realigner/rotation[1]`` to
``g_slot[1].data[232]``, launched at 456.2 ps and captured at 376.3 ps,
through ``u_realigner/_15516_`` (an ``OA21x2`` driving 36.8 fF, 223 ps of
wire to its next gate). The scheduler's ``finish_valid`` path is no longer
among the worst. Hold buffers after global routing fell by 63% against r13.

State and next steps
--------------------

The build folder of r14 holds every stage up to global routing. Its
detailed route, final report, ECO rounds and sign-off are not run. The
realigner path above needs the ECO's repair or a placement of the
realigner's slots nearer to its rotation registers; the scan shift of the
new chains was run on the global-route database (below).

Scan checks on the global-route database
----------------------------------------

With ``build`` linked to r14's folder: ``make check-scan-shift`` shifts a
pattern through all 32 chains of the new stitch (32 passed, 0 failed; 31
chains of 488 or 489 flops on ``core_clk``, one of 274 on ``apb_clk``).
``make scan-bad-chains`` wrote ``tests/cases/scan_bad_chains.txt`` anew from
r14's chain list, and ``make check-scan-shift-bad`` fails on it as it must
(31 passed, 1 failed, on chain 3). That list no longer fits r13's stitch.
