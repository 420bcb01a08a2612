First full pass
===============

Run ``r06`` takes the RTL and flow of ``15a128d`` from synthesis to GDS at
``NUM_CORES=8``, and is judged by ``make signoff``. Run ``r05`` ran the RTL of
``c6fa78f`` with the same flow at ``NUM_CORES=4``. Its clock tree repeated
``r04`` exactly (69,507 instances, 2,520 hold buffers, setup -53.6 ps), and
it was stopped in global routing once the clock tree of ``r06`` had met setup.

Two changes took ``r04`` to ``r06``:

- RTL: ``out_ready`` selects the egress outputs in ``rpl_out_select``, a
  module of its own. At the placement of ``r04`` the worst path ran from
  ``out_ready`` through an OA21, two buffers and three gates of data logic that
  synthesis had folded together with the select. Each register now has one
  gate after its select. The bench, the latency bench and the mutants pass
  unchanged (29 of 30 caught; the scheduler mutant that survived before was
  set aside by the sign-off command's proof that no output changes).
- Flow: the stock repair after global routing has no iteration limit, and in
  ``r04`` it swung between -59 and -85 ps for 25 minutes. The hook
  ``flow/scripts/post_global_route.tcl`` repairs setup with a limit of 400
  iterations, then hold.

The write queue of the far bank (``in_data`` path in ``r04``) needed no RTL
change: in ``r04`` the repair at global routing cleared it within 10
iterations, and at the placement of ``r04`` the path had +116 ps.

Synthesis, floorplan and placement
----------------------------------

- 66,398 cells after synthesis, cell area 9,199 um2 without macros.
- Outline from 46% starting utilization: die 264.60 x 179.28 um
  (47,437 um2), core 262.44 x 174.96 um, utilization 46.49%.
- Placement met setup after repair: ``worst slack max 0.13`` ps at SS.
- No SLVT cell; the floorplan check passed 14 of 14 before stitching.

Clock tree
----------

The flow's summary lines before and after repair (``4_1_cts.log``)::

    before  Timing at slow: setup WNS -201.2 ps TNS -7313.2 ps; hold WNS -98.3 ps TNS -4171.6 ps;
            Timing at fast: setup WNS 135.2 ps TNS 0.0 ps; hold WNS -66.0 ps TNS -9109.1 ps;
    after   Timing at slow: setup WNS 2.6 ps TNS 0.0 ps; hold WNS 10.1 ps TNS 0.0 ps;
            Timing at fast: setup WNS 149.1 ps TNS 0.0 ps; hold WNS 4.4 ps TNS 0.0 ps;
            71554 instances without taps and fill, 2756 hold buffers.

31 chains of 487 or 488 flops on ``core_clk`` and one of 274 on ``apb_clk``
were stitched after the tree. ``make check-scan-shift`` on the global-routed
database shifted a pattern through all 32; ``make check-scan-shift-bad`` failed
as it must on the chain list of this stitch with two flops swapped
(``tests/cases/scan_bad_chains.txt``, written again by ``make scan-bad-chains``).
Register clock latency at SS spans 103 ps (the early macro clocks) to 401 ps.

Of the hold buffers in ``r04`` (same tree scripts), about 1,030 drive scan
inputs, 255 the input buffers of ``in_data`` (whose port register sits behind
a clock gate, so its clock comes later than the mean arrival that the port
budget counts from) and 215 data inputs of the ingress queues. None drives a
macro input: the early macro clocks did what design review R9 asked.

Global route
------------

No overflow; 22.64% of the resources used, M3 the busiest at 31.2%, wire
length 888,246 um. The summary before and after the repair hook::

    before  Timing at slow: setup WNS -361.6 ps TNS -110134.9 ps; hold WNS -135.1 ps TNS -17097.1 ps;
            Timing at fast: setup WNS 138.5 ps TNS 0.0 ps; hold WNS -130.1 ps TNS -25511.2 ps;
    after   Timing at slow: setup WNS -76.8 ps TNS -1431.5 ps; hold WNS 8.9 ps TNS 0.0 ps;
            Timing at fast: setup WNS 147.3 ps TNS 0.0 ps; hold WNS -36.3 ps TNS -65.8 ps;
            74193 instances without taps and fill, 4203 hold buffers.

The setup repair stopped at its limit (``-31.444`` ps, 7 endpoints, after 400
iterations in 431 s); hold repair then added 1,928 buffers in 1,515 s and cost
setup again. The hook took 53 minutes.

On global-route parasitics the register tree is about 130 ps slower than on
the placement estimate that built it (latency up to 528 ps against 401), while
the gated branches and the macro taps hardly move. That skew makes both
classes of miss:

- Setup: the realigner's window slots, whose gated clock arrives at about
  300 ps, capture data launched by ``u_read_lanes`` flops at about 500 ps
  (``u_realigner/g_slot[1].data[159]``, -76.8 ps), and the write queue of
  bank 3.
- Hold: the bank macros, clocked at 215 ps, launch into read-data registers
  clocked at 528 ps (-135 ps before repair), which took most of the new hold
  buffers.

The tree buffers behind it sit in the wrong channel. ``clkbuf_5_16_0`` stands
at x = 199.6 um in the bank-3 channel and drives seven leaf buffers at x = 152
to 160 um in the bank-2 channel, across two macros, on a net of 56 fF;
``clkbuf_5_18_0`` does the same. The leaf buffer behind it reads 179 ps
with its input wire, against 38 ps for ``clkbuf_leaf_233`` on a short net. A
tree built again with ``-obstruction_aware`` from the same placement gave the
same latencies and slack to the picosecond on the placement estimate, so that
option does not move these buffers.

Detailed route
--------------

Detailed routing ran with the stock settings (end iteration 64) at 8
threads. It took 2 h 32 min, peaked at 33.9 GB, and ended clean after six
iterations; ``DRT-0199`` gave 30,120, 4,372, 3,352, 138, 4 and 0 violations
after iterations 0 to 5. The first three took 48, 47 and 28 minutes. After
iteration 1 the violations sat mostly on M2, as end-of-line keep-out, and as
spacing on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     66      0     21      0     15      0      7      0
    EOL                  0    344      0     54      0     34      0      5      0      0      0      0
    Metal Spacing       44     70      0    594      0     56      0      2      0      5      0      1
    Recheck             23    391      0    300      0     45      0      1      0      0      0      0
    Short                0    180      3     98      0     30      0      3      0      0      0      0
    eolKeepOut           0   1626      0    196      0    134      0     21      0      3      0      0

The routed database has 754,260 um of wire and 866,609 vias; the router's
antenna check found no net or pin violation. Filling then stopped with
``DPL-0050`` (no fillers found for LVTN): the platform lists only the first
Vt's fillers. ``FILL_CELLS`` now names the LVT ones too, in a settings section
that only the fill step hashes, and the fill placed 125,092 filler and decap
cells on the routed database of ``r06``.

Finishing
---------

``make final`` wrote the final database, SPEF, netlist and a 125 MB GDS. The
final report's summary on the extracted parasitics, read for each corner by
``flow/scripts/post_final_report.tcl``::

    Timing at slow: setup WNS -44.3 ps TNS -637.1 ps; hold WNS -0.7 ps TNS -0.7 ps;
    Timing at fast: setup WNS 152.3 ps TNS 0.0 ps; hold WNS -16.7 ps TNS -55.3 ps;
    74193 instances without taps and fill, 4203 hold buffers.

Setup came out 32 ps better than at global route. The worst setup path runs
from ``u_realigner/rotation[1]`` (clock at 345 ps) to a window slot
(``g_slot[1].data[22]``, gated clock at 276 ps). The worst hold at FF runs from
bank 3's read-data registers (clock at 180 ps) to
``u_read_lanes/lane_data[550]`` (300 ps), and at SS from ``scan_in[25]`` to
``u_egress/out_data[219]``. Register clock latency at SS now spans 103 ps
(macro taps) to 469 ps, against 401 ps after the tree.

The flow's own drop analysis, fed over all top straps, read a worst drop of
15.6 mV on each rail; sign-off feeds the grid at the bumps instead.

The timing ECO (``make eco``, ``flow/scripts/eco.tcl``) was started at 4
threads beside the sign-off run. On the extracted parasitics it repaired
setup of all 45 endpoints (to +0.049 ps) and hold of 248 endpoints with a
10 ps margin (240 buffers), touching 359 instances and 719 nets. Its detailed
route then went over the whole die again (iteration 0 at 20% after 12
minutes) and was stopped at landing, so the ECO has no routed result; its
detailed route needs limiting to the touched nets before it is run again.

Sign-off
--------

The database before the ECO was judged with::

    signoff run signoff/falcon_rpl.toml -D variant=base --record -j 8 --out build/signoff/falcon_rpl

It took 44 minutes and ended::

    SIGNOFF FAIL falcon_rpl (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement, macros,
    grid, routing, antenna, power, drc, lvs, corners, parasitics, record; open: structure, crossings, ir,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the "failed" group failed only on its stale pending row
("nothing fails under the pending row ... remove the row"): gate-level
simulation, equivalence, the RTL comparison, placement, macros, grid,
routing, antennas, power, DRC (the deck ran on 98 of the die's 486 windows;
61,884 markers in 16 rules that stock blocks break too are not judged), LVS,
corners and parasitics all passed their own items; ``record`` wrote
``runs/signoff.csv`` and had no item of its own that failed. ``signoff/pending`` now lists only
what failed. The real misses, each with the tool's line:

- ``slack``: ``setup/func/SS: -0.044268 ns ... u_realigner/rotation[1]$_DFF_P_/QN
  to u_realigner/g_slot[1].data[22]$_DFFE_PP_/D; 45 of 32090 endpoints miss,
  by 0.6371 ns in all``; ``hold/func/FF: -0.016652 ns ...
  u_cell_buffer/g_bank[3].u_bank_lo/rdata[38]$_DFF_P_/QN to
  u_read_lanes/lane_data[550]$_DFF_P_/D; 12 of 31856 endpoints miss``;
  ``hold/func/SS: -0.005085 ns, scan_in[25] to u_egress/out_data[219]$_DFF_P_/SI``.
  The same in ``shift``.
- ``electrical``: ``slew/func/SS: 524 pins over; worst
  u_read_lanes/_2119_/B1 0.7309 ns (at most 0.32)``; ``capacitance/func/SS:
  3 pins over; worst u_realigner/_16553_/Y 28.19 fF (at most 23.04)``.
- ``clocks``: ``slew/func/TT: 153.83 ps (at most 60),
  u_ingress/g_queue[3].g_entry[1].entry_data[168]$_DFF_P_/CLK; 7 of 15395
  pins over``.
- ``ir``: ``drop/VDD: 4.2153 % (at most 2.5), 29.5 mV at
  u_copy_queue/u_queue_hi/u_ram``; ``drop/VSS: 3.3937 %``.
- ``crossings``: ``scan_out[16] takes u_regs.slice_length with no select,
  enable or clock gate that follows from a listed synchroniser out of
  apb_clk``.
- Two misses were the configuration's, and are mended in
  ``signoff/falcon_rpl.toml``: the core-to-APB configuration-valid level is
  named ``u_regs.cfg_valid`` in the final netlist, and the 19 unread APB inputs
  (``apb_paddr[1:0]``, ``apb_pwdata[31:15]``) are listed under ``[[allow]]``
  with the register map as the reason. A run of ``--only structure,crossings``
  on the same database with the mended configuration (and the pending list of
  that run) passed every item of ``structure`` (``unread inputs that are
  listed: 19``) and left only the ``scan_out[16]`` item of ``crossings``.

Figures of the run (``runs/signoff.csv``, written by ``--record``): 66,387
synthesized cells, die 47,437 um2, core 45,917 um2, cell area 11,311 um2,
754,260 um of wire, 88.3 mW, setup slack -0.044 ns, hold slack -0.017 ns.

The project's own checks on the same database passed: ``make check-slvt``
(0 SLVT cells in the synthesized and final netlists and in the final
database), ``make check-floorplan`` (20 of 20, with the chain list),
``make check-floorplan-bad`` (failed as it must), ``make check-scan-shift``
(32 of 32 chains), ``make check-four-state`` (3 of 3) and
``make check-latency`` (6 cycles). They were run with ``ECO_RESULTS`` and
``SCAN_RESULTS`` set to the base variant, since the ECO had not run.

What each class needs next
--------------------------

- Clock tree: the level-5 buffers that stand in one bank channel and drive
  leaves in the next, across two macros, cause both the setup and the hold
  misses. ``-obstruction_aware`` and ``-distance_between_buffers 40`` did not
  move them (same placement, placement and global-route estimates). Next: a
  trunk per bank channel built by hand and passed to the tree builder with
  ``-clk_nets``, or sinks grouped by channel before clustering.
- Setup and hold at sign-off: the scripted ECO (``make eco``) repairs on the
  extracted parasitics and reroutes only the touched nets.
- Slew and capacitance: ``repair_design`` on the extracted parasitics, which
  the ECO script does not run yet.
- Clock slew at the bank-3 write queue: its gated branch needs a stronger or
  nearer buffer.
- IR drop: the copy queue's register files on the north edge are fed from
  the nearest bumps only; the bump pattern near the north edge or a denser
  M7 and M8 mesh over those macros.
- The APB chain's ``scan_out`` port: pin the chain to a fixed port in the
  stitch and give that port its budget against ``apb_clk``.
