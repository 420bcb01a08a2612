First synthesis and placement
=============================

Run ``r01``, made by ``make place`` at ``NUM_CORES=8`` from commit ``f8bb938``
(RTL of ``a7843d8``, ``WINDOW_BYTES`` = 64). It is the first full-size pass
through placement and sets the window size.

Synthesis
---------

The first synthesis used the platform's adder map, which builds ripple-carry
adders from ``FAx1`` and ``HAxp5``. With ideal clocks at the floorplan, the
worst setup slack was -417 ps, on the scheduler's byte arithmetic. With
``ADDER_MAP_FILE`` left empty, Yosys keeps its own adder structure and ABC maps
it for delay. The same RTL then read -28 ps at the same stage for the same
area, so the setting was kept.

Cell count by unit and kind at synthesis (``scripts/cell_count.py`` on
``1_synth.odb``):

=================  ======  =======  =======  =========  =======  ======
Unit               Flops   Buffers  Invert.  Logic      Other    Total
=================  ======  =======  =======  =========  =======  ======
u_ingress          5,983   1,285    3,135    9,563      28       19,994
u_realigner        812     1,158    510      9,306      2        11,788
u_cell_alloc       1,307   978      1,345    7,113      0        10,743
u_egress           3,229   485      309      2,497      11       6,531
u_regs             931     487      582      2,375      2        4,377
u_read_lanes       879     336      885      1,563      0        3,663
u_scheduler        761     183      427      1,710      5        3,086
u_cell_buffer      1,060   43       1,071    165        9        2,348
u_copy_queue       411     67       158      640        6        1,282
rest               4       32       2        6          3        47
all                15,377  5,054    8,424    34,938     66       63,859
=================  ======  =======  =======  =========  =======  ======

Other counts the 11 macros, 48 clock gates and tie cells. Cell area is
8,941 square microns without the macros.

Most inverters sit on flop outputs, because every flop maps to ``DFFHQN``
(the only flop with a scan twin in the kit) and its inverted output is
corrected behind it. The writer's four-entry bank queues alone hold 4,224 of
its flops, which the workload's throughput needs (see the commit that
deepened them). The allocator is twice its estimate, because each of the 256
reference counts needs its own decrement and zero test.

Placement
---------

=========================  ==========================================
Figure                     Value
=========================  ==========================================
core                       262.44 x 174.96 um, 45.9% starting use
die                        263.52 x 179.28 um
placed instances           66,335 (73,444 with 7,109 taps)
scan flops                 15,202 (4 reset synchronizer flops plain)
threshold                  9,832 LVT, 63,601 RVT, no SLVT
setup at SS                WNS -4.68 ps, TNS -7.89 ps (5 endpoints)
hold at FF                 -9.95 ps at SRAM inputs, ideal clocks
=========================  ==========================================

The flow's own lines after the repair in ``3_5_place_dp.log``::

    final |  2 | 275 | 9 | 3 | 20 | +0.0% | -4.434 | ... | -7.6 | 5 | u_egress/out_data[14]$_DFFE_PP_/D
    tns max -7.89
    wns max -4.68

The first placement of the same RTL, before the flow SDC held ``test_mode``
apart, stopped its repair at -168 ps on ``in_ready``: a path from
``test_mode`` through the reset synchronizer's bypass mux to the ready
output, which exists in no mode. The flow SDC now bounds the test ports by
their shift period, with that reason beside the exception.

Window size
-----------

The count at synthesis, 63,859, is already above the planned 50,000 at the
smallest window in range, and 96 bytes adds about 1,900 cells to the
realigner. ``WINDOW_BYTES`` therefore stays at 64, the value nearest the plan.
The planned size is corrected to about 66,000 placed instances in the
specification. No logic was added or removed to reach a size.

Not run
-------

Clock tree, routing, extraction and every sign-off check after placement
were not run here. Hold is judged only with ideal clocks, before the macros'
early clock exists.
