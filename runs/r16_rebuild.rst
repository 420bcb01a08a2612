Run r16: the base from an empty build folder, both ECO rounds and sign-off
==========================================================================

Run ``r16`` is ``make final NUM_CORES=12`` from an empty build folder at
``92f8176``, on a machine that held none of the earlier build folders. The
stage stamps of the base variant at ``92f8176`` equal those of ``dc294c0``
(run r15): the commits between them change the ECO rounds and documents only.

Repeat of r14 and r15
---------------------

Every stage repeated the earlier runs exactly (flow's own reports):

=====================================  ==================  ==================
Figure                                 earlier run         ``r16``
=====================================  ==================  ==================
tree stage: setup at SS before and     -249.1, +5.5 ps     -249.1, +5.5 ps
after repair (r14)
tree stage: hold buffers, instances    648, 70,134         648, 70,134
global routes before repair: setup     -331.9, +0.4 ps     -331.9, +0.4 ps
at SS, hold at FF (r14)
recovery passes: setup at SS after     -90.7, +1.7 ps      -90.7, +1.7 ps
the routes of pass 1 and 2 (r15)
global-route stage: hold at SS, FF;    +25.2, +10.1 ps;    +25.2, +10.1 ps;
hold buffers; instances (r15)          719; 71,490         719; 71,490
detailed route: violations after       31,557, 4,647,      the same
each iteration (r15)                   3,681, 126, 9, 5,
                                       5, 0
wire, vias (r15)                       755,180 um,         755,180 um,
                                       857,767             857,767
final report: setup at SS (TNS);       -26.6 (-717.6) ps;  -26.6 (-717.6) ps;
hold at SS; hold at FF (TNS) (r15)     +20.4; -15.5        +20.4; -15.5
                                       (-15.5) ps          (-15.5) ps
=====================================  ==================  ==================

Stage times on this machine: synthesis 3.5 min, the tree stage 16.1 min, the
global-route stage 53.3 min, detailed routing 2 h 6 min at 12 threads (peak
36.9 GB; iterations of 30.3, 43.0, 26.3, 15.4 and 2.7 min, then under a
minute each), final report 10.2 min; ``make final`` took 3 h 39 min in all.
r15's detailed route took 2 h 58 min on another machine of the same kind
with the same iterations and the same result, so the route's time depends
on the machine and not on the design alone.

Paths of the routed base
------------------------

Read in a probe session on ``6_final.odb`` with ``6_final.spef`` read for
each corner (script not committed). 101 endpoints miss setup at SS: 79 are
realigner slot registers (``u_realigner/g_slot[0|1].data[*]``) and 22 are
egress registers behind the ``out_ready`` input (``out_data``, ``out_bytes``,
``head``, ``out_port``, ``out_last``, ``out_valid``). The worst:

- Setup at SS, -26.6 ps: ``u_realigner/rotation[1]`` to
  ``g_slot[1].data[151]``. The launch register is clocked at 440.7 ps and
  the capture register at 364.8 ps (12.7 ps of reconvergence pessimism
  back), so the path loses 63 ps to skew. The data path runs through a
  buffer tree of the rotation select (a ``BUFx12f`` with 43.9 fF and 50 ps
  of wire to the next) and two ``OA21x2`` that each drive about 21 fF with
  40 to 45 ps of wire delay.
- Hold at FF, -15.5 ps, one endpoint: the shift path from
  ``u_regs/snapshot_data[15]`` to ``u_read_lanes/fields2[21]/SI``, launched
  at 213.2 ps and captured at 285.5 ps: a chain hop from the register file
  into the read lanes, whose leaf is 72 ps later.

Clock of the routed base
------------------------

``make check-clock CLOCK_RESULTS=build/flow/results/asap7/falcon_rpl/base``
on the base's final parasitics passes::

    clock_check: slow: 15134 core_clk registers, latency 404.8 to 459.0 ps (mean 428.7), spread 54.2 ps
    clock_check: fast: 15134 core_clk registers, latency 232.4 to 285.9 ps (mean 249.8), spread 53.5 ps
      hold buffers: 719 (50 scan, 658 port, 11 data)
    clock_check: PASS

All eleven region means moved less than 20 ps from the tree's estimate to
the global routes (bank 2 the most, +19.8 ps; link the least, +9.5 ps). The
macro clock pins lead the register mean by 51.5 to 65.6 ps at FF. These are
the base variant's figures, not the design of record's: the ECO rounds add
hold buffers.

ECO round 1: the setup margin
-----------------------------

The first ECO round at ``92f8176`` (20 ps setup margin, narrow reroute,
long-wire split) was started with ``make eco ECO_VARIANT=eco`` on this base
and stopped during its route, since its repair had made setup worse. Two
place-only runs of the same round (``ECO_PLACE_ONLY=1``, not routed, in a
probe work folder) then compared margins. All three start alike: one clock
net split, 12 long nets split, 65 pads on 50 leaves, 96 slew buffers, and
setup at SS -9.2 ps on the repair's parasitics before its setup repair.

=====================================  ============  ============  ============
Setup repair of round 1                margin 20     margin 20,    margin 10
                                                     no cloning
=====================================  ============  ============  ============
setup at SS after the repair           -75.1 ps      -36.2 ps      +7.5 ps
setup TNS at SS after the repair       -4,215.4 ps   -2,768.6 ps   0.0 ps
instances resized, buffers, clones     166, 5, 12    170, 51, 0    32, 0, 0
hold at SS, FF after hold repair       +32.4, +10.0  +32.4, +10.0  +32.4, +10.0
hold buffers after the round's repair  737           737           737
changed instances, nets dropped        365, 4,993    352, 5,007    262, 4,161
=====================================  ============  ============  ============

With a 20 ps margin the repair takes up the egress paths behind
``out_ready`` (a port input with 720 ps of external delay), whose every
move on the shared select tree makes other egress endpoints worse; the
repair ends on its last state, not its best. Without gate cloning it still
ended at -36.2 ps. At 10 ps, the stock margin that r13's first round used,
it reached +7.5 ps. ``1ef6f3a`` sets round 1 back to 10 ps and keeps the
narrow reroute and the wire split; round 2 keeps 15 ps. r13's rounds lost
20.8 and 25.6 ps from the repair's estimate to the route, so round 1 at
10 ps is expected to end short, and round 2 to repair from there.

ECO round 1 under make signoff
------------------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` at ``016264c``
went on from the routed base in this build folder (its stage stamps
unchanged) and ran round 1 at ``1ef6f3a``'s settings (flow's own reports;
the repair figures are those of the repair's estimate, the route figures
those of the round's final report on its extracted parasitics):

=====================================  ==================
Figure                                 round 1
=====================================  ==================
setup at SS: base, repair, route       -26.6, +7.5, -4.9
(TNS after the route)                  ps (-30.3 ps)
hold at FF: base, repair, route        -15.5, +10.0, +3.1
                                       ps
hold at SS after the route             +32.8 ps
setup at FF after the route            +134.1 ps
hold buffers                           737
changed instances, nets dropped        262, 4,161
route: violations after each           19,688, 1,815, then
iteration                              DRT-1231 in
                                       iteration 2; retry:
                                       21,279, 3,316,
                                       2,858, 1,550, 1,509,
                                       then 1,509 for 60
                                       more iterations
route time                             2 h 54 min (1 h 22
                                       min to the error,
                                       1 h 32 min retry)
=====================================  ==================

The route lost 12.4 ps of setup at SS from the repair's estimate (r13's
rounds: 20.8 and 25.6 ps; goal 5 ps) and 6.9 ps of hold at FF.

DRT-1231 in round 1: the cause read
-----------------------------------

The first route attempt stopped at 70% of its third iteration (1,509
violations then) with ``[ERROR DRT-1231] Pin
u_egress/g_entry\[9\].beat\[95\]$_DFF_P_/SE does not have access point``.
Read in a probe session on the round's repaired database
(``6_0_eco_placed.odb``, script not committed):

- No net of that flop had been dropped: its clock, data, scan-in, output
  and scan-enable wires were all kept from the base route. Several of its
  neighbours within 3 um had one dropped net each. The scan-enable net
  (``net13750``, 49 loads, driven by the placement buffer ``place13751``)
  was kept.
- The scan-enable pin of the scan flop (``SDFHx1``) has an M2 strap across
  the whole cell, 1.0 um long, with a V1 at each end. The kept wire of
  ``net13750`` reaches the pin at both ends: at x = 204.63 um on M2 and at
  x = 205.61 um by a via to M3. The base route used the pin's strap as a
  piece of the net.
- In the router's source, DRT-1231 comes from a search-and-repair worker
  that finds a net's pin through the net's wires in its window but none of
  the pin's access points inside the window
  (``FlexDRWorker::initNet_term_helper``). A pin that the kept wire enters
  at two points 1 um apart can fall across a worker boundary, with the
  wire in one worker and the access points in the other; the workers'
  boundaries move with each iteration's offset, so the error comes in some
  iterations only. This is the likely cause; the router was not run in
  debug mode on that window to show it.
- In the routed base, 414 of the 15,530 scan-enable pins with a routed net
  have wire vias inside the pin more than 0.5 um apart (probe session on
  ``6_final.odb``). r13's DRT-1231 was also on a scan-enable pin
  (``u_read_lanes/lane_data[430]/SE``).

The retry (``flow/scripts/eco.tcl``) dropped the 23 nets of that flop and
its neighbours and routed again. The retry starts the route over, so the
error cost 1 h 22 min. Its violation count then stayed at exactly 1,509,
the count at the moment of the error, for 60 iterations, and the route
report lists 1,509 markers, most between kept clock wires and the rails or
between read-lane nets. The same count at the error and at the end of the
retry points at markers left over from the stopped route in the router's
memory rather than shapes in the database: the router's own check
(``check_drc``, probe session) on a 12 x 12 um window around one of them in
the round's final database found none where the route report has one. The
same check on the whole die was killed for memory beside the next round's
route, so the router's check of the round's whole database was not run;
round 2's route walked the whole die again (below). A fix, not made here: drop before the
route the wires of every kept net that enters one pin at two points far
apart, within the reroute window, or start the retry in a fresh process.

ECO round 2
-----------

Round 2 repaired on round 1's routed database and its extracted
parasitics (flow's own reports):

=====================================  ==================
Figure                                 round 2
=====================================  ==================
setup at SS: round 1 routed, after     -4.9, -2.0, +6.2,
clock split, wire split and one pad,   +5.7 ps
after the repair, after the route
hold at FF: same steps                 +3.1, -1.0, +10.2,
                                       +7.3 ps
hold at SS, setup at FF after the      +32.6, +140.4 ps
route
hold buffers, instances without taps   740, 71,725
and fill
changed instances, nets dropped        44, 787
route: violations after each           4,927, 653, 518, 4,
iteration                              2, 2, 0; no DRT-1231
route time, peak memory                1 h 16 min, 39.3 GB
wire, vias                             752,653 um, 859,100
=====================================  ==================

The round's repair took a clock split (4 of the 8 sinks of
``clknet_leaf_15_ctree_ch3_root_net_regs``), one balance pad ahead of
``clkbuf_leaf_31_ctree_top_e_root_net_regs`` (11 registers that missed by
up to 4.9 ps), and resizing. The route lost 0.5 ps of setup at SS from the
repair's estimate (goal 5 ps) and 2.9 ps of hold at FF. Its first
iteration walked the whole die in a fresh router session and ended, with
the later ones, at no violation, so the 1,509 markers of round 1's route
report did not stand in its database.

Sign-off
--------

The same ``make signoff`` call then ran the sign-off command on round 2's
results, with ``--record`` (``runs/signoff.csv``). Its lines::

    signoff 1.6d: falcon_rpl (block, asap7)
    FAIL  slack        42 of 43 items passed, 363 s
            fail pending/*: nothing fails under the pending row falcon_rpl:slack: remove the row
    PASS  electrical   13 of 13 items passed, 348 s
    PASS  routing      6 of 6 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  lvs          7 of 7 items passed, 506 s
    PASS  ir           2 of 2 items passed, 1072 s
    SIGNOFF FAIL falcon_rpl (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report gives setup at SS +0.008953 ns (``u_realigner/rotation[1]`` to
``g_slot[1].data[197]``) and hold at FF +0.001375 ns (``scan_in[11]`` to a
scan input in the ingress). Every timing item of both modes and all three
corners passed; the one
failed item is the ``slack`` row of ``signoff/pending``, which had nothing
left to hold. The project's own checks ran after it in the same call and
passed: scan shift (32 chains), four-state reset (3 runs), latency (6
cycles), SLVT (0), floorplan and chains (20 items) and ``check-clock``::

    clock_check: slow: 15134 core_clk registers, latency 404.9 to 468.8 ps (mean 429.7), spread 63.9 ps
    clock_check: fast: 15134 core_clk registers, latency 232.2 to 286.0 ps (mean 250.4), spread 53.8 ps
      hold buffers: 740 (66 scan, 658 port, 16 data)
    clock_check: PASS

``make signoff`` exited with an error for the ``slack`` row alone. The
three rows of ``signoff/pending`` (``falcon_rpl:slack`` and the project's
``hold_buffers`` and ``clock_skew``) were then removed, since nothing is
left under any of them.

``signoff run signoff/falcon_rpl.toml --record -j 12`` then ran on the same
results, from a copy of the checkout at ``016264c`` with those rows removed
and the same build folder (``--out`` a folder of its own). Its lines::

    PASS  slack        42 of 42 items passed, 338 s
    PASS  electrical   13 of 13 items passed, 323 s
    PASS  routing      6 of 6 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1329 s
    PASS  rtl          6 of 6 items passed, 1980 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_cycles=10000 bench_egress_beats=10000 bench_ingress_beats=10000 synth_cells=66541 die_area_um2=47437 core_area_um2=45917 cell_area_um2=11269 wire_length_um=7.5265e+05 power_mw=88.025 period_ns=1.111 setup_slack_ns=0.008953 hold_slack_ns=0.001375 timed_endpoints=65068 exceptions=11 excepted_endpoints=3556 max_delays_ns=26.111 egress_beats_per_cycle=1 ingress_beats_per_cycle=1
    SIGNOFF PASS falcon_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same 18 figures to ``runs/signoff.csv`` as the first run. The
chain from an empty build folder to this verdict has not run as one
``make signoff``: the base came from ``make final`` at ``92f8176`` in the
session before, with the same base stage stamps as ``016264c``.

Sign-off and checks in one call
-------------------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` at ``0b2e969``
then ran in the same build folder. Every stage stamp matched, so no flow
stage ran again, and the call went straight to the sign-off command and the
project's own checks. Its lines::

    PASS  slack        42 of 42 items passed, 377 s
    PASS  electrical   13 of 13 items passed, 363 s
    PASS  routing      6 of 6 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  rtl          6 of 6 items passed, 2241 s
    SIGNOFF PASS falcon_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: running check-scan-shift
    PASS chain 31: core_clk, 489 flops, inverted 1, pattern out after 489 cycles
    signoff: running check-four-state
    latency: PASS, every case within 7 cycles
    slvt_count: 0 SLVT instances of 66552 in build/flow/results/asap7/falcon_rpl/base/1_2_yosys.v
    check_floorplan: PASS utilization: starting 46.51% from 9205.4 um2 of cells and 12148.8 um2 of macros (target 46 +/- 1%)
    clock_check: slow: 15134 core_clk registers, latency 404.9 to 468.8 ps (mean 429.7), spread 63.9 ps
    clock_check: PASS

The scan shift passed on all 32 chains, the four-state reset on its three
runs, and the floorplan on every item. The call exited without error, and
the 18 figures that it wrote to ``runs/signoff.csv`` equal those of the two
runs before.

Hand-off views
--------------

``make handoff NUM_CORES=4`` at ``0b2e969`` wrote the views from round 2's
database, each timing model and each mode's constraints in a session of its
own with one corner's Liberty. ``make handoff-check`` read them back
(``read_views: PASS``), and ``make handoff-check-bad`` passed, since the
read-back failed on both faulty abstracts (``read_views: FAIL, 2 faults``).
The closest port figures on the netlist are the hold of ``scan_in[11]``
(2.9 ps) and ``in_data[193]`` (3.4 ps) at FF. The model-writing sessions,
which leave out the SDC's driving cells, read the hold of a scan input in
the ingress at -17.45 ps at FF and -33.37 ps at SS: the hold of these
inputs rests on the input transition of the specification's BUFx2 driver.

Release 1.1
-----------

``signoff run signoff/falcon_rpl.toml --release -j 12 --out
build/signoff/release`` at ``04b8c6b`` then judged the same results with the
release bars. Its lines::

    PASS  slack        42 of 42 items passed, 435 s
    PASS  electrical   13 of 13 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 552 s
    PASS  ir           2 of 2 items passed, 1148 s
    PASS  routing      6 of 6 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 1614 s
    PASS  rtl          6 of 6 items passed, 2279 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS falcon_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the run's figures with those that ``make signoff`` had
written to ``runs/signoff.csv``, and every one agreed. The GDS that it read
(``eco2/6_final.gds``) has the SHA-256
``2203a50b6c30e9fefb57541ef42356cdd8c628f2b698e38f619d1c55ee752c9c``. This
run is release 1.1.
