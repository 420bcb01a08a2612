Integration notes
=================

Falcon-RPL is delivered as a hard block named ``falcon_rpl``. The broker
places 16 copies of it, each between its filter stage on the west side and
its MAC cluster on the east side. This page tells you what the chip must
provide and what each hand-off view holds.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``.

==========================  =====================================================
View                        Contents
==========================  =====================================================
``falcon_rpl.gds``          routed layout, cells as instances of the kit's cells
``falcon_rpl.lef``          abstract with pins and obstructions
``falcon_rpl_ss.lib``,      timing model at SS and FF, one corner a session
``falcon_rpl_ff.lib``
``falcon_rpl.v``            scan-inserted netlist after routing
``falcon_rpl.spef``         extracted parasitics
``falcon_rpl_func.sdc``,    constraints by mode
``falcon_rpl_shift.sdc``
``east_pins.txt``           east-edge pin order (``flow/pins/east.txt``)
``libset/``                 the RVT and LVT library set-up script and its output
==========================  =====================================================

The timing model is written in a session with one corner loaded, because a
session with several corners gives the fast view the slow clock-to-output and
hides hold misses at the top.

Clocks and resets
-----------------

``core_clk`` must be a 900 MHz clock with at most 35 ps of setup uncertainty
at the block's pin. ``apb_clk`` is 100 MHz and has no phase relation to
``core_clk``. Both resets are asynchronous and active low, and each is
synchronized inside the block. You can reset either domain alone: the other
domain keeps running, as :doc:`interface` describes. When you reset the core
domain, restart the filter stage's and the MAC cluster's side of the slice's
ports with it, because the block pairs packets with lists afresh from that
reset. ``scan_en`` and ``test_mode`` must be held at 0 in use.

Port budgets
------------

The block meets these budgets, counted from the mean clock arrival at its
port registers.

================================  ==========  ==================================
Ports                             Budget      Note
================================  ==========  ==================================
``in_*``, ``cl_*``                445 ps      filter stage beside the west edge
``out_*``                         720 ps      MAC cluster across the die, so
                                              390 ps are left inside the block
``apb_p*``                        5 ns
``scan_*``, ``test_mode``         555 ps      functional mode, against
                                              ``apb_clk`` for chain 16
every port                        5 ns        scan shift at 100 MHz
================================  ==========  ==================================

``out_ready`` is the one input that drives logic in the same cycle: it
selects the load of the egress output registers. Keep the wire from the MAC
cluster on the repeater channel within its 720 ps.

Pins
----

``in_*`` and ``cl_*`` are on the west edge and ``out_*`` on the east edge,
both above the macro row. The APB, clock, reset and scan pins are on the
north edge. Pin orders are in ``flow/pins/``. The east-edge order is part of
the hand-off: the MAC cluster's repeater channel follows it.

Power
-----

The block is fed from the chip's bump array above it on the M9 straps. M8
and M9 carry power only. Signals and clocks stay on M2 to M7, so you can
route over the block on M8 and M9 only with power. The static drop inside
the block is held to 2.5% of the supply on each rail, and the drop in the
chip's grid above it adds to that figure.

Scan
----

32 scan chains of at most 500 flops each run from ``scan_in[i]`` to
``scan_out[i]``. Chains never mix clock domains, so no lockup latches are
used. Chain 16 holds the flops of the ``apb_clk`` domain, so you must
time ``scan_in[16]`` and ``scan_out[16]`` against ``apb_clk`` and the other
scan ports against ``core_clk``. Scan flops are ``SDFHx*`` cells, whose output is inverted, so a chain
can invert the shifted data: the chain order and inversions are written to
``build/handoff/scan_chains.txt``.
