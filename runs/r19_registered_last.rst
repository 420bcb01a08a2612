Run r19: the repaired RTL with registered gate enables, from synthesis
=====================================================================

Run ``r19`` is the second layout of the RTL that carries the repairs of the
third review (``doc/design_review.rst``, F1 to F7), built with ``make grt
NUM_CORES=12`` and then ``make final NUM_CORES=12`` from an empty build
folder, on the RTL, constraints and flow of ``83e13ac``. Its RTL differs
from r18's (``36dd129``) only in the writer (``eee69fd``).

The change from r18
-------------------

r18 missed setup at SS by 124.6 ps after the global-route stage, from
``u_ingress/list_last[7]`` to the enable of the clock gate of write-queue
entry ``g_queue[0].g_entry[3]`` (``runs/r18_repairs.rst``). The path ran
through the 16:1 select of the oldest list entry's last bit
(``issue_last``), the finished-queue pop, ``finish_room`` and
``write_beat`` into the gate enable, and the gate is clocked 270.9 ps before
the launching register. ``eee69fd`` makes two changes in ``rpl_ingress``:

- The last bit of the oldest list entry is kept in a register
  (``list_head_last``). An entry written where the read pointer will stand
  goes straight into it, which happens only when the list queue is empty
  or holds one entry that is taken in the same cycle.
- The clock gate of a bank-queue or link-queue entry opens whenever the
  head beat waits for that queue and the entry at its write pointer is free
  (``head_valid``, the bank pointer, the queue count and the write pointer,
  all registers). A free entry may take a beat that is not written yet; the
  same beat is taken again at the write, which alone makes the entry valid.

The bench passed 13 of 13 runs at ``WINDOW_BYTES`` 64 and 96, ``make
check-four-state`` and ``make check-latency`` (6 cycles) passed, and
``signoff run --only lock,design,bench,coverage,mutants`` passed every item
(mutant survivor 14, the copy queue's read enable, as before). The CI
rehearsal of ``83e13ac`` (``.ci/run`` in a clean clone with an empty
environment, ``NUM_CORES=4``) passed 12 steps in 589 s.

Stages
------

======================  ===============  ===============
Figure                  r18              r19
======================  ===============  ===============
cell area, synthesis    9,665.6 um2      9,680.8 um2
starting utilization    47.51%           47.54%
chains                  32 of 500        32 of 498
tree: setup at SS       +0.6 ps          -6.1 ps
tree: TNS at SS         0.0 ps           -6.1 ps
tree: hold at FF        +9.3 ps          +9.2 ps
tree: hold buffers      1,092            821
tree: instances         74,573           74,412
GR: setup at SS         -124.6 ps        +0.3 ps
GR: TNS at SS           -497.8 ps        0.0 ps
GR: hold at SS, FF      +22.4, +10.0 ps  +15.9, +10.0 ps
GR: hold buffers        1,213            835
GR: instances           75,798           75,593
GR: overflow            0                0
GR: stage time          53 min 54 s      35 min 8 s
======================  ===============  ===============

Lines of the tree stage::

    [INFO FLW-0980] Timing at slow: setup WNS -6.1 ps TNS -6.1 ps; hold WNS 22.2 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 138.5 ps TNS 0.0 ps; hold WNS 9.2 ps TNS 0.0 ps;
    [INFO FLW-0981] 74412 instances without taps and fill, 821 hold buffers.

The one endpoint that misses after the tree is ``u_scheduler/claims[3]``,
from ``u_scheduler/dec_cell[1]`` through the reference-count select of the
allocator (``dec_zero``): 1,000 ps of logic, and the capturing register is
clocked 55 ps before the launching one. Of the hold buffers, 243 drive the
port registers ``u_ingress/beat_data`` (the last buffer of each chain
counted by its load, probe script on ``4_cts.odb``, not committed); these
registers are clocked at 421 ps at SS against a mean of 427.8 ps, so the
buffers make up the hold time and uncertainty against the port's zero
minimum delay, not a late clock.

Lines of the global-route stage::

    [INFO FLW-0982] Recovery pass 1: setup WNS at slow -95.1 ps before repair.
    [INFO FLW-0983] Recovery pass 1: setup WNS at slow 0.3 ps after its route.
    [INFO FLW-0982] Recovery pass 2: setup WNS at slow 0.3 ps before repair.
    [INFO FLW-0980] Timing at slow: setup WNS 0.3 ps TNS 0.0 ps; hold WNS 15.9 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 134.7 ps TNS 0.0 ps; hold WNS 10.0 ps TNS 0.0 ps;
    [INFO FLW-0981] 75593 instances without taps and fill, 835 hold buffers.

Before the stage's repair, on the first global routes, setup at SS was
-363.0 ps on the realigner's rotation select (``u_realigner/rotation[1]``
to ``g_slot[0].data[65]``), the path that also bound r16. Global routing
ended with no overflow (wire 934,611 um; M2 and M3 at 32% of their
resources). ``doc/images/placement.png`` is drawn from this stage's
database (``make picture``).

Routed base
-----------

``make final NUM_CORES=12`` then routed the global-route database. Detailed
routing took 1 h 13 min at 12 threads (peak 36.9 GB), with 34,350, 5,178,
3,923, 122, 18, 3, 3 and 0 violations after its iterations (18.5, 23.1,
16.4 and 8.5 min for the first four); 784,413 um of wire and 912,470 vias.
The final report took 5.2 min. r16's base took 2 h 6 min to route on
another machine of this kind.

The final report's lines::

    [INFO FLW-0980] Timing at slow: setup WNS -26.7 ps TNS -313.2 ps; hold WNS 7.7 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 120.7 ps TNS 0.0 ps; hold WNS -1.7 ps TNS -1.7 ps;
    [INFO FLW-0981] 75593 instances without taps and fill, 835 hold buffers.

The sign-off command's timing on the base (``signoff run
signoff/falcon_rpl.toml -D variant=base --only slack -j 2``, its own
parasitics)::

    FAIL  slack        39 of 42 items passed, 409 s
            fail setup/func/SS: -0.026719 ns (at least 0), u_realigner/rotation[1]$_DFF_P_/QN to u_realigner/g_slot[1].data[85]$_DFFE_PP_/D; 33 of 32782 endpoints miss, by 0.3132 ns in all
            fail hold/func/FF: -0.003867 ns (at least 0), scan_in[5] to u_ingress/g_queue[1].g_entry[0].entry_data[113]$_DFF_P_/SI; 1 of 32548 endpoints miss, by 0.003867 ns in all
            fail hold/shift/FF: -0.003867 ns (at least 0), scan_in[5] to u_ingress/g_queue[1].g_entry[0].entry_data[113]$_DFF_P_/SI; 1 of 32547 endpoints miss, by 0.003867 ns in all

The setup misses are on the realigner's rotation select into the window
slots, the path that bound r16's base (-26.6 ps there), so the ECO rounds
meet the same paths as in release 1.1.

ECO round 1
-----------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 12"`` then went on from the
routed base in the same build folder, with the ECO settings of release 1.1
(flow's own reports; the repair figures are those of the repair's
estimate, the route figures those of the round's final report on its
extracted parasitics):

=====================================  ==================
Figure                                 round 1
=====================================  ==================
setup at SS: base, after clock split,  -26.7, -9.2, +3.1,
wire split (19 nets) and useful skew   -29.4 ps
(53 pads on 32 leaves), after the
repair, after the route
TNS at SS after the route              -2,234.2 ps
hold at FF: base, repair, route        -1.7, +10.0, +2.3 ps
hold at SS after the route             +15.6 ps
setup at FF after the route            +86.6 ps
hold buffers, instances                844, 75,802
changed instances, nets dropped        295, 4,332
route: violations after each           19,632, 1,878,
iteration                              1,377, 42, 2, 2, 0;
                                       no DRT-1231
route time, peak memory                56 min, 40.0 GB
wire, vias                             780,574 um, 913,366
round time                             70 min
=====================================  ==================

The route lost 32.5 ps of setup at SS from the repair's estimate (r16's
round 1: 12.4 ps). The worst endpoints after the route are the egress
output registers behind ``out_ready`` (a port input with 720 ps of
external delay). Read in a probe session on each round's
``6_final.odb`` with its ``6_final.spef`` at SS (script not committed),
for ``out_ready`` to ``u_egress/out_data[107]``:

=====================================  ==========  ==========
Figure                                 base        round 1
=====================================  ==========  ==========
slack                                  +2.27 ps    -29.39 ps
``place14355`` (second stage of the    BUFx12f     BUFx16f
``out_ready`` tree)
wire delay from ``input548/Y`` to      35.67 ps    62.78 ps
``place14355/A``
slew at ``place14355/A``               111.85 ps   190.00 ps
=====================================  ==========  ==========

The repair resized ``place14355`` and a neighbouring load of the same net
(``clone16456``, RVT to LVT), so the net ``net547`` (13 pins over about 60
um) lost its wires and was routed again. Its new route is slower by 27 ps
to that buffer, which the repair had judged on a placement estimate. The
capture registers are clocked 65 ps before the mean arrival that the port
budget counts from (351.9 ps against 417.3 ps), as in the base.

ECO round 2
-----------

Round 2 repaired on round 1's routed database and its extracted parasitics
(flow's own reports):

=====================================  ==================
Figure                                 round 2
=====================================  ==================
setup at SS: round 1 routed, after     -29.4, -15.2, +15.9,
wire split (1 net) and useful skew     +14.0 ps
(45 pads on 25 leaves), after the
repair, after the route
hold at FF: round 1 routed, repair,    +2.3, +10.1, +9.7 ps
route
hold at SS, setup at FF after the      +14.1, +127.3 ps
route
hold buffers, instances without taps   851, 75,868
and fill
changed instances, nets dropped        73, 1,153
route: violations after each           6,177, 817, 711, 17,
iteration                              2, 2, 0; no DRT-1231
route time, peak memory                44.6 min, 40.3 GB
wire, vias                             780,198 um, 913,565
round time                             56 min
=====================================  ==================

The useful-skew pads went on the leaves of region ``top_e`` (the egress),
whose registers missed by up to 29.4 ps behind ``out_ready``, so the
capture clock of those paths now comes later. The route lost 1.9 ps of
setup at SS from the repair's estimate and 0.4 ps of hold at FF.
