Run r18: the repaired RTL from synthesis to global routing
=========================================================

Run ``r18`` is the first layout of the RTL that carries the repairs of the
third review (``doc/design_review.rst``, F1 to F7), started with ``make
final NUM_CORES=12`` from an empty build folder. It was stopped at the start
of detailed routing, because setup at SS missed by 124.6 ps after the
global-route stage, and because the detailed route (about 2 h) and both ECO
rounds would not have ended within the session. Nothing of it is signed
off. Release 1.1 (run r16) stays the last signed-off layout, of the RTL
before the repairs.

Repairs and their tests
-----------------------

Each case was first given a bench run of ``python3 tb/run_bench.py`` that
fails on the RTL of release 1.1, then mended. The runs pass at
``WINDOW_BYTES`` of 64 and 96.

==================  ===========================================  ==================
Run                 On release 1.1                               Repaired RTL
==================  ===========================================  ==================
config_at_end       byte 0 is ab, expected 0a (F1)               pass
late_lists          in_ready fell at beat 1 of packet 1; 351     pass
                    beats refused; no transfer for 40,000
                    cycles (F2)
finish_queue        629 of 4,002 beats refused (F3)              pass, 0 refused
long_release        egress idle 272 of 719 cycles, 66 of 106     pass, 0 idle
                    (F4)
empty_lists         egress idle 73 of 113 cycles (F5)            pass, 0 idle
packet_count        PACKETS reads 0, expected 1 (F6)             pass
==================  ===========================================  ==================

The first scheduler repair dropped empty copies from a queue of its own and
still left egress idle on 46 of 86 cycles in ``empty_lists``, because the
copy queue gives one descriptor a cycle and the case has three descriptors a
beat. The writer therefore takes copies with ``N = 0`` itself and never
pushes them. Four more runs came from the sign-off command's mutant check
and from the writer's drop: ``drop_merge`` (a writer drop and a scheduler
decrement bringing one count to 0 in one cycle), ``release_walkers``,
``link_pause``, ``held_beat_config`` and ``walker_stall``. The ``directed``
run of ``design.json`` plays all eleven after its own cases (``+then=``), so
that the sign-off bench counts them at a release. The mutant check then
catches 29 of 30 and 20 of 20 control.

The macro derate (F7) is a constraint: ``set_timing_derate -cell_check
1.10`` early and late on the three macro masters. ``check_place`` reads the
setup and hold times at one input of each master (55.0 ps derated, 50.0 ps
without), and ``make check-derate-bad`` fails it on the constraints without
those lines.

Outline and scan
----------------

The floorplan script sized the core from the cell area, so the first
synthesis of the repaired RTL gave a die of 267.84 x 181.44 um, and the
clock-tree script, whose regions follow the frozen outline, stopped::

    [ERROR FLW-0979] Clock tree: no region holds (264.87, 115.83) um.

The die area is a locked target, so ``flow/floorplan.py`` now keeps the core
of the RTL freeze (262.44 x 174.96 um). The starting utilization is then
above the 46 +/- 1% target, and stands in ``signoff/pending``.

The repairs first added about 580 flops to ``core_clk``, and the stitch
stopped::

    [ERROR FLW-0961] The scan flops need 33 chains of at most 500, more than 32.

The stitch now lengthens the chains to fit the 32 ports and warns (508 flops
a chain for that RTL, run ``r18a``). The RTL was then trimmed by 314 flops
(cell count computed from the length, walks ending at the link word's
last-cell bit, short link-queue entries, leaner scheduler prefetch entries),
and r18 stitched 31 chains on ``core_clk`` and one on ``apb_clk`` within 500
flops, without the warning.

Stages
------

``r18a`` ran the RTL before the trim at ``b443388`` and was stopped in its
global-route stage, when the trim came. ``r18`` ran the trimmed RTL at
``36dd129``, whose RTL, constraints and flow are those of the record's
commit.

======================  ===============  ===============
Figure                  r18a             r18
======================  ===============  ===============
cell area, synthesis    9,829.6 um2      9,665.6 um2
starting utilization    47.87%           47.51%
chains                  32 of 508        32 of 500
tree: setup at SS       -1.3 ps          +0.6 ps
tree: hold at FF        +7.7 ps          +9.3 ps
tree: hold buffers      438              1,092
tree: instances         74,969           74,573
GR: setup at SS         not reached      -124.6 ps
GR: TNS at SS           not reached      -497.8 ps
GR: hold at FF          not reached      +10.0 ps
GR: hold buffers        not reached      1,213
GR: instances           not reached      75,798
GR: overflow            not reached      0
======================  ===============  ===============

Lines of the tree stage of r18::

    [INFO FLW-0980] Timing at slow: setup WNS 0.6 ps TNS 0.0 ps; hold WNS 30.9 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 149.6 ps TNS 0.0 ps; hold WNS 9.3 ps TNS 0.0 ps;
    [INFO FLW-0981] 74573 instances without taps and fill, 1092 hold buffers.

The hold repair of r18's tree stage began at -80.3 ps at SS, and nearly all
of its 1,154 buffers went on ``in_data`` to the port registers
(``u_ingress/beat_data``); in r18a that repair began at -17.1 ps. The port
registers sit behind the ingress clock gate, whose registers are clocked
later than the mean arrival that the port budget counts from (design review
R9). Why the two placements differ by that much was not read.

The global-route miss
---------------------

The global-route stage took 53 min 54 s. Its lines::

    [INFO FLW-0982] Recovery pass 1: setup WNS at slow -93.9 ps before repair.
    [INFO FLW-0983] Recovery pass 1: setup WNS at slow -124.6 ps after its route.
    [INFO FLW-0980] Timing at slow: setup WNS -124.6 ps TNS -497.8 ps; hold WNS 22.4 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 136.1 ps TNS 0.0 ps; hold WNS 10.0 ps TNS 0.0 ps;

The worst path after the recovery pass's route starts at
``u_ingress/list_last[7]``, the ``cl_last`` bit of a copy-list entry that the
repair of F2 added, and ends at the enable of the clock gate of write-queue
entry ``g_queue[0].g_entry[3]``. The flow's skew report gives it 270.9 ps of
setup skew: the launching leaf is clocked at 506.8 ps and the gate at
262.6 ps, because clock gates sit early in the tree. The path's cells were
not listed with the global-route parasitics. In the RTL the bit enters a
16:1 select of the oldest packet's last entry (``issue_last``), which feeds
the pop of the finished queue beside ``dq_ready``, so a decision that used
to start at a register now starts behind a wide select, and it ends at a
clock gate. During the tree stage's repair the worst endpoints were clock-gate
enables of the same write queue (``ctree_gate_23/ENA``, ``ctree_gate_17/ENA``,
the clones of bank 3's entries in the east column) and
``u_scheduler/claims``. Read on ``5_1_grt.odb`` with placement estimates
(probe script, not committed), the path from ``u_ingress/out_pending[10]``
to ``ctree_gate_17/ENA`` has +93.6 ps, with 24.5 fF of wire on the way east,
so the miss comes from the routed wires and the gates' early clock. The
next change is in the RTL: register the last-entry flag of the oldest
packet ahead of its use, so that no clock-gate enable of the write queue
depends on the list select in the same cycle.

Not run
-------

Detailed routing, the final report, both ECO rounds, the sign-off command on
a layout, ``make check-clock``, ``make check-scan-shift`` on the stitched
chains, and the hand-off views. ``make signoff`` from an empty build folder
takes about 9 hours on this kind of machine, more than a session.
