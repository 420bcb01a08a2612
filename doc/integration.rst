Integration notes
=================

Falcon-RPL is delivered as a hard block named ``falcon_rpl``. The broker
places 16 copies of it, each between its filter stage on the west side and
its MAC cluster on the east side. This guide tells you how to place, power,
clock and test the block, and what each hand-off view holds.

The figures on this page come from run r22 after its third ECO round
(run record "Run r22: the finished queue of 21 and 34 scan port pairs, from
synthesis"). ``make handoff`` wrote the views from that database. The
outline, pins and supply straps below are those of the r22 abstract, and the
clock arrivals, port slacks and clock-to-output delays are those of the
read-back of ``make handoff-check``, which passes. The sign-off command
gives SIGNOFF PASS on that database. The third round only swapped cells to
their LVT twins on register paths inside the block. Of the read-back's
port figures, only the ``scan_out`` setup at FF moved against the second
round, by 0.2 ps.

Hand-off views
--------------

You write the views from the routed database of the last ECO round
(``eco3``) with ``make handoff``, or from another variant with
``HANDOFF_RESULTS``. ``HANDOFF`` names the output folder (``build/handoff/``
by default).

==========================  =====================================================
View                        Contents
==========================  =====================================================
``falcon_rpl.gds``          routed layout, cells as instances of the kit's cells
``falcon_rpl.lef``          abstract: outline, signal pins, M1 to M7
                            obstructions, M8 and M9 straps as supply pins
``falcon_rpl_slow.lib``,    timing models at SS and FF in the ``func`` mode
``falcon_rpl_fast.lib``
``falcon_rpl.v``            scan-inserted netlist after routing
``falcon_rpl.spef``         extracted parasitics of that netlist
``falcon_rpl_func.sdc``,    the block's constraints by mode, as read on the
``falcon_rpl_shift.sdc``    routed database
``falcon_rpl_chains.txt``   scan chains by number, ports, length and clock
``scan_chains.txt``         every chain's flops from ``scan_in`` to ``scan_out``
``east_pin_order.txt``      east-edge pin order, south to north
``libset.py``               the RVT and LVT library set-up script
``integration.rst``         this guide
==========================  =====================================================

Each timing model is written in a session with one corner's Liberty loaded.
With both corners loaded, the fast model was written with the slow
clock-to-output delays, which hides hold misses at the chip. The models are
written without ``set_driving_cell``, because the model would otherwise
count the clock port's driving cell into every arc.

The models carry no clock tree path on ``core_clk`` or ``apb_clk``. Their
arcs already count from the clock pin, and OpenSTA subtracts a clock tree
path from the arcs once more when it reads a model. With the tree paths in
place, the r09 model read input hold about 450 ps better than the netlist
with its parasitics. You take the insertion delay from the section Clocks
and resets instead.

``make handoff-check`` reads every view back in a fresh session. OpenROAD
reads the abstract, KLayout reads the GDS, and OpenSTA reads the netlist
with its parasitics and ``func`` constraints, and each timing model, one
corner a session. It fails on a missing, truncated or inconsistent view,
and then times nothing. ``make handoff-check-bad`` shows that on two copies
of the views, one with the abstract cut short and one whose supply pins
lack their M8 straps. A chain over 500 flops fails the read-back too, but
the views are then well formed, so the timing sessions still run. The
read-back reads the GDS for its top cell and extent only, and reads the
``shift`` constraints without timing them. DRC, LVS and the timing of both
modes were judged by the sign-off command on the routed database of r22.

The models list ``VDD`` and ``VSS`` as plain input pins without arcs, as
OpenSTA writes them. Leave them unconnected in the chip's netlist.

Outline and pins
----------------

The block is 264.60 x 179.28 um (47,437 um2). The core inside it is
262.44 x 174.96 um, so the block's own rows stay 1.08 um from the west and
east edges and 2.16 um from the south and north edges. The eight bank
macros stand along the south edge.

=======  =====  ======  ===============================  ======================
Edge     Pins   Layer   Span of pin centres              Ports
=======  =====  ======  ===============================  ======================
west     288    M4      y = 93.18 to 172.14 um           ``in_*``, ``cl_*``
east     268    M4      y = 93.18 to 172.14 um           ``out_*``
north    155    M5      x = 47.10 to 231.90 um, 1.2 um   APB, clocks, resets,
                        apart                            test
south    none
=======  =====  ======  ===============================  ======================

West and east pins stand 0.24 to 0.336 um apart on the 0.048 um M4 tracks,
above the macro row. The east-edge order is a hand-off view, because the MAC
cluster's repeater channel follows it. The read-back checks that the east
pins of the abstract follow ``east_pin_order.txt``.

Placing the sixteen copies
--------------------------

The west and east edges carry the filter stage and MAC cluster interfaces,
so copies cannot abut there. Stack the copies north to south in one column
instead, each with its filter stage to the west. Two arrangements work:

- Every copy in R0, each north edge facing the next copy's south edge. Leave
  a routing channel above each north edge.
- Pairs mirrored about the x axis (MX), abutting at their south edges, which
  have no pins. The north edges of neighbouring pairs then face each other
  across a channel shared by both copies' north pins.

The channel must carry the 155 north nets of each copy that faces it. At
half of the M4 and M6 tracks (0.048 and 0.064 um pitch), 155 nets take about
8.5 um, so plan 10.8 um (one strap pitch) for one copy and 21.6 um for a
shared channel. These widths and the halo below are derived from the
abstract and have not been tried in a chip run.

Keep a placement halo of 2 um around the block on every side, so that the
chip's rows stay clear of the pins on the edge and leave them reachable on
M4 and M5. The abstract obstructs M1 to M7 over the whole outline, so
nothing of the chip crosses the block below M8. Route no chip
signals on M8 or M9 over the block, because the bump pads of the power
figure sit there.

Power
-----

The block's grid has M1 and M2 rails, M5, M6 and M7 straps, and a mesh on M8
and M9 that carries power only. You connect to the M8 and M9 straps, which
the abstract gives as the pins ``VDD`` (power) and ``VSS`` (ground).

=====  ==========  ======  =======  ===========  ==============================
Layer  Direction   Width   Pitch    Straps       Extent
=====  ==========  ======  =======  ===========  ==============================
M8     horizontal  2.0 um  10.8 um  16 per rail  x = 2.81 to 262.55 um (VSS),
                                                 3.90 to 263.64 um (VDD)
M9     vertical    2.0 um  10.8 um  24 per rail  y = 2.15 to 177.13 um
=====  ==========  ======  =======  ===========  ==============================

The first M9 straps are at x = 5.08 um (VSS) and 9.08 um (VDD), and the
first M8 straps at y = 6.16 um (VSS) and 10.16 um (VDD), each rail repeating
every 10.8 um. Copies stacked in one column, in R0 or MX, keep their M9
straps at the same x, so the chip's M9 can run on through the channels and
join the copies end to end.

The block is fed from the bump array directly above it. The IR figure
assumes a 40 um bump grid centred on the block, VDD and VSS alternating as
a checkerboard, with 16 um pads. Each pad feeds the M9 straps of its own
rail that it covers, and sign-off takes those points as ideal sources.
With 3 mW for each bank macro and 1 mW for each other macro at full load,
the sign-off of run r22 after its third ECO round reads a drop of 2.29% on
VDD (16.0 mV) and 1.83% on VSS (12.8 mV), against the specification's 2.5%
per rail. In the chip the drops of the levels add: the drop from the bumps
down to those points, in the package and in the bump pads, comes on top of
the block's figure and must be budgeted at the chip level. A bump grid that
is not centred on each copy changes the block's figure, and that case has
not been analysed. The figure rests on the assumed macro power and is an
estimate.

Clocks and resets
-----------------

==============  ========  ==========================================
Clock           Period    Use
==============  ========  ==========================================
``core_clk``    1.111 ns  every unit but the APB register file
``apb_clk``     10 ns     APB register file, asynchronous to core_clk
==============  ========  ==========================================

``core_clk`` must arrive with at most 35 ps of setup uncertainty and 8 ps of
hold uncertainty, and ``apb_clk`` has no phase relation to it. The port
budgets count from the mean clock arrival at the block's registers. Your
clock tree must therefore balance the block's clock pin so that the
neighbours' registers are clocked with that mean. The read-back of
``make handoff-check`` measured the arrivals below on the netlist of r22
with its parasitics, midway between early and late (5% OCV), over every
register other than the macros and clock gates.

==============  ======  ============  ================  =========
Clock           Corner  Mean arrival  Range             Registers
==============  ======  ============  ================  =========
``core_clk``    SS      386.9 ps      332.2 to 465.9    16,419
``core_clk``    FF      227.5 ps      191.8 to 287.0    16,419
``apb_clk``     SS      167.6 ps      149.1 to 189.2    501
``apb_clk``     FF      98.4 ps       85.3 to 111.6     501
==============  ======  ============  ================  =========

Both resets are asynchronous and active low, and each is synchronized
inside the block. You can reset either domain alone, and the other domain
keeps running, as :doc:`interface` describes. No port accepts a transfer
while its domain is in reset.

A core reset also restarts the slice's ingress, copy-list and egress
interfaces, so reset the filter stage's and the MAC cluster's side of those
ports with it, or tell them of it. The block pairs packets with lists afresh
from the reset. The filter stage drops the rest of a packet or list that the
reset cut, starts again with the first beat of a packet and the first entry
of its list, and sends the whole list again for a packet whose list went out
before the reset. The MAC cluster drops a copy that the reset cut, which it
recognizes by the missing ``out_last``. ``in_ready`` and ``cl_ready`` stay
low after the release until the register file has sent the configuration
again.

Port budgets
------------

The block meets these budgets in the ``func`` mode, counted from the mean
clock arrival at its registers. Outputs are loaded with 8 fF on the east
edge and 4 fF elsewhere.

================================  ==========  ==================================
Ports                             Budget      Note
================================  ==========  ==================================
``in_*``, ``cl_*``                445 ps      filter stage beside the west edge
``out_*``                         720 ps      MAC cluster across the die, so
                                              390 ps are left inside the block
``apb_p*``                        5 ns        against ``apb_clk``
``scan_*``, ``test_mode``         555 ps      against ``apb_clk`` for chain 16,
                                              ``core_clk`` for the others
every port                        5 ns        scan shift at 100 MHz
================================  ==========  ==================================

``out_ready`` is the one input that drives logic in the same cycle: it
selects the load of the egress output registers. Keep the wire from the MAC
cluster on the repeater channel within its 720 ps.

The read-back of ``make handoff-check`` on r22 timed each model in OpenSTA
around a wrapper of the block, with the neighbours' registers on a clock
delayed by the mean arrival above, and the same ports on the netlist with
its parasitics and the ``func`` constraints. The table gives the worst slack
of each group in ps. Every figure meets its budget. The closest are the
setup of the ``out_*`` outputs at SS (1.0 ps on the model and 2.5 ps on the
netlist, ``out_data[28]``), the hold of ``in_valid`` at FF (3.6 ps) and the
hold of the scan inputs at FF (4.2 ps, ``scan_in[5]``).

======================  ======  =========  =========  =========  =========
Ports                   Check   SS model   SS netl.   FF model   FF netl.
======================  ======  =========  =========  =========  =========
``in_*`` inputs         setup   393.6      343.7      517.4      486.5
                        hold    70.9       15.0       32.8       3.6
``in_ready``            setup   278.0      264.1      446.0      441.4
                        hold    341.4      286.1      167.9      128.9
``cl_*`` inputs         setup   440.8      396.0      540.7      512.2
                        hold    103.9      31.1       43.1       7.9
``cl_ready``            setup   269.9      253.8      439.2      434.4
                        hold    353.1      190.7      170.8      88.3
``out_ready``           setup   106.3      21.7       204.2      153.6
                        hold    85.2       54.9       54.0       35.2
``out_*`` outputs       setup   1.0        2.5        180.8      183.2
                        hold    158.0      133.1      72.3       57.2
``apb_p*`` inputs       setup   4302.9     4264.3     4642.3     4617.9
                        hold    108.7      66.6       44.9       26.7
``apb_p*`` outputs      setup   4691.3     4671.1     4824.3     4816.8
                        hold    140.5      135.0      66.2       60.3
``scan_in`` but 16      setup   220.5      127.0      340.7      292.0
                        hold    39.4       10.9       24.1       4.2
``scan_out`` but 16     setup   230.4      218.3      334.0      326.8
                        hold    150.3      137.8      67.6       58.8
``scan_in[16]``         setup   9251.2     9227.8     9335.2     9319.8
                        hold    102.2      62.5       41.3       24.4
``scan_out[16]``        setup   9232.6     9217.6     9320.8     9316.6
                        hold    163.0      153.8      79.6       71.5
======================  ======  =========  =========  =========  =========

The models of r22 give these clock-to-output delays in ps, the latest at
SS and the earliest at FF, as the read-back of ``make handoff-check`` times
them with the loads above:

======================  ==========  ===========
Outputs                 SS latest   FF earliest
======================  ==========  ===========
``in_ready``            739.8       403.4
``cl_ready``            748.0       406.3
``out_*`` outputs       741.9       307.9
``apb_p*`` outputs      441.3       172.6
``scan_out`` but 16     677.5       303.2
``scan_out[16]``        345.0       186.0
======================  ==========  ===========

The models are fixed arcs, while the netlist carries 5% OCV on its own
cells and wires and times the budgets from a register's early or late
arrival. The models of r22 therefore read up to 162.4 ps better than the
netlist (``cl_ready`` hold at SS). They read worse only for the setup of the
``out_*`` outputs, by 1.5 ps at SS and 2.4 ps at FF. Judge a port that is
close to its budget on the netlist with its parasitics.

The hold of the scan and data inputs rests on the input transition of the
BUFx2 driver that the constraints give every input. The models are written
without driving cells, and in run r20 the sessions that write them read the hold at
the first flop of a ``core_clk`` chain at -12.7 ps at SS and -7.8 ps at FF
on the netlist, and at the first flop of the ``apb_clk`` chain at -12.1 ps
and -7.0 ps. Drive these ports with at least the transition of that
driver, or add hold delay on your side.

No port path passes through a macro, but the clock tree also drives the
macros' clock pins, whose load comes from typical-only Liberty. The clock
arrivals and the port figures are estimates to that extent, and the
block's internal slack, which involves the macros' own timing, is an
estimate throughout.

Test
----

``scan_en`` and ``test_mode`` must be held at 0 in use. In test, ``scan_en``
selects the scan input of every flop and is the test enable of every clock
gate, and ``test_mode`` bypasses both reset synchronizers, so the reset ports
drive the resets directly. Shift runs at 100 MHz on both clocks, with every
port budgeted at 5 ns.

34 chains run from ``scan_in[i]`` to ``scan_out[i]``, each of at most 500
flops. Chains never mix clock domains, so no lockup latches are used.

=====================  ============  ===========
Chains                 Clock         Flops
=====================  ============  ===========
0 to 15 and 17 to 33   ``core_clk``  497 or 498
16                     ``apb_clk``   499
=====================  ============  ===========

Time ``scan_in[16]`` and ``scan_out[16]`` against ``apb_clk`` and the other
scan ports against ``core_clk``. Scan flops are ``SDFHx*`` cells, whose only
output is inverted, so a chain of odd length inverts the shifted data. In
r22, chain 16 and the 17 chains of 497 flops (0, 1, 2, 4, 6, 9, 10, 11, 13,
18, 19, 21, 22, 24, 27, 30 and 33) invert.
``falcon_rpl_chains.txt`` gives each chain's ports, length, clock and
inversion, and ``scan_chains.txt`` its flops in shift order. Reset
synchronizer flops are not scanned.

Library set-up script
---------------------

The block uses RVT and LVT cells only. ``libset.py`` builds that library set
from an installed ASAP7 kit and changes none of the kit's files. Run it
with the kit's platform folder::

    python3 libset.py --platform $FLOW_HOME/platforms/asap7 --out libs

It unpacks the RVT and LVT Liberty of the AO, INVBUF, OA, SIMPLE and SEQ
groups at SS, TT and FF, in the release that the platform uses, into
``libs/``, copies the Liberty of the three SRAM macros, and writes
``libs/libset.mk`` with the lists for each corner and ``libs/lefs.txt``.
The cell and macro LEFs and the GDS stay in the kit. The set leaves out the
SLVT Liberty and LEF, the cells of the kit's SRAM threshold, and the kit's
placeholder models of multi-bit flops (``DFFHQNV2X``, ``DFFHQNH2V2X``,
``DFFHQNV4X``). The script stops with an error if a file is missing, if a
Liberty file holds cells of another threshold, or if any SLVT file or cell
ends up in the set.
