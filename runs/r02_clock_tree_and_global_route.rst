First clock tree and global route
=================================

Runs ``r02`` (chains stitched before the tree) and ``r03`` (chains stitched
after it, by tree leaf, as committed in ``9ffcde9``) take the placement of
``r01`` (RTL of ``f8bb938``) through the clock tree at ``NUM_CORES=8``. ``r02`` and ``r04`` went on to
global routing. Neither reached detailed routing in this pass, so there is no
DRC count, GDS or sign-off run yet. Run ``r04`` repeats placement and the
clock tree on the RTL of ``c6fa78f``, which moves the realigner's write control
one cycle earlier.

Clock tree
----------

The flow's own summary lines after the tree, before and after repair::

    r02 before  Timing at slow: setup WNS -192.7 ps TNS -46951.6 ps; hold WNS -101.8 ps
    r02 after   Timing at slow: setup WNS -22.6 ps TNS -1735.0 ps; hold WNS 4.5 ps
                Timing at fast: setup WNS 150.9 ps TNS 0.0 ps; hold WNS -4.3 ps TNS -19.3 ps
                77418 instances without taps and fill, 9550 hold buffers.
    r03 after   Timing at slow: setup WNS -26.5 ps TNS -2346.2 ps; hold WNS 4.0 ps
                Timing at fast: setup WNS 146.3 ps TNS 0.0 ps; hold WNS -7.3 ps TNS -17.8 ps
                71067 instances without taps and fill, 3151 hold buffers.

In ``r02``, 87% of the 9,550 hold buffers sat on scan inputs. The chains had
been stitched by location before the tree, so neighbours in a chain often
hung on different leaves, and the skew between leaves exceeded the flops'
clock-to-output time at FF. Stitching after the tree with each leaf's flops
kept together (``r03``) cut the count to 3,151, about 960 on scan inputs and
590 on data inputs. That is still too many for the size plan (design review
R9), and the rest follows from the skew described below.

The macros' clock pins were taken off the tree and each hung on a buffer
tapped from the tree net with the right arrival. At FF the banks are clocked
46 to 63 ps ahead of the registers that launch their inputs, the copy-queue
register files 36 to 40 ps and the link RAM 76 ps. Their inputs met hold with
no buffer of their own.

Clock latency of the core registers in ``r03`` spans 281 to 446 ps at SS
(mean 358) and 172 to 328 ps at FF (mean 238).

Global route
------------

``r02`` routed without overflow after 13 extra iterations. The busiest layer
is M2 at 30.5%, and the demand gathers over the eastern banks, where M6 is the
only free horizontal layer::

    M2   892766   272595   30.53%   0 / 0 / 0
    M6   769501   182070   23.66%   0 / 0 / 0
    Total 5617632 1216019  21.65%   0 / 0 / 0

Setup at SS was -419 ps before repair and -78.4 ps after it (TNS -15.6 ns,
1,022 endpoints), all at the realigner's window slots::

    final | 15 | 1909 | 46 | 6 | 43 | +0.0% | -78.352 | ... | -15602.3 | 1022 | u_realigner/g_slot[1].data[9]$_DFFE_PP_/D

Hold repair stopped at -196.7 ps on ``u_read_lanes/lane_data[485]``. The tree
buffer ``clkbuf_5_18_0`` sits in the bank-3 channel and drives leaves 50 to
90 microns away across the macros, which adds 124 ps in one stage at FF.

``r04`` also routed globally without overflow (22.37% of the resources). Its
setup repair at global route started at -234.9 ps and then swung between
-59 and -85 ps on the egress output registers for 25 minutes, so the run was
stopped there. It has no detailed routing.

Diagnosis and fix
-----------------

The realigner computed its write position, byte masks, slot clock-gate
enables and rotation from the step fields in the same cycle as the byte
writes. The slot clock gates are clocked about 190 ps before the slot flops,
so their enables lost that time as well. Because the write control depends
only on the step fields, the RTL of ``c6fa78f`` delivers them a cycle early
and registers the control. Run ``r04`` shows the effect at the clock tree,
before repair:

=========================  ===============  ===============
Figure                     r02 (old RTL)    r04 (c6fa78f)
=========================  ===============  ===============
placement WNS / TNS        -4.7 / -7.9 ps   -10.1 / -618 ps
tree, setup WNS at SS      -192.7 ps        -98.2 ps
tree, setup TNS at SS      -47.0 ns         -13.6 ns
worst endpoint             realigner slot   egress output
=========================  ===============  ===============

After repair, ``r04`` closes hold at both corners with fewer buffers than
``r03``, and its worst setup paths run from ``out_ready`` to the egress
output registers, the 390 ps path that the design review expected (R1)::

    r04 after   Timing at slow: setup WNS -53.6 ps TNS -12422.1 ps; hold WNS 12.9 ps
                Timing at fast: setup WNS 129.0 ps TNS 0.0 ps; hold WNS 5.1 ps
                69507 instances without taps and fill, 2520 hold buffers.
    final | 0 | 145 | 16 | 4 | 8 | +0.0% | -54.751 | ... | -13441.4 | 508 | u_egress/out_data[171]$_DFFE_PP_/D

``out_ready`` reaches the load select of every one of the 269 output register
bits through a buffer tree. The port registers must stay within 30 ps of the
mean clock arrival, so useful skew can give this path little.

Next
----

- Read the ``out_ready`` paths of ``r04`` stage by stage. In its clock-tree
  database the 256 ``out_data`` registers lie a median of 19 microns from the
  east edge, the farthest 58 microns. Keep them and the buffer tree to their
  269 select inputs within a few tens of microns of the pins by a placement
  region.
  Loading the registers through clock gates would cut the fanout to about
  nine enables, but this tree clocks gates about 190 ps ahead of their flops,
  which the 390 ps budget cannot give, so that change is not made.
- Balance the tree so that no buffer drives across the macro row.
- Register ``in_data`` once beside the west pins. At the global route of
  ``r04`` the worst path before repair (-234.9 ps) ends at a bank-3 write
  queue entry, because each ``in_data`` bit drives the 16 queue entries of all
  four banks directly and those of bank 3 sit near the east end of the macro
  row::

      0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -234.949 | ... | -63455.9 | 1256 | u_ingress/g_queue[3].g_entry[3].entry_data[26]$_DFF_P_/D
- Repeat the global route on the RTL of ``c6fa78f``, then detailed routing,
  GDS and the full sign-off run.

Not run
-------

Detailed routing, fill, GDS, extraction, DRC, LVS, IR drop, power and the
sign-off command's timing checks were not run in this pass.
