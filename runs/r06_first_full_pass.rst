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

Detailed routing runs with the stock settings (end iteration 64) at 8
threads and 31 GB. The first three iterations took 48, 47 and 28 minutes and
left 19,924, 3,612 and 2,861 violations. After iteration 1 the violations sat
mostly on M2, as end-of-line keep-out, and as spacing on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     66      0     21      0     15      0      7      0
    EOL                  0    344      0     54      0     34      0      5      0      0      0      0
    Metal Spacing       44     70      0    594      0     56      0      2      0      5      0      1
    Recheck             23    391      0    300      0     45      0      1      0      0      0      0
    Short                0    180      3     98      0     30      0      3      0      0      0      0
    eolKeepOut           0   1626      0    196      0    134      0     21      0      3      0      0
