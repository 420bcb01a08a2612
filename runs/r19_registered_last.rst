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


Sign-off
--------

The first ``make signoff`` call ran the sign-off command on round 2's
results. It failed ``crossings`` alone, 5 of 6 items::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.config_blocked_q (core_clk) to u_regs.u_apb_sync.meta[0] (apb_clk).

That level came with the repair of F1 (a configuration that would need a
third set waits) and passes ``rpl_sync`` in ``u_regs``; ``d983eb4`` lists
it with its reason in ``signoff/falcon_rpl.toml``. That call was stopped by
hand after the check. A second ``make signoff NUM_CORES=12
SIGNOFF_ARGS="-j 12"`` at ``d983eb4`` found every stage up to date and gave
SIGNOFF FAIL with 28 checks passed: only ``record`` failed, 16 of 20 items,
because ``runs/signoff.csv`` held r16's figures (cell area 11,769 against
11,269 um2, excepted endpoints 3,598 against 3,556, synthesized cells
70,763 against 66,541, wire 780,200 against 752,650 um). A third call,
``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` at ``1eba0ec``,
found every stage up to date, and the sign-off command's lines were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  crossings    7 of 7 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  macros       15 of 15 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 217 s
    PASS  corners      11 of 11 items passed, 221 s
    PASS  slack        42 of 42 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 275 s
    PASS  power        4 of 4 items passed, 442 s
    PASS  clocks       16 of 16 items passed, 629 s
    PASS  constrained  19 of 19 items passed, 629 s
    PASS  exceptions   3 of 3 items passed, 629 s
    PASS  sdc          21 of 21 items passed, 630 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 727 s
    PASS  drc          3 of 3 items passed, 773 s
    PASS  routing      6 of 6 items passed, 810 s
    PASS  rtl          6 of 6 items passed, 1094 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS falcon_rpl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS chain 0: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 1: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 2: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 3: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 4: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 5: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 6: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 7: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 8: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 9: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 10: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 11: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 12: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 13: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 14: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 15: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 16: apb_clk, 276 flops, inverted 0, pattern out after 276 cycles
    PASS chain 17: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 18: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 19: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 20: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 21: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 22: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 23: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 24: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 25: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 26: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 27: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 28: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS chain 29: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 30: core_clk, 497 flops, inverted 1, pattern out after 497 cycles
    PASS chain 31: core_clk, 498 flops, inverted 0, pattern out after 498 cycles
    PASS both (0.2 s)
    PASS core (0.2 s)
    PASS apb (0.3 s)

The project's own checks in the same call: ``make check-scan-shift`` 32
passed, 0 failed; ``make check-four-state`` 3 passed; ``make check-latency``
6 cycles in each case; ``make check-slvt`` 0 SLVT instances in the
synthesized netlist, the final netlist and the database; ``make
check-floorplan`` 19 passed, 0 failed, 1 open (utilization). ``make
check-clock`` failed::

    clock_check: slow: 15426 core_clk registers, latency 391.8 to 476.7 ps (mean 417.8), spread 84.9 ps
    clock_check: fast: 15426 core_clk registers, latency 224.1 to 289.5 ps (mean 243.2), spread 65.4 ps
      hold buffers: 851 (52 scan, 791 port, 8 data)
    clock_check: FAIL: slow spread 84.9 ps over 80; bank 2 moved +22.6 ps from the tree to the routed estimate; bank 3 moved +24.6 ps from the tree to the routed estimate

The macro clock pins lead the register mean by 44.2 to 73.5 ps at FF and
by 81.2 to 120.2 ps at SS (same check). Worst items of the sign-off
command: setup at SS +13.3 ps (``out_ready`` to ``u_egress/out_data[61]``),
hold at FF +9.7 ps (``u_egress/g_entry[1].beat[232]`` to a scan input of
``g_entry[3]``), slew 0.2939 ns against 0.32 at SS, load 22.77 fF against
23.04 at FF, clock slew 47.6 ps at TT, IR drop 2.29% on VDD, power 88.4 mW
at TT in the workload, 75,857 placed cells, 780,199 um of wire.

Not run
-------

``make handoff`` and ``make handoff-check`` on r19, and a release run
(``signoff run --release``).
