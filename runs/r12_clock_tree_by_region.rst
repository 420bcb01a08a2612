Clock tree by placement region
==============================

The stock tree of ``r09`` to ``r11`` gave a register clock latency spread on
``core_clk`` of 86 to 88 ps at SS on its own estimate and 156 ps on the final
parasitics. The runs ``r12a`` to ``r12e`` are tree experiments on the
placement of ``r09``, which ``r11`` repeated exactly. Each builds the tree,
balances it and writes the register latency on the placement estimate before
any timing repair. ``r12c`` and ``r12d`` were also routed globally, without
repair (probe scripts, not in the flow). Run ``r12`` is the flow of
``4e8f83f`` from the tree on. Its synthesis, floorplan and placement ran in
the same build folder at ``3370e32``, whose inputs to those stages are the
same.

All latencies are at SS in ps, from ``flow/scripts/clock_latency.tcl``. The
spread is the latest register's latency less the earliest one's, macros
apart. A group is the flops of one clock gate, or a unit's ungated flops.

Experiments at the tree stage
-----------------------------

=====  ==========================================  ==============  ======  =========================
Run    Tree                                        Latency         Spread  Widest group (range)
=====  ==========================================  ==============  ======  =========================
r11    stock, after the stage's repair             312.7 to 398.9  86.2    write queue 3 entry 2 (58)
r12a   stock, gates on their flops, -balance_lvls  327.6 to 478.0  150.4   bank 2 read data (111)
r12b   nine unit regions, pads                     435.6 to 609.7  174.1   read lanes (172)
r12c   nine placement regions, clones >= 16, pads  398.4 to 443.4  45.0    scheduler, ungated (39)
r12d   as r12c, clones >= 4                        418.6 to 481.4  62.8    read lanes (63)
r12e   as r12d, balance in two cautious passes     434.1 to 504.6  70.5    read lanes (65)
=====  ==========================================  ==============  ======  =========================

``r12a`` moved each gate onto its flops and left the rest to the stock
builder. The trees below the bank-2 read-data gate and the bank-3 write-queue
gates, whose flops lie on both sides of two macros, spread over 110 ps. The
gates' position was not the cause.

``r12b`` gave each unit a branch of its own. A unit's flops are not in one
place: the 850 ungated read-lane flops lie in the channels of banks 2 and 3
and east of the bank row, and the builder's tree over them spread 172 ps.

``r12c`` took the regions from the floorplan instead: the six columns of the
bank row, each with its channel, and three regions above it. A gate whose
flops lie in several regions got a clone in each region that held 16 or more
of them (31 clones). Within each region, the builder's trees stayed within
39 ps. On global routes without repair it spread 115.8 ps, and the region
means moved +6.6 to +23.7 ps (the stock tree in ``r10a``: +10.9 to +53.6 ps,
214 ps of spread). One flop made the spread: the read-data register
``u_bank_hi/rdata[0]`` of bank 3 stands in channel 2 at (157.6, 2.4) um, and
its leaf net from the bank-3 gate in channel 3 ran around the macros, 87 ps
later than on the tree's estimate.

``r12d`` cloned a gate for four flops. The same register then joined the
nearest clone alone, and on global routes it was 130 ps late (196.2 ps of
spread). ``r12`` clones for a single flop (66 clones).

``r12e`` tried to hold the groups of a region closer together. The pads load
the tree, so the branches without pads move later while the others are padded.
A second pass aimed at where they had
ended, with three quarters of the pads per round. It added 95 more pads, moved
the mean latency 25 ps later and widened the spread to 70.5 ps, so the flow
keeps the single pass of ``r12c``.

Run r12
-------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` in a clean
checkout. Its tree stage took 26 minutes: 66 clones, 128 nets built by the
tree builder, 319 pads. Before the stage's repair, setup at SS read
-155.5 ps (TNS -56,441 ps) and hold -52.9 ps at SS and -37.9 ps at FF; after
it, setup -1.3 ps (TNS -1.5 ps), hold +10.6 ps at SS and +7.5 ps at FF, with
1,700 hold buffers (``r11``: 2,033 at the same stage). Register latency on
the stage's estimate (``clock_latency_cts``) spread 73.7 ps at SS, 402.9 to
476.6 ps, with the scheduler and register-file groups latest (442 to 447 ps)
and the macros 96 to 111 ps ahead of the register mean.

On global routes before their repair, the wire was 886,322 um; setup read
-302.2 ps (TNS -80,915 ps; ``r11`` -338.8 ps and -87,031 ps) and hold
+4.1 ps at SS and -4.0 ps at FF (TNS -4 ps; ``r11`` -185.3 ps and
-188.6 ps, TNS -38,626 and -48,392 ps). The machine that ran it was
replaced during the global-route repair, and the run ended there, with no
routed database. Run ``r13`` repeats it at ``e8ff4d0``.
