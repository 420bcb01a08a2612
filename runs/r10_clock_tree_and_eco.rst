Clock tree experiments and an ECO that keeps the clock wires
============================================================

Run ``r10`` was a ``make signoff`` call from an empty build folder, at
``NUM_CORES=12``, meant to close the block. It did not reach detailed
routing. Legalization after the hold repair on global routes failed::

    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route.tcl, 121 DPL-0036

The runs ``r10a`` to ``r10d`` start from the placement of ``r09``, which
``r10`` repeated exactly (the same timing before repair after the tree, to
0.1 ps). ``r10e`` and ``r10f`` are ECO rounds on the routed database of
``r09``. The register clock latency is read by ``scripts/clock_check.py``
from the reports of ``flow/scripts/clock_latency.tcl`` (commit ``9383ab2``).

Clock latency by stage
----------------------

The tree of ``r09`` was built on an M5 wire estimate. Its latency moves a
long way between the stages of the flow. Register latency on ``core_clk``
at SS:

==============================================  ============  ===========
Parasitics (``r09`` tree)                       Latency (ps)  Spread (ps)
==============================================  ============  ===========
after the tree, M5 estimate (``r10a``)          313 to 401    88
global routes, before repair (``r10a``)         324 to 538    214
extracted, before the ECO (``r09``)             290 to 465    176
extracted, after the ECO (``r09``)              291 to 448    157
==============================================  ============  ===========

The routed database of ``r09`` shows why. Of 36.1 mm of leaf clock wiring,
31% is on M2 and 38% on M3, against 15% on M4 and 12% on M5. The trunk nets
(6.4 mm) are 78% on M4 and M5. The router keeps the clock layers (M4 to M7)
for the nets that drive only clock buffers, and routes every net with a
register on it on the signal layers. M2 and M3 have 46 and 36 ohm/um, M5 has
19. One trunk net detours as well. ``clknet_5_18_0_core_clk_regs`` was
routed in 163 um, 68 um of it on M2 and M3, and drives
``clkbuf_leaf_261_core_clk_regs`` over the bank channels::

     6   39.4   16.4   19.4 1360.0 ^ clkbuf_5_18_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
               273.3   82.2 1442.3 ^ clkbuf_leaf_261_core_clk_regs/A (BUFx12f_ASAP7_75t_L)

That is 82 ps of wire and a 273 ps edge at SS. The read-lane registers on
this leaf are the latest in the block, and at FF the same branch clocks them
150 ps after the bank-0 read-data registers that feed them. This is the hold
miss that every ECO so far has left open (see ``r10e``).

Wire model and clock layers
---------------------------

``r10a`` rebuilt the tree of ``r09`` (M5 estimate) and routed it globally
without repair. ``r10c`` built it on the measured mix of layers
(32 ohm/um, 0.17 fF/um). ``r10b`` set ``MIN_CLK_ROUTING_LAYER`` to M5 for
global routing only. Its database was identical to that of ``r10a``, since
the routing layers are set in the floorplan stage and stored in the
database. Region means of register latency at SS, after the tree and on
global routes:

==============  =========  =========  =======  =========  =========  =======
Region          r10a tree  r10a GR    Shift    r10c tree  r10c GR    Shift
==============  =========  =========  =======  =========  =========  =======
bank 0          325.6      343.1      +17.4    331.9      317.5      -14.4
bank 1          345.1      361.6      +16.5    371.5      357.0      -14.5
bank 2          352.1      381.9      +29.8    383.4      391.0      +7.6
bank 3          335.1      362.0      +26.9    384.7      379.4      -5.3
read lanes      375.3      428.9      +53.6    403.7      434.1      +30.4
realigner       358.3      376.5      +18.2    391.6      382.0      -9.6
registers       364.9      376.6      +11.7    404.6      399.5      -5.0
scheduler       368.8      379.7      +10.9    398.4      394.1      -4.2
writer          350.9      371.8      +21.0    388.5      380.0      -8.5
spread          88.2       213.8               116.0      186.8
==============  =========  =========  =======  =========  =========  =======

The measured model brought every region but the read lanes within 15 ps of
its place on global routes, and the spread on global routes fell by 27 ps.
The tree it built was more skewed on its own estimate, though, and its hold
repair cost far more buffers (``r10`` below).

Stitch and hold buffers
-----------------------

After the ECO of ``r09``, its 3,567 hold buffers were 2,213 on scan inputs,
568 on port inputs and 786 on data paths. All 1,186 scan inputs with a hold
buffer are fed from a flop on another clock leaf; none from a flop on the
same leaf. ``r10d`` stitched the leaves of each chain in groups of four
along its strip, latest clock first in each group, so that a shift path
into the next leaf of a group goes from a later clock to an earlier one.
``r10`` combined that stitch with the measured wire model.

=====================  ==========  ============  ==========  ============
After the tree         r09         r10d          r10
=====================  ==========  ============  ==========  ============
wire model             M5          M5            measured
stitch                 leaf order  latest first  latest first
hold buffers           2,033       1,844         3,440
of them on scan        n/a         1,444         1,971
spread at SS (ps)      88          86            120
=====================  ==========  ============  ==========  ============

On global routes ``r10d`` added 507 and then 453 hold buffers, and ``r10``
added 2,383. Both then failed legalization (DPL-0036) with the new hold
buffers of the bank read-data registers, in the bank channels that ``r09``
had already filled to 57 to 72%. ``r09``, with the leaf-order stitch,
legalized 3,283 hold buffers at the same step. Both changes were taken out
of the flow again (``cf65eb2``).

ECO that keeps the clock wires
------------------------------

``r10e`` ran the ECO of ``16ed49d`` on the routed base database of ``r09``
(``make eco ECO_VARIANT=eco10``, 8 threads, beside other runs). It repairs
slew and capacitance to a 20% margin, setup to 10 ps and hold to 10 ps on
the extracted parasitics, then keeps the wires of the 1,411 clock nets that
it left alone and routes the other 73,826 again from the global routes.
``r10f`` is a second round of the same ECO on the database of ``r10e``
(``ECO_FROM``, 12 threads).

====================================  ================  =================  ================
After the ECO                         r09 (full route)  r10e (clock kept)  r10f (2nd round)
====================================  ================  =================  ================
starts from                           r09 base          r09 base           r10e
setup at SS after the repair          +10.7 ps          +10.7 ps           +12.3 ps
setup at SS after the route           -3.2 ps           +3.5 ps            +9.6 ps
hold at FF after the repair           +10.0 ps          +10.0 ps           +10.0 ps
hold at FF after the route            -21.2 ps          -21.1 ps           +8.7 ps
hold buffers added                    536               543                131
hold buffers in all                   3,567             3,569              3,668
slew pins over the limit at SS        12                11                 11
capacitance pins over the limit       1                 1                  1
detailed route                        55 min, 12 thr.   117 min, 8 thr.    66 min, 12 thr.
route iterations                      6                 7                  9
====================================  ================  =================  ================

Keeping the clock wires left setup within 7 ps of the repair's estimate, and
setup now passes. Hold at FF moved by 31 ps exactly as before, so rerouting
the clock was not its cause. The endpoint is ``lane_data[605]`` of the read
lanes behind ``clknet_5_18_0_core_clk_regs``::

    fail hold/func/FF: -0.021118 ns (at least 0), u_cell_buffer/g_bank[0].u_bank_lo/rdata[93]$_DFF_P_/QN
         to u_read_lanes/lane_data[605]$_DFF_P_/D; 13 of 31875 endpoints miss, by 0.05826 ns in all

The capture clock of that path has 130.8 ps on the leaf buffer's stage at FF.
The second round, ``r10f``, repaired the database of ``r10e`` on its own
extracted parasitics. After its route, setup and hold at FF both lay within
3 ps of the repair's estimate, and the sign-off command passed slack::

    PASS  slack   (42 of 43 items; the one failure was the pending row, now removed)
    figures: period_ns=1.111 setup_slack_ns=0.006346 hold_slack_ns=0.008663

The 31 ps that the first rounds lost therefore came from repairing on the
parasitics of the base route, before the ECO. Why they differ that much on
this path was not found.

The slew misses are on two-pin nets that the resizer buffered in bank 0.
``u_cell_buffer/g_bank[0].u_bank_lo/net20536`` runs from ``wire20537`` at
(112.5, 4.9) um, in the channel beside the bank, to ``wire20536`` at
(160.1, 59.1) um above the macro row, and its far end sees 0.537 ns at SS.
The two points are 102 um apart, but the net is routed in 320 um, 85 um of
it on M3. The bank macros block M1 to M4 only, so the straight path over
them on M5 to M7 was open. The resizer's estimate follows that straight
path, and the detour that the router takes instead is three times as long.
The second worst pin, ``wire20557/A`` in the same bank, is on a net routed
in 160 um.

The repair of ``r10f`` found 65 slew and 3 capacitance violations on the
extracted parasitics and buffered them, and the same 11 pins stayed over
after its route. Sign-off of ``r10e``, slack and electrical only
(``signoff run ... -D variant=eco10 --only slack,electrical``)::

    fail slew/func/SS: 11 pins over; worst u_cell_buffer/g_bank[0].u_bank_lo/wire20536/A 0.5369 ns (at most 0.32)
    fail capacitance/func/FF: 1 pins over; worst u_realigner/_15028_/Y 23.15 fF (at most 23.04)
    fail hold/func/TT: -0.001 ns (at least 0), ... entry_data[57]$_DFF_P_/QN to ... entry_data[169]$_DFF_P_/SI
    figures: period_ns=1.111 setup_slack_ns=0.003485 hold_slack_ns=-0.021118

Sign-off of ``r10f``
--------------------

The whole sign-off command ran on ``r10f`` (``-D variant=eco11 -j 12``, 21
minutes), with the pending rows of this record::

    PASS  slack        42 of 42 items passed, 245 s
    OPEN  electrical   3 of 13 items passed, 238 s
    PASS  ir           2 of 2 items passed, 668 s
    PASS  clocks       16 of 16 items passed, 745 s
    PASS  drc          3 of 3 items passed, 886 s
    FAIL  routing      5 of 6 items passed, 1030 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net13851 and wq_data[509] at 109.935 87.150 um
    FAIL  record       19 of 20 items passed, 0 s
            fail hold_slack_ns: 0.008663, recorded as -0.021248 (within 0.0222)
    SIGNOFF FAIL falcon_rpl (not signed off): 26 passed; failed: routing, record; open: electrical

The router's own check ended the second round with no violation. The
``record`` check compares this run with ``runs/signoff.csv``, which holds
the figures of ``r09``. The project's own checks on ``r10f`` all passed:
scan shift (32 of 32 chains), four-state reset (3 of 3), latency (6 cycles),
SLVT (0 in the netlist and the database) and floorplan and chains (20 of 20).
``make check-clock`` read a spread of 155.7 ps at SS and 142.5 ps at FF and
3,668 hold buffers, and failed on both.

What failed or was not checked
------------------------------

- ``r10`` stopped in global routing, so no database of the committed flow of
  ``7d6b7a3`` exists, and its sign-off, hand-off and own checks did not run.
- ``r10e`` and ``r10f`` ran on the base database of ``r09`` (flow
  ``2debd89``), not on a database that ``make`` rebuilds from one commit. The
  sign-off of ``r10e`` ran the slack and electrical checks only.
- The latest-first stitch may not have caused the failed legalization by
  itself; a run of the stitch with more room in the bank channels was not
  made.
- The coupling on the kept clock wire was not measured.
