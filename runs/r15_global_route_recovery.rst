Run r15: repair passes on the routes of the last incremental global route
=========================================================================

Run ``r15`` takes run r14 (``runs/r14_tree_walk_stitch.rst``) from its tree
stage on, with one change to the global-route stage
(``flow/scripts/post_global_route.tcl``, commit ``dc294c0``).

Cause
-----

r14's global-route stage ended at -127.6 ps of setup at SS, although its
bounded setup repair had reached +0.2 ps. Between the two came the slew
repair with its margin (393 buffers), the legalisation, and an incremental
global route of every net that those moved. The worst path after it,
``u_realigner/rotation[1]`` to ``g_slot[1].data[232]``, runs through
``u_realigner/_15516_`` (``OA21x2``), whose net ``u_realigner/_08802_`` has
40 um between its driver (x = 159.5 um) and its two loads (x = 200.1 and
200.4 um). On placement estimates of the same database that net carries
2.4 fF and the path has +88.4 ps; on the global routes it carried 36.8 fF,
246.7 ps of slew and 223 ps of wire delay. The incremental route had given
the re-routed net a detour in the crowded realigner, and no repair ran after
it. The placement-estimate figures come from a probe session on r14's
``5_1_grt.odb``; the global-route ones from the stage's own report.

Change
------

After the last incremental route, the stage now runs up to
``GRT_RECOVER_PASSES`` (3, ``flow/config.mk``) passes, each on the global
routes as they stand: setup repair bounded by ``GRT_SETUP_ITERATIONS``, slew
and capacitance repair with the 15% margins, hold repair, legalisation and
an incremental route of what moved. A pass starts only while setup at SS is
missed, and the passes stop when a pass does not improve it. Each pass
changes few cells, so the route after it moves few nets.

Global route
------------

``make final NUM_CORES=12`` in a copy of r14's build folder, whose stamps up
to the tree stage equal those of ``dc294c0``; the global-route stage ran
again from r14's tree database. Up to the recovery passes it repeated r14
exactly (setup at SS -331.9 ps before repair, 902,679 um of global routes,
no overflow, 1,236 endpoints repaired, -127.6 ps after the last incremental
route). From the stage's log:

======================================  ============  ===========  ===========
Pass                                    endpoints     setup at SS  setup at SS
                                        repaired      after repair after route
======================================  ============  ===========  ===========
r14, end of stage (no passes)           1,236         +0.2 ps      -127.6 ps
pass 1                                  58            +0.4 ps      -90.7 ps
pass 2                                  154           +2.1 ps      +1.7 ps
pass 3                                  not run, setup met
======================================  ============  ===========  ===========

Pass 1 resized 24 cells, inserted 4 buffers and 24 slew buffers; its route
gave other realigner slot registers (``g_slot[1].data[235]``) -90.7 ps. Pass 2
resized 33 cells and inserted 10 buffers and 6 slew buffers; its route kept
the repair. The stage took 39.6 minutes of hook time (r14: 35.2).

=====================================  ==============  ==============
Figure, end of global-route stage      ``r14``         ``r15``
=====================================  ==============  ==============
setup at SS, WNS and TNS               -127.6 ps,      +1.7 ps,
                                       -2,051.2 ps     0.0 ps
hold at SS, FF                         +26.4, +9.7 ps  +25.2, +10.1 ps
hold buffers                           719             719
instances without taps and fill        71,436          71,490
=====================================  ==============  ==============

Detailed route and final report
-------------------------------

In the same ``make final`` call: detailed routing at 12 threads took
2 h 58 min (peak 36.1 GB), with violations after each iteration of 31,557,
4,647, 3,681, 126, 9, 5, 5 and 0; 755,180 um of wire and 857,767 vias. The
final report of the base variant (``6_report.log``):

=====================================  ==============  ==============
Figure, final report of the base       ``r13``         ``r15``
=====================================  ==============  ==============
setup at SS, WNS and TNS               -72.8 ps,       -26.6 ps,
                                       -5,973.4 ps     -717.6 ps
hold at SS                             +16.9 ps        +20.4 ps
hold at FF, WNS and TNS                +1.9 ps         -15.5 ps,
                                                       -15.5 ps
hold buffers                           1,943           719
instances without taps and fill        73,055          71,490
=====================================  ==============  ==============

State and next steps
--------------------

The build folder of r15 holds the routed and finished base. Its ECO rounds
and its sign-off are not run; the paths behind -26.6 ps of setup at SS and
the hold miss of -15.5 ps at FF (one endpoint by its TNS) were not read.
``make signoff`` at this commit with this build folder goes on from the ECO.
