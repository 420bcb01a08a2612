Read reuse at global route
==========================

Run ``r08`` takes the RTL and flow of ``8873617`` to GDS, at ``NUM_CORES=4``
to global routing (beside the detailed routing of ``r07``) and at 12 after. Its RTL serves a
repeated bank read from the bank's read-data registers (design review S3),
which now load under a clock gate of their own, one for each bank, and the
realigner refuses a ``WINDOW_BYTES`` other than 64 or 96 (S4). The flow is
that of ``r07``.

Results
-------

=====================================  ===============  ===============
Figure                                 ``r07``          ``r08``
=====================================  ===============  ===============
cells after synthesis                  66,398           66,523
worst slack after placement            +0.13 ps         -1.30 ps
after the tree: setup at SS            +2.6 ps          +4.6 ps
after the tree: hold at SS, FF         +10.1, +4.4 ps   +9.7, -33.0 ps
hold buffers after the tree            2,757            2,052
global route before repair: setup      -327.1 ps        -389.1 ps
global route before repair: hold SS    -106.8 ps        -200.7 ps
global route after repair: setup       -94.4 ps         -34.8 ps
                                       (TNS -4,547)     (TNS -583)
global route after repair: hold SS     +10.0 ps         +13.5 ps
global route after repair: hold FF     -13.1 ps         -23.4 ps
instances after global route           75,606           74,702
hold buffers after global route        4,600            2,976
overflow, resources used, wire         0, 22.65%,       0, 22.70%,
                                       888,461 um       891,278 um
=====================================  ===============  ===============

The hold miss at FF after the tree is a shift path from
``u_read_lanes/lane_data[75]`` to the ``SI`` of a bank-3 write-queue entry
(-33.0 ps), which the tree's repair left. Before the repair at global route
the worst hold ran from a bank macro (clock at 241 ps) to its read-data
registers, whose gated clock arrived at 618 ps. The repair cleared it with
fewer buffers than ``r07`` needed: the gated read-data registers no longer
share the register tree's skew against the macros.

A script that moves each read-data clock gate to an earlier tree net, so
that its registers are clocked about 40 ps after their macros (``r08b``,
from the same placement), was judged on global routes without repair and not
kept. Hold improved from -128.5 to -79.3 ps at SS and from -138.7 to
-129.2 ps at FF, but setup fell from -286.1 to -328.6 ps, and ``r08`` without
it reached -34.8 ps after the repair.

Detailed route
--------------

Detailed routing ran once the results of ``r07`` were lost, at
``NUM_CORES=12``: 59 minutes and 35.2 GB. Violations fell in seven
iterations::

    29878  4018  3071  75  7  7  0

It left 744,216 um of wire and 862,676 vias (``r07``: 755,862 and 875,588),
and no antenna violation.

The final report on the extracted parasitics::

    Timing at slow: setup WNS -19.9 ps TNS -243.4 ps; hold WNS -2.5 ps TNS -4.2 ps;
    Timing at fast: setup WNS 149.0 ps TNS 0.0 ps; hold WNS -8.1 ps TNS -51.9 ps;
    74702 instances without taps and fill, 2976 hold buffers.

Against -93.9 ps of setup and -14.0 ps of hold at FF for ``r07``, the read
reuse's gated read-data registers and the hook's repair leave a much smaller
miss. Neither the ECO nor a full sign-off run has been made on ``r08``.

``make handoff HANDOFF_RESULTS=build/flow/results/asap7/falcon_rpl/base``
then wrote the hand-off views of this database in 6 minutes, each timing
model and constraint set in a session of its own. The only warnings were
STA-1010 (no common period between ``core_clk`` and ``apb_clk``).

The sign-off command's IR-drop check alone
(``signoff run signoff/falcon_rpl.toml -D variant=base --only ir,clocks``)
judged the M8 and M9 mesh at its new pitch for the first time::

    OPEN  ir           1 of 2 items passed, 591 s
          fail drop/VDD: 2.5086 % (at most 2.5), 17.6 mV at u_copy_queue/u_queue_hi/u_ram (116.122, 160.464)

VSS is within the limit. In ``r06``, at twice the pitch, the drop was 4.22%
on VDD and 3.39% on VSS. The clock check of that run had not reported when
this record was written.

The sign-off command's clock check on the same database
(``signoff run signoff/falcon_rpl.toml -D variant=base --only clocks``, 1,723 s)::

    OPEN  clocks       14 of 16 items passed, 1723 s
          fail slew/func/TT: 108.39 ps (at most 60), u_cell_buffer/g_bank[3].u_bank_hi/rdata[0]$_DFF_P_/CLK; 3 of 15402 pins over
          fail slew/shift/TT: 108.39 ps (at most 60), u_cell_buffer/g_bank[3].u_bank_hi/rdata[0]$_DFF_P_/CLK; 3 of 15402 pins over

The worst pin is on the leaf net ``clknet_leaf_16`` of bank 3's read-data
clock, whose six registers lie 42 um apart in x and 30 um in y. A session
with the SS Liberty and the flow's SPEF read 115.3 ps at that pin, and 80.4
and 80.2 ps at the two other pins over the limit, registers of the bank-3
write queue (``u_ingress/g_queue[3].g_entry[1]``), which sign-off's own table
gives as 72.4 and 72.2 ps at TT. Every other register clock pin was under
66 ps at SS. ``flow/scripts/clock_split.tcl`` (``ef525a9``) gives the
far half of such a net's sinks a buffer of its own in the ECO. On this
database it split five nets, those with a register clock pin over 55 ps at
SS.

ECO attempts
------------

The ECO of ``75634fa``, which routed again the nets of the changed cells and
of their neighbours in the same row, stopped with DRT-1231 on the ``D`` pin
of an unchanged flop, ``u_ingress/g_queue[2].g_entry[2].entry_data[83]``, at
the start of its first pass. Its repair had cleared setup (+0.49 ps) and
hold (+10.0 ps at both corners) on the extracted parasitics, with 14 cells
resized, 44 slew buffers and 285 hold buffers.

The ECO of ``ef525a9`` also dropped the nets of the cells in the rows above
and below (9,790 nets in all). Its first pass finished in 22 minutes with
24,687 violations and its second with 1,941, and it then stopped with
DRT-1231 on the ``SI`` pin of another unchanged flop,
``u_ingress/g_queue[0].g_entry[0].entry_data[80]``. Its retry, which adds
the nets around that flop and routes again from the start, was stopped,
since each attempt would cost 30 minutes or more. The ECO of ``53ffee6``
drops every signal wire and routes the block again from the global routes;
it has not run on ``r08``.
