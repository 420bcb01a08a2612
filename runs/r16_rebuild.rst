Run r16: the base from an empty build folder on a new machine, and the first ECO round's margin
==============================================================================================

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

State and next steps
--------------------

The build folder of r16 holds the routed and finished base. Round 1 at
``1ef6f3a`` (``make eco ECO_VARIANT=eco NUM_CORES=12``) repeated the
place-only run's repair exactly (+7.5 ps at SS, hold +10.0 ps at FF, 737
hold buffers, the wires of 4,161 nets dropped); its route, which works the
whole die, had pin access in 5.6 min and 40% of its first iteration in
12.7 min (6,286 violations so far) when the session ended it. Its ECO
rounds and sign-off are not run, and the figures of the design of
record in the README remain those of r13. ``make signoff NUM_CORES=12
SIGNOFF_ARGS="--record -j 12"`` goes on from the ECO rounds in this build
folder; from an empty one, the base takes about 4 hours on a machine like
this one before the rounds start.
