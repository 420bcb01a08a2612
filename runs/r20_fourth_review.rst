Run r20: the repairs of the fourth review, from synthesis
=========================================================

Run ``r20`` is the layout of the RTL that carries the repairs of the fourth
review (``doc/design_review.rst``, G1 to G4), built by ``make grt
NUM_CORES=12`` and then ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record
-j 12"`` from an empty build folder, on the RTL, constraints and flow of
``2c6df51``.

The RTL change
--------------

``a5497c8`` changes three units:

- ``rpl_regs``: a configuration transfer carries its own copy of PROFILE
  and SLICE, loaded at the edge at which the request rises. Writes never
  wait. After an APB reset the copy holds the reset values and the first
  request sends it unchanged, so packets that end before the reset values
  land cannot take a later write. The configuration-blocked level and its
  crossing are gone.
- ``rpl_scheduler``: chain tails of four or more cells are marked in a
  256-bit map at their first cell and go to the next idle walker, lowest
  cell first. The release claims, and the wait of a copy's last step on
  them, are gone.
- ``rpl_ingress``: 16 finished entries in place of 8, and a full bank
  queue takes the head beat in the cycle in which its oldest entry is
  written.

The four new cases of the ``directed`` run fail on r19's RTL and pass on
this one at ``WINDOW_BYTES`` 64 and 96. ``make check-four-state`` passed 3
of 3 and ``make check-latency`` gave 6 cycles in each case. Before the
depth was chosen, the rounds of ``read_run`` were run with 8 to 24 finished
entries: 12 refused 39 beats and 13 refused 38, all on a full finished
queue, while 14 and more refused none once the bank queue took a beat at
its write. Without that, 16 to 24 entries still refused 38 beats, one a
round, each on a full bank queue in the cycle of its first write.

A stopped tree
--------------

The first tree of this RTL, at ``a5497c8`` with the flow of r19, put
apb_clk's registers at 997 to 1,092 ps of latency at SS, against about 118
ps in r19, and hold repair inserted 4,044 buffers::

    [INFO RSZ-0032] Inserted 4044 hold buffers.
    final | 5 | 4044 | 0 | +1.2% | 10.026 | 0.000 | u_regs/transfer_span[51]$_SDFF_PN0_/D

The transfer copy brought the first clock gate on apb_clk. The tree script
lists for the tree builder the outputs of core_clk's gates only, so the
gate's 224 registers stayed on one unbuffered net, and the builder balanced
the rest of apb_clk to that net. ``2c6df51`` adds the outputs of apb_clk's
gates to the list. The run was stopped in its global-route stage and
started again from synthesis.

Stages
------

=================  ==========  ==========  ==========  ========  ============
Stage              Setup SS    Hold SS     Hold FF     Hold buf  Overflow
=================  ==========  ==========  ==========  ========  ============
clock tree         +0.6 ps     +27.1 ps    +8.2 ps     719       n/a
global route       -0.2 ps     +24.9 ps    +10.0 ps    791       0
routed base        -32.7 ps    +17.1 ps    -2.4 ps     791       0
ECO 1, estimate    +10.2 ps    +24.8 ps    +10.1 ps    816       n/a
ECO 1, routed      -0.1 ps     +22.3 ps    +5.9 ps     816       0
ECO 2, estimate    +15.3 ps    +26.8 ps    +10.3 ps    n/a       n/a
ECO 2, routed      +0.2 ps     +22.5 ps    +4.4 ps     821       0
sign-off           +2.1 ps     +20.4 ps    +4.2 ps     821       0
=================  ==========  ==========  ==========  ========  ============

After synthesis the cells take 10,209.6 um2, for a starting utilization of
48.69% (r19: 9,680.8 um2, 47.54%). apb_clk's registers sit at 188 to 200 ps
after the tree. On the global routes the register clock latency at SS
spreads over 61.5 ps (416.7 to 478.2 ps), and the region means moved 9.7
to 17.5 ps from the tree's estimate, within the goals of ``make
check-clock``. The global-route stage's recovery passes took setup at SS
from -159.8 ps before their repair to -7.6, -1.3 and -0.2 ps after each
route.

The stitch made 31 chains of 520 or 521 flops on core_clk and one of 499
on apb_clk, since the design now has 16,135 scan flops on core_clk and the
32 scan ports of the port list carry 500 each at most.

Detailed routing took 1 h 16 min at 12 threads and ended with no violation
(36,276 after the first iteration, 951,964 vias). The routed base, in the
flow's final report, misses setup at SS by 32.7 ps on the realigner, from
``u_realigner/rotation[1]`` to ``g_slot[1].data[82]``, the path that the
ECO rounds of r16 and r19 also repaired::

    [INFO FLW-0980] Timing at slow: setup WNS -32.7 ps TNS -4351.0 ps; hold WNS 17.1 ps TNS 0.0 ps;
    [INFO FLW-0980] Timing at fast: setup WNS 139.6 ps TNS 0.0 ps; hold WNS -2.4 ps TNS -2.4 ps;

ECO round 1 changed 341 instances, dropped the wires of 5,475 nets and
routed them again in about 55 minutes. Its repair estimated +10.2 ps at SS,
and its route gave -0.1 ps, on the ``out_ready`` tree again, from the port
through ``u_egress/place14233`` (33 loads) to ``u_egress/out_bytes[5]``, as
in r19's first round. Round 2 repairs to a 15 ps margin.

Sign-off and checks in one call
-------------------------------

Round 2 routed with no violation, +0.2 ps at SS in the flow's final
report. The sign-off command in the same ``make signoff`` call gave::

    SIGNOFF PASS falcon_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +2.1 ps, at TT +91.4 ps, at FF +141.0 ps; hold at FF +4.2 ps,
TT +10.4 ps, SS +20.4 ps; worst slew 0.3172 ns against 0.32; clock slew
47.2 ps; IR drop 2.28% on VDD; 89.5 mW at TT; 80,018 placed cells; 791,549
um of wire; mutants 29 of 30 and 20 of 20; coverage 99.5% of lines and
98.3% of branches. The project's own checks in the same call::

    clock_check: slow: 16137 core_clk registers, latency 385.2 to 458.2 ps (mean 415.8), spread 73.0 ps
    clock_check: fast: 16137 core_clk registers, latency 224.2 to 271.5 ps (mean 241.5), spread 47.3 ps
      hold buffers: 821 (69 scan, 737 port, 15 data)
    clock_check: PASS
    check_floorplan: 18 passed, 0 failed, 2 open

Scan shift passed through all 32 chains, four-state reset 3 of 3, latency
6 cycles, and no SLVT cell. The two open items are the starting
utilization (48.69%) and the chain length (520 and 521 flops against 500),
both in ``signoff/pending``.

``make handoff`` then wrote the views of round 2, and ``make
handoff-check`` failed on 31 faults, each a ``core_clk`` chain over 500
flops, and on nothing else. ``tests/cases/scan_bad_chains.txt`` was
written again from r20's stitch, and ``make check-scan-shift-bad`` failed
on it as it should (31 passed, 1 failed).

The read-back then stopped before its timing sessions, since any fault
stopped them. It now counts a chain over 500 flops as a miss in views that
are otherwise well formed and times them still (``2f8a58c``): it failed
again on the same 31 chains, and every port met its budget on the netlist
and both models, closest the setup of ``out_ready`` at SS on the netlist
(2.1 ps). The integration notes carry these figures.

The release run, ``signoff run signoff/falcon_rpl.toml --release -j 4`` on
the results of round 2, read at ``2f8a58c`` (45 min beside other runs)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS falcon_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two rows of ``signoff/pending`` are the project's own, which the
command does not judge, so r20 is not a release while they stand.
