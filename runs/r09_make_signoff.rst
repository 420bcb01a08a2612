Full pass through ``make signoff``
==================================

Run ``r09`` is the first that ran as one ``make signoff`` call from an
empty build folder, at ``NUM_CORES=12``, with
``SIGNOFF_ARGS="--record -j 12"``::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"

It started from a checkout of ``2debd89``. While it was in its early stages,
the ECO's scripts were changed on main in four commits (``ef525a9``,
``53ffee6``, ``89a7810``, ``c2e7977``), and ``flow/scripts/eco.tcl``,
``flow/scripts/clock_split.tcl`` and the ``Makefile`` of ``c2e7977`` were
checked out into the run's tree before its ECO stage began. Every other
stage ran the files of ``2debd89``. The RTL is that of ``e40e0ff``, as in
``r08``.

Two changes took ``r08`` to ``r09`` before the ECO:

- Power grid: the M8 and M9 straps are 2.0 um wide, the widest that the
  technology LEF allows on those layers (MAXWIDTH), against 1.6 um, at the
  same 10.8 um pitch. ``r08`` dropped 2.51% on VDD.
- Scan: the stitch puts a buffer on each ``scan_in`` port (``36b3754``).
  Sign-off had read six ``scan_in`` ports that drove a flop directly.

And three in the ECO:

- ``flow/scripts/clock_split.tcl`` cuts each clock net with a register
  clock pin over 55 ps at SS in two, and gives the far half a buffer of its
  own. ``r08`` had three register clock pins over the 60 ps limit at TT.
- Setup is repaired to a 10 ps margin, since the block is then routed again.
- Every signal wire is dropped and the block is routed again from the
  global routes, followed by the stock antenna rounds. Rerouting only the
  changed nets and their neighbours stopped with DRT-1231 on pins of
  unchanged flops in three attempts on ``r07`` and ``r08``.

Base variant to GDS
-------------------

=====================================  ===============  ===============
Figure                                 ``r08``          ``r09``
=====================================  ===============  ===============
cells after synthesis                  66,523           66,523
SLVT instances (netlist, placement)    0, 0             0, 0
after the tree: setup at SS            +4.6 ps          +4.6 ps
after the tree: hold at SS, FF         +9.7, -33.0 ps   +9.7, -33.0 ps
hold buffers after the tree            2,052            2,033
global route before repair: setup      -389.1 ps        -338.8 ps
global route before repair: hold SS    -200.7 ps        -185.3 ps
global route after repair: setup       -34.8 ps         -51.6 ps
global route after repair: hold SS     +13.5 ps         -15.1 ps
global route after repair: hold FF     -23.4 ps         -62.0 ps
instances after global route           74,702           75,486
hold buffers after global route        2,976            3,283
overflow, resources used, wire         0, 22.70%,       0, 22.96%,
                                       891,278 um       901,228 um
detailed route: iterations, time       7, 59 min        5, 55 min
wire, vias                             744,216 um,      753,383 um,
                                       862,676          871,404
final report: setup at SS              -19.9 ps         -47.7 ps
                                       (TNS -243.4)     (TNS -717.9)
final report: hold at SS, FF           -2.5, -8.1 ps    +7.6, -31.7 ps
=====================================  ===============  ===============

The floorplan check after placement passed 14 of 14 items (46.50% starting
utilization, 49.13% placed). The detailed route peaked at 36.1 GB and left
no antenna violation. The global-route hook took 72 minutes, 14 more than
``r08``. Its first hold repair took 1,612 s and stopped with RSZ-0064 at
-8.8 ps on a shift path into the bank-3 write queue
(``u_ingress/g_queue[3].g_entry[2].entry_data[191]/SI``). The second, after
the slew repair (194 nets), ended at +10.0 ps on its own estimate; the hook's
closing summary, after legalization and the incremental global route, read
the figures in the table.

ECO
---

On the extracted parasitics of the base variant, the ECO split six clock
nets (nine register clock pins over 55 ps at SS): bank 2's and bank 3's
read-data leaves, one leaf of the register tree and three leaves of the
bank-3 write queue. It then repaired slew on 85 nets (37 buffers, 5 cells
resized), setup on 109 endpoints to +10.7 ps (29 cells resized) and hold on
384 endpoints to +10.0 ps (536 buffers). 610 instances were new, resized or
moved, and the wires of 75,293 nets were dropped.

The detailed route of the whole block took 55 minutes at 12 threads with a
peak of 36.1 GB, like the base variant's, and fell to no violation in six
iterations::

    30934  4303  3053  128  3  0

No antenna violation was found, so no diode round ran. The final report of
the ECO variant on its extracted parasitics::

    Timing at slow: setup WNS -3.2 ps TNS -12.1 ps; hold WNS 8.5 ps TNS 0.0 ps;
    Timing at fast: setup WNS 145.7 ps TNS 0.0 ps; hold WNS -21.2 ps TNS -49.2 ps;
    76065 instances without taps and fill, 3567 hold buffers.

Its own drop analysis read 1.93% on VDD and 2.07% on VSS. The ECO took setup
from -47.7 to -3.2 ps and hold at FF from -31.7 to -21.2 ps. The repair had
left +10.7 and +10.0 ps on the base variant's parasitics: routing the whole
block again, clock nets included, cost 14 ps of setup and 31 ps of hold at
FF, more than the 7 ps seen elsewhere. The hold misses are bank 0's
read-data registers into the read lanes, whose capture clock the reroute
moved. The next ECO should keep the clock nets' wires, other than those of
the split nets, and repair once more on this database's parasitics.

Sign-off
--------

``make signoff`` then ran the sign-off command on the ECO's database
(``signoff run signoff/falcon_rpl.toml --record -j 12 --out
build/signoff/falcon_rpl``, 17 minutes) and the project's own checks. The
command's lines, with its notes left out and the repeated slew and
capacitance items cut to the first two::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  crossings    6 of 6 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  macros       15 of 15 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 246 s
    OPEN  electrical   1 of 13 items passed, 246 s
            fail slew/func/SS: 12 pins over; worst u_cell_buffer/g_bank[0].u_bank_lo/wire20536/A 0.5542 ns (at most 0.32), u_cell_buffer/g_bank[0].u_bank_hi/wire20557/A 0.475 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_realigner/_15028_/Y 23.15 fF (at most 23.04)
    PASS  corners      11 of 11 items passed, 253 s
    OPEN  slack        39 of 42 items passed, 258 s
            fail setup/func/SS: -0.00324 ns (at least 0), u_scheduler/finish_valid$_SDFF_PN0_/QN to u_cell_alloc/ref_count[200]$_DFFE_PP_/D; 9 of 32108 endpoints miss, by 0.01205 ns in all
            fail hold/func/FF: -0.021248 ns (at least 0), u_cell_buffer/g_bank[0].u_bank_lo/rdata[93]$_DFF_P_/QN to u_read_lanes/lane_data[605]$_DFF_P_/D; 9 of 31875 endpoints miss, by 0.04924 ns in all
            fail hold/shift/FF: -0.021248 ns (at least 0), u_cell_buffer/g_bank[0].u_bank_lo/rdata[93]$_DFF_P_/QN to u_read_lanes/lane_data[605]$_DFF_P_/D; 9 of 31874 endpoints miss, by 0.04924 ns in all
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  power        4 of 4 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 638 s
    FAIL  ir           2 of 3 items passed, 692 s
            fail pending/*: nothing fails under the pending row falcon_rpl:ir: remove the row
    PASS  exceptions   3 of 3 items passed, 837 s
    FAIL  clocks       16 of 17 items passed, 839 s
            fail pending/*: nothing fails under the pending row falcon_rpl:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 839 s
    PASS  sdc          21 of 21 items passed, 841 s
    PASS  drc          3 of 3 items passed, 951 s
    PASS  routing      6 of 6 items passed, 998 s
    SIGNOFF FAIL falcon_rpl (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR drop is now within the limit on both rails: 2.29% on VDD (16.1 mV)
and 1.86% on VSS (13.0 mV), against 2.51% on VDD in ``r08``. The clock check
passes: the worst register clock pin reads 47.2 ps at TT in the command's
own table, the pin of bank 3's read data that read 108.4 ps in ``r08``. The
two FAIL lines are the pending rows of those checks, which the run cleared;
the rows are removed. The mutant run caught 29 of 30 mutants and 20 of 20
control mutants; the survivor is the known one, the copy queue's read
enable held at 1. The sign-off figures are in ``runs/signoff.csv``.

The project's own checks in the same call all passed: the scan shift
through all 32 chains of the final netlist (31 of 487 or 488 flops on
``core_clk``, one of 274 on ``apb_clk``), the four-state reset runs (3 of
3), the latency bench (6 cycles in each of 3 cases), the SLVT count (0 in
the synthesized netlist and in the final netlist and database) and the
floorplan and chain check (20 of 20). The call exits with an error, for the
command's verdict.

Of the 3,567 hold buffers in the ECO's final database, none drives a macro
pin (design review R9).

With the two cleared rows removed from ``signoff/pending``, the two checks
alone on the same database
(``signoff run signoff/falcon_rpl.toml --only ir,clocks -j 4``, with its own
``--out``)::

    PASS  ir           2 of 2 items passed, 533 s
    PASS  clocks       16 of 16 items passed, 808 s
    SIGNOFF PARTIAL falcon_rpl (not signed off): 2 passed; not run: ...

The hand-off views were then written from the ECO's database in 4 minutes,
each timing model and constraint set in a session of its own, with
``make -o build/flow/results/asap7/falcon_rpl/eco/6_final.gds handoff``. The
``-o`` keeps make from running the ECO again: the run's tree now lists
``clock_split.tcl`` among the ECO's inputs, which the Makefile that the run
had read did not, so the ECO's stamp would change. The only warnings were
STA-1010 (no common period between ``core_clk`` and ``apb_clk``) and the
Liberty files' STA-1212.

What each class needs next
--------------------------

- ``slack``: one more ECO round on this database's parasitics that keeps
  the clock nets' wires (other than the split nets') and reroutes only the
  signal nets, with the same 10 ps margins. The setup misses are on the
  fanout of the scheduler's ``finish_valid`` to the reference counts; the
  hold misses are bank 0's read data into the read lanes.
- ``electrical``: the slew misses sit on repair buffers of long nets in the
  bank modules; a repair with a larger slew margin before the route, or a
  buffer closer to the loads, is needed. The capacitance miss is 0.1 fF.
- Hold buffers: the gated write-queue entries end latest on the register
  tree; balancing them against the free branches is the next change to try,
  and has not been tried.
