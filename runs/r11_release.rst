Release 1.0: ``make signoff`` from an empty build folder
=========================================================

Run ``r11`` built the block from a clean checkout and an empty build folder
in two calls, at ``NUM_CORES=12``::

    make final NUM_CORES=12
    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"

The checkout was made at ``1b49c27`` and ``make final`` started there.
While the base stages ran, the ECO's scripts changed on main in three
commits (``22f8b57``, ``2c2bd01``, ``cf655ee``), and the run's checkout was
moved forward to ``cf655ee`` by a fast-forward pull before its ECO stage.
Those commits change ``flow/scripts/eco.tcl``, add
``flow/scripts/slew_upsize.tcl`` and list it among the ECO's inputs in the
``Makefile``; no file that a base stage reads changed, so every stage ran the
files of ``cf655ee``. ``make final`` was split from ``make signoff`` so that
the ECO's new scripts could be tried on the base of ``r09`` while the base
stages ran; ``make signoff`` found every base stage up to date by its
stamps and began with the ECO.

Base variant
------------

The base variant repeated ``r09`` exactly: the same timing after the tree
and after global routing, the same five detailed-route iterations
(31,047, 4,300, 3,032, 107 and 0 violations), the same wire (753,383 um)
and vias (871,404), and the same final report::

    Timing at slow: setup WNS -47.7 ps TNS -717.9 ps; hold WNS 7.6 ps TNS 0.0 ps;
    Timing at fast: setup WNS 144.0 ps TNS 0.0 ps; hold WNS -31.7 ps TNS -451.7 ps;
    75486 instances without taps and fill, 3283 hold buffers.

Stage times: synthesis 2 min, global placement 4.5 min, the tree 11 min,
global routing with its repair 68 min, detailed routing 69 min at 12
threads (35.6 GB at its peak), final report 7 min.

ECO
---

On the base variant's extracted parasitics, the ECO split the same six
clock nets as in ``r09`` (nine register clock pins over 55 ps at SS). Its
repair then ran on the extracted parasitics of every net it left alone and
on placement estimates of the nets it changed (section below):

- slew and capacitance, with 20% margins: 176 slew and 7 capacitance
  violations, 104 buffers on 175 nets and 8 cells resized;
- ``flow/scripts/slew_upsize.tcl``: 33 drivers of pins over 288 ps at SS,
  28 of them upsized (BUFx2 hold buffers to BUFx10, BUFx3 to BUFx12, INVx3
  to INVx11, BUFx12f and BUFx16f to BUFx24); the AOI21x1 and four OA21x2
  drivers have no larger equivalent;
- setup on 80 endpoints to +10.7 ps at SS (12 cells resized, 9 of them to
  LVT), without buffer removal;
- hold on 427 endpoints to +10.0 ps at FF, with 307 hold buffers (3,283 to
  3,590 in all).

676 instances were new, resized or moved. The wires of 1,411 unchanged clock
nets were kept and those of 73,809 nets dropped. The detailed route took
76 minutes at 12 threads, with a peak of 37.0 GB, and fell to no violation
in five iterations::

    31980  3428  2190  78  0

No antenna violation was found. The final report of the ECO variant, on its
extracted parasitics::

    Timing at slow: setup WNS 3.6 ps TNS 0.0 ps; hold WNS 10.1 ps TNS 0.0 ps;
    Timing at fast: setup WNS 154.1 ps TNS 0.0 ps; hold WNS 0.5 ps TNS 0.0 ps;
    76114 instances without taps and fill, 3590 hold buffers.

====================================  ================  =================  ================  ================
ECO on the base of ``r09``            r09 (full route)  r10e (clock kept)  r10f (2nd round)  r11
====================================  ================  =================  ================  ================
starts from                           r09 base          r09 base           r10e              r11 base (= r09)
estimate on changed nets              none              none               none              placement
setup at SS after the repair          +10.7 ps          +10.7 ps           +12.3 ps          +10.7 ps
setup at SS after the route           -3.2 ps           +3.5 ps            +9.6 ps           +3.6 ps
hold at FF after the repair           +10.0 ps          +10.0 ps           +10.0 ps          +10.0 ps
hold at FF after the route            -21.2 ps          -21.1 ps           +8.7 ps           +0.5 ps
hold buffers added                    536               543                131               307
detailed route                        55 min, 12 thr.   117 min, 8 thr.    66 min, 12 thr.   76 min, 12 thr.
====================================  ================  =================  ================  ================

With estimates on the changed nets, one round lost 9.5 ps of hold at FF in
its route, against 31 ps for the same start without them, and setup 7.1 ps.
Both stay short of the aim of 5 ps.

Parasitics of the ECO's repair
------------------------------

The ECO session reads the base variant's extracted parasitics, and until
``22f8b57`` it set no estimate. The resizer then gave every net that it made
or changed no wire at all, which the log announced three times a round::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

That is why a first round, which changes hundreds of nets, missed its own
estimate by 31 ps of hold at FF (``r09`` and ``r10e``), while a second round
on few nets landed within 3 ps (``r10f``). The ECO now sets estimates, reads
the extracted parasitics back over them, and estimates again the nets at the
new instances of the clock split; the resizer then estimates only what it
touches. Probes on the routed databases of ``r10f`` and ``r09``, each reading
the same ``6_final.spef``, gave:

==========================================  ==============  ==============
Probe (``exp/hybrid.tcl``, not committed)   setup SS, ps    hold FF, ps
==========================================  ==============  ==============
r10f, extracted                             +9.6            +8.7
r10f, placement estimate on every net       -1.0            -58.4
r10f, global-route estimate on every net    -20.2           -35.0
r10f, estimate, then extracted read back    +9.6            +8.7
r09 base, extracted                         -47.7           -31.7
r09 base, global-route estimate             -51.6           -62.0
==========================================  ==============  ==============

Reading the extracted parasitics back restores every figure exactly.

Estimates from global routes would have served the slew repair best: on
them, ``repair_design`` on the base of ``r09`` took
``u_cell_buffer/g_bank[0].u_bank_lo/wire20536/A`` from 569 to 44 ps, and
the slew misses from 45 to 4, because the global route of that net follows
its routed detour. But the repair on them stopped, in three different ways:

- On ``r10f``: ``RSZ-0074 Failed to build tree from global routes for pin
  'u_cell_alloc/place11810/Y' ... found route to 16 pins, expected 17``. The
  stored global routes of a database that two ECO rounds had changed miss
  pins.
- On the base of ``r09``, with the clock split first: ``RSZ-0074`` on
  ``u_scheduler/net9218`` (2 of 9 pins), and once the incremental router had
  seen that, ``GRT-0703 No segment was found in the routing that connects to
  the pin position`` in the setup repair.
- With an estimate set before the clock split, ``insert_buffer`` legalizes
  the new buffer at once, and the session stopped with SIGFPE in
  ``dpl::Opendp::pointOffMacro``.

The committed ECO (``2c2bd01``) therefore splits the clock first, estimates
from placement, and skips buffer removal in the setup repair, whose joining
of two nets' routes gave ``GRT-0703`` with an estimate set. Run ``e12``
tried each version of the ECO on the base of ``r09`` and was stopped before
its detailed route, which could not run beside the base variant's route of
``r11`` (each takes about 36 GB of the machine's 47).

Estimates from placement do not follow a detour. ``repair_design`` sizes its
buffers on a Steiner tree of the net in any case: on ``r10f`` it found 63
slew violations on the extracted parasitics (with its 20% margin) and
inserted 2 buffers, and 16 pins stayed over the limit in its own view. Of
the 11 pins over the limit at SS on ``r10f``, 9 were on nets driven by a
BUFx3, an INVx3 or a BUFx2 hold buffer with one to three loads, and 2 by a
BUFx12f or BUFx16f on a detoured net. ``flow/scripts/slew_upsize.tcl``
(``cf655ee``) therefore upsizes the drivers of the pins that stay over 90%
of the limit at SS on the extracted parasitics after ``repair_design``,
before the setup and hold repair, and leaves clock nets alone: the first
version also took a trunk buffer of the register tree,
``clkbuf_5_18_0_core_clk_regs``.

Sign-off
--------

``make signoff`` then ran the sign-off command on the ECO's database
(``signoff run signoff/falcon_rpl.toml --record -j 12 --out
build/signoff/falcon_rpl``, 25 minutes) and the project's own checks. The
command's lines, with its notes and the ``shift`` mode's repeats of the
``func`` items left out, and the items after the first two of each slew and
capacitance line cut::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  macros       15 of 15 items passed, 119 s
    PASS  crossings    6 of 6 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 263 s
    OPEN  electrical   5 of 13 items passed, 263 s
            fail slew/func/SS: 3 pins over; worst u_realigner/_15918_/B 0.3956 ns (at most 0.32), u_realigner/_14020_/A 0.3954 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst u_cell_buffer/g_bank[0].u_bank_hi/wire20557/A 0.3618 ns (at most 0.32), u_realigner/_15918_/B 0.3465 ns (at most 0.32)
            fail slew/func/FF: 6 pins over; worst u_cell_buffer/g_bank[0].u_bank_hi/wire20557/A 0.3573 ns (at most 0.32), clkbuf_leaf_18_u_ingress/g_queue[3].g_entry[2].entry_gclk/A 0.3278 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst u_realigner/_15028_/Y 23.11 fF (at most 23.04)
    PASS  corners      11 of 11 items passed, 271 s
    PASS  slack        42 of 42 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  power        4 of 4 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 825 s
    PASS  exceptions   3 of 3 items passed, 887 s
    PASS  constrained  19 of 19 items passed, 887 s
    PASS  clocks       16 of 16 items passed, 888 s
    PASS  sdc          21 of 21 items passed, 888 s
    FAIL  routing      6 of 7 items passed, 984 s
            fail pending/*: nothing fails under the pending row falcon_rpl:routing: remove the row
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  rtl          6 of 6 items passed, 1519 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL falcon_rpl (not signed off): 26 passed; failed: routing; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
Setup passes at +3.6 ps (``setup_slack_ns=0.003559``) and hold at +0.5 ps
(``hold_slack_ns=0.000527``), within 0.1 ps of the ECO's own final report.
The routing rules are clean: the ECO's route left no corner-spacing
violation this time, and ``routing`` failed only on its pending row from
``r10f``, which is removed. The IR drop is 2.29% on VDD and 1.86% on VSS,
the worst register clock pin 41.0 ps at TT, the mutant run 29 of 30 and 20
of 20 control. ``--record`` wrote the figures to ``runs/signoff.csv``.

The slew misses fell from 11 pins at SS in ``r10f`` (worst 0.536 ns) to 3
(worst 0.396 ns, ``u_realigner/_15918_/B``). The pin of ``r10f``'s worst
miss, ``u_cell_buffer/g_bank[0].u_bank_lo/wire20536/A``, is no longer over.
The same three pins are over at SS and TT: ``u_realigner/_15918_/B`` and
``u_realigner/_14020_/A`` on one net, and
``u_cell_buffer/g_bank[0].u_bank_hi/wire20557/A`` (0.373 ns at SS), the far
end of a buffered net in bank 0. At FF they are joined by three clock pins,
the inputs of the leaf buffers ``clkbuf_leaf_16`` to ``clkbuf_leaf_18`` under
the clock gate of ``u_ingress/g_queue[3].g_entry[2]`` (0.323 to 0.328 ns),
which are not over at SS or TT. The capacitance miss is on the AOI21x1
``u_realigner/_15028_`` (23.11 fF of 23.04 at FF), for which the kit has no
larger AOI21.

The project's own checks in the same call:

- scan shift: all 32 chains of the final netlist shift a pattern through
  (31 of 487 or 488 flops on ``core_clk``, one of 274 on ``apb_clk``);
- four-state reset: 3 of 3 runs;
- latency: 6 cycles in each of 3 cases;
- SLVT: 0 in the synthesized netlist (66,523 instances), the final netlist
  (76,114) and the final database (207,508 with taps and fill);
- floorplan and chains: 20 of 20;
- ``check-clock``: FAIL, as its goals are missed::

    clock_check: slow: 15126 core_clk registers, latency 292.2 to 448.5 ps (mean 341.5), spread 156.3 ps
    clock_check: fast: 15126 core_clk registers, latency 164.9 to 307.6 ps (mean 206.5), spread 142.7 ps
      hold buffers: 3590 (2257 scan, 566 port, 767 data)

  Its comparison of region means after the tree and on global routes
  failed too, on bank 2 (+65.6 ps) and bank 3 (+27.8 ps) among others; the
  read lanes moved +55.9 ps.

``make signoff`` exited with an error, for the command's verdict and
``check-clock``. A one-off script on the final database found no hold buffer
that drives a macro pin (design review R9).

Release run
-----------

With the routing row removed from ``signoff/pending`` and the electrical row
renewed, the release bars ran on the same results
(``signoff run signoff/falcon_rpl.toml --release -j 12 --out
build/signoff/release``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  crossings    6 of 6 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  macros       15 of 15 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 252 s
    FAIL  electrical   5 of 13 items passed, 252 s
            fail slew/func/SS: 3 pins over; worst u_realigner/_15918_/B 0.3956 ns (at most 0.32), u_realigner/_14020_/A 0.3954 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst u_cell_buffer/g_bank[0].u_bank_hi/wire20557/A 0.3618 ns (at most 0.32), u_realigner/_15918_/B 0.3465 ns (at most 0.32)
            fail slew/func/FF: 6 pins over; worst u_cell_buffer/g_bank[0].u_bank_hi/wire20557/A 0.3573 ns (at most 0.32), clkbuf_leaf_18_u_ingress/g_queue[3].g_entry[2].entry_gclk/A 0.3278 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst u_realigner/_15028_/Y 23.11 fF (at most 23.04)
    PASS  slack        42 of 42 items passed, 260 s
    PASS  corners      11 of 11 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  power        4 of 4 items passed, 490 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  exceptions   3 of 3 items passed, 822 s
    PASS  constrained  19 of 19 items passed, 822 s
    PASS  clocks       16 of 16 items passed, 822 s
    PASS  sdc          21 of 21 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  drc          3 of 3 items passed, 981 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  rtl          6 of 6 items passed, 1445 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL falcon_rpl (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail an open item, so ``electrical``, pending in the run
of ``make signoff``, fails here; its items are the same. Every other check
passed or had nothing to judge, ``routing`` among them now that its row is
gone, and ``record`` found all 20 figures within 2% of the ones that the
first run wrote to ``runs/signoff.csv``. The release run took 24 minutes.

Hand-off
--------

``make -o build/flow/results/asap7/falcon_rpl/eco/6_final.gds handoff``
wrote the views from the ECO's database in 9 minutes, each timing model and
constraint set in a session of its own with one corner loaded, and
``make handoff-check`` read them back::

    latency fast core_clk: mean 191.6 ps, 141.3 to 307.6 ps over 15126 registers
    latency slow core_clk: mean 314.9 ps, 246.5 to 448.5 ps over 15126 registers
    read_views: PASS

``make picture`` drew ``doc/images/placement.png`` from the ECO's database.

What was not run or not shown
-----------------------------

- The ECO of ``cf655ee`` has run once, in ``r11``; a second run of it, at
  the same thread count, to show that it repeats was not made.
- The ECO's route moved setup by 7.1 ps and hold by 9.5 ps against its
  repair's estimate, beyond the 5 ps aimed at. The placement estimate of
  the changed nets does not follow the router's detours.
- The clock tree, the stitch and the hold-buffer count are those of ``r09``.
- ``make final`` and ``make signoff`` were two calls, and the checkout moved
  from ``1b49c27`` to ``cf655ee`` between them, as said above.
