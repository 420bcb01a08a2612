Run r22: the finished queue of 21 and 34 scan port pairs, from synthesis
=======================================================================

Run ``r22`` is the layout of the RTL with a finished queue of 21 entries and
34 scan port pairs, built by one ``make signoff NUM_CORES=12
SIGNOFF_ARGS="--record -j 12"`` from an empty build folder, on the RTL,
constraints and flow of ``82672b2`` (the bench cases came in while it ran).
A third ECO round, which swaps threshold voltages only, was added in a later
commit and ran in the same build folder (`Round 3: threshold swap`_). It
replaces r20 as the design of record, and after round 3 the sign-off
command gives SIGNOFF PASS.

The changes
-----------

In r20 the queue of finished packets held 16, a depth found on the rounds
of ``read_run``. The rounds of ``bank_read_wait`` (design review, H1) refuse
96 of 4,064 ingress beats on r20's RTL, three a round, each while the queue
holds 16: a packet with eight copies waits at the build's last stage for a
beat queued behind a 15-cycle read run of its bank, and one-beat packets end
behind it one a cycle. ``82672b2`` sizes the queue from the longest stay of
a packet, 16 cycles for its writes and five more descriptors after them, so
21 entries (specification, section Descriptor push). The case passes at
``WINDOW_BYTES`` 64 and 96; with 18 entries it refuses one beat and with 17,
95. ``pending_counts`` makes every entry count down every bank from 2 or
more, which the sign-off mutant run showed untested (survivor 90 on entry
15). ``fullbuf`` and ``packet_count`` send 64 packets in their fill
segments, not 40, since the queue now holds five more before ``in_ready``
falls.

r20's 31 ``core_clk`` chains held 520 and 521 flops against 500 (H3). The
five entries add 282 flops, for 16,417 on ``core_clk``, which need 33
chains. ``77662d7`` widens ``scan_in`` and ``scan_out`` to 34 bits, and the
stitch takes its chain count from the ports. The stitch made 33 chains of
497 and 498 flops on ``core_clk`` and one of 499 on ``apb_clk``.

The interface guide's bank condition now reads 15 of any 20 consecutive
cycles (H2), under which every beat is written within 16 cycles
(specification, section Write queue).

Stages
------

=================  ==========  ==========  ==========  ========  ============
Stage              Setup SS    Hold SS     Hold FF     Hold buf  Overflow
=================  ==========  ==========  ==========  ========  ============
clock tree         -0.4 ps     +21.9 ps    +9.0 ps     771       n/a
global route       -93.9 ps    +10.4 ps    +10.1 ps    782       0
routed base        -77.0 ps    +10.4 ps    +1.5 ps     782       0
ECO 1, estimate    +10.1 ps    +13.6 ps    +10.1 ps    794       n/a
ECO 1, routed      -12.2 ps    +13.9 ps    +8.5 ps     794       0
ECO 2, estimate    +13.5 ps    +13.9 ps    +10.2 ps    n/a       n/a
ECO 2, routed      -5.5 ps     +13.8 ps    +9.7 ps     798       0
sign-off, ECO 2    -5.5 ps     +10.9 ps    +2.2 ps     798       0
ECO 3 (routed)     +5.9 ps     +13.8 ps    +9.7 ps     798       0
sign-off, ECO 3    +2.5 ps     +10.9 ps    +2.2 ps     798       0
=================  ==========  ==========  ==========  ========  ============

The scan flop swap counted 16,916 flops (16,417 on ``core_clk``, 499 on
``apb_clk``). The global-route stage's first route left setup at SS at
-448.5 ps. Its first recovery pass repaired to -0.6 ps on its estimates,
but the route of the changed nets gave -93.9 ps, worse than the -66.6 ps
before the pass, so the stage stopped there, as its rule says (r21, the same
34-port RTL with the queue of 16, reached -11.6 ps after three passes).
There was no overflow. The worst path runs from ``u_realigner/rotation[0]``
through its buffer tree to ``g_slot[0].data[108]``: a 142.9 ps AND2 stage at
the end of a 34 fF branch, then a BUFx3 that drives 39.5 fF at 219 ps of
slew. Detailed routing was started on it, since the ECO rounds have repaired
this realigner path in every run since r16, and a new global route would not
have fit before the landing time.

Detailed routing took 1 h 18 min at 12 threads and ended with no violation
(35,871 after the first iteration, 964,567 vias). The routed base misses
setup at SS by 77.0 ps, on the same tree::

    [INFO FLW-0980] Timing at slow: setup WNS -77.0 ps TNS -1688.3 ps; hold WNS 10.4 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 130.7 ps TNS 0.0 ps; hold WNS 1.5 ps TNS 0.0 ps;

ECO round 1 changed 276 instances and dropped the wires of 4,615 nets.
Its repair estimated +10.1 ps at SS, and its route gave -12.2 ps (TNS -34.0
ps), from ``u_realigner/rotation[0]`` to ``g_slot[1].data[234]``, where a
BUFx3 drives 37.9 fF at 212 ps of slew and the capture clock is 64 ps
earlier than the launch. Round 2 repairs to a 15 ps margin.

Sign-off and checks in one call
-------------------------------

Round 2 changed fewer instances, estimated +13.5 ps at SS, and its route
gave -5.5 ps on one endpoint, ``u_realigner/rotation[1]`` to
``g_slot[0].data[69]``, where an OA21x2 and an AOI21x1 on the rotation
select switch at 153 and 140 ps of slew. The sign-off command in the same
``make signoff`` call gave::

    FAIL  slack        41 of 42 items passed, 219 s
            fail setup/func/SS: -0.005547 ns (at least 0), u_realigner/rotation[1]$_DFF_P_/QN to u_realigner/g_slot[0].data[69]$_DFFE_PP_/D; 1 of 35217 endpoints miss, by 0.005547 ns in all
    SIGNOFF FAIL falcon_rpl (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at TT +108.8 ps and at FF +155.0 ps; hold at FF +2.2 ps, TT +7.7 ps,
SS +10.9 ps; worst slew 0.2915 ns against 0.32; clock slew 44.7 ps; IR
drop 2.29% on VDD; 89.6 mW at TT; 81,092 placed cells; 793,405 um of wire;
mutants 29 of 30 and 20 of 20; coverage 99.5% of lines and 98.3% of
branches. The project's own checks in the same call::

    check_floorplan: 19 passed, 0 failed, 1 open
    clock_check: slow: 16419 core_clk registers, latency 390.3 to 465.9 ps (mean 417.4), spread 75.6 ps
      hold buffers: 798 (55 scan, 736 port, 7 data)
    clock_check: FAIL: bank 0 moved +23.8 ps from the tree to the routed estimate; bank 2 moved +20.5 ps from the tree to the routed estimate; bank 3 moved +33.9 ps from the tree to the routed estimate; realigner moved +20.0 ps from the tree to the routed estimate

Scan shift passed through all 34 chains (497 to 499 flops), four-state
reset 3 of 3, latency within 7 cycles, and no SLVT cell. The setup miss and
the region move follow from the global-route stage that stopped at -93.9
ps. Both are in ``signoff/pending`` with utilization (49.14%), and the next
step is a third ECO round on the routed database, or the global-route stage
again from the clock tree, which did not fit before the landing time.
``chain_length`` left ``signoff/pending``.

``make handoff`` then wrote the views of round 2, and ``make
handoff-check`` passed: 34 chains of 497 to 499 flops, every port within
its budget on the netlist and on both models, closest the setup of
``out_data[28]`` at SS (1.0 ps on the slow model, 2.5 ps on the netlist).
``tests/cases/scan_bad_chains.txt`` was written again from this stitch.
``signoff run signoff/falcon_rpl.toml --only slack`` with the new row
reads the item as open (``SIGNOFF PARTIAL ... open: slack``). Not run on
r22: the release run, and the whole sign-off command again with the new
rows.

Round 3: threshold swap
-----------------------

Reading round 2's routed database in OpenSTA on its extracted parasitics,
the path that misses is the same as on round 1's, with the same wires up to
the realigner's rotation select, and ends 15.3 ps later: round 2 resized
``u_realigner/place13445``, which drives 45 loads on the rotation tree, from
BUFx6f to BUFx8. On the routed net the BUFx8 takes 100.0 ps against 90.4,
and the BUFx3 behind it 77.0 ps against 71.4. The repair judged that resize
on a placement estimate of the net, since the resizer estimates every net
that it touches, so round 2's +13.5 ps was not the routed figure. Another
round of the same kind would judge its own changes the same way.

The kit's RVT and LVT cells differ only in the threshold implant layers of
their LEF obstructions; sizes, pins and routing shapes are the same. Round 3
(``flow/scripts/eco_vt.tcl``, ``ECO_ROUNDS = eco eco2 eco3`` in the
Makefile) swaps the RVT combinational cells on the worst path to each
endpoint under 10 ps at SS to their LVT twins, swaps back any that lie on a
hold path under 10 ps at either corner, reads the extracted parasitics
again and writes the database without moving a cell or a wire. Its estimate
is therefore the routed timing. Run with ``make eco NUM_CORES=12``, then
``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"``, in r22's build
folder; the stages up to round 2 were up to date and did not run again::

    [INFO FLW-0961] Vt ECO round 1: 73 endpoints under 10 ps at SS, 125 cells swapped to LVT; setup WNS at SS now 5.9 ps.
    [INFO FLW-0961] Vt ECO round 2: 8 endpoints under 10 ps at SS, 0 cells swapped to LVT; setup WNS at SS now 5.9 ps.
    [INFO FLW-0962] Vt ECO: 125 cells swapped to LVT; 0 swapped back for hold under 10 ps.
    [INFO FLW-0980] Timing at slow: setup WNS 5.9 ps TNS 0.0 ps; hold WNS 13.8 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 144.2 ps TNS 0.0 ps; hold WNS 9.7 ps TNS 0.0 ps;

93 of the 125 cells are in the realigner and 31 in the cell allocator. The
round took 9 min 23 s with its final report and GDS, whose extraction read
the same +5.9 ps. The eight endpoints left under 10 ps have no RVT
combinational cell on their worst path.

The first sign-off call after the round still listed the setup miss in
``signoff/pending`` and failed the item on that row alone ("nothing fails
under the pending row ... remove the row"). With the row removed, the next
``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` in the same
folder, every stage up to date, gave::

    PASS  slack        42 of 42 items passed, 235 s
    SIGNOFF PASS falcon_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup at SS is +2.5 ps at the output port ``out_data[28]``, a
register-to-port path within its budget, which round 3 did not touch (it
read +2.5 ps after round 2 as well); the worst register path is +7.2 ps,
``u_ingress/rc_cell[1]`` to ``u_cell_alloc/ref_count[551]``. Setup at TT
+108.8 ps and at FF +155.0 ps, hold at FF +2.2 ps, TT +7.7 ps and SS +10.9
ps, 89.6 mW at TT, 81,092 placed cells and 793,405 um of wire, all as after
round 2.

The release run on the same results at ``7b40ad7``, ``signoff run
signoff/falcon_rpl.toml --release -j 6`` (36 min beside a CI rehearsal),
gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS falcon_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its GDS has the SHA-256
``2c9028b5e3767d45d6cf48518be056b3a06a1391aa3dc722e6f8ae8da316fd94``.
``make handoff`` wrote the views of round 3, and ``make handoff-check``
passed with the figures of round 2 but one: the ``scan_out`` setup at FF
reads 334.0 ps on the model and 326.8 ps on the netlist (334.1 and 327.0
before). ``.ci/run`` from a clean clone of ``7b40ad7`` in an empty
environment passed (12 passed, 628 s with ``NUM_CORES=6``, beside the
release run).
