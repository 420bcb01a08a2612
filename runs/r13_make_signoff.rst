Run r13: ``make signoff`` with the tree by placement region
==========================================================

Run ``r13`` is one call in a clean checkout of ``e8ff4d0`` with an empty
build folder, at ``NUM_CORES=12``::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"

It builds the clock tree of ``flow/scripts/clock_tree.tcl`` (specification,
Clock) and runs the ECO that routes only the nets that it changed and their
neighbours (``flow/scripts/eco.tcl``). Its stages up to global routing
repeated those of ``r12`` exactly (``runs/r12_clock_tree_by_region.rst``),
to the timing of each report and the wire of the first global route. That
call ended as its ECO began. The ECO ran next in the same build folder, once
at ``e8ff4d0`` (stopped) and once at ``a5aae61``, whose ECO is changed (see
ECO).

Base variant
------------

=====================================  ===============  ===============
Figure                                 ``r11``          ``r13``
=====================================  ===============  ===============
clock tree                             stock, M5        by region
after the tree: setup at SS            +4.6 ps          -1.3 ps
after the tree: hold at SS, FF         +9.7, -33.0 ps   +10.6, +7.5 ps
hold buffers after the tree            2,033            1,700
global route before repair: setup      -338.8 ps        -302.2 ps
global route before repair: hold SS    -185.3 ps        +4.1 ps
global route before repair: hold FF    -188.6 ps        -4.0 ps
global route after repair: setup       -51.6 ps         -69.1 ps
                                       (TNS -1,952.2)   (TNS -4,291.9)
global route after repair: hold SS     -15.1 ps         +20.1 ps
global route after repair: hold FF     -62.0 ps         +8.0 ps
instances after global route           75,486           73,055
hold buffers after global route        3,283            1,943
first global route: wire               901,228 um       886,322 um
detailed route: violations after        31,047, 4,300,   32,511, 4,429,
each iteration                         3,032, 107, 0    3,571, 129, 5, 0
wire, vias                             753,383 um,      744,855 um,
                                       871,404          863,675
final report: setup at SS              -47.7 ps         -72.8 ps
                                       (TNS -717.9)     (TNS -5,973.4)
final report: hold at SS, FF           +7.6, -31.7 ps   +16.9, +1.9 ps
=====================================  ===============  ===============

``r11``'s figures are those of ``r09``, which it repeated exactly
(``runs/r11_release.rst``). Stage times of ``r13``: synthesis 5 min,
placement 20 min, the tree 58 min (its setup repair 41 min of it; the bound
of 400 iterations does not end that repair), global routing with its repair
68 min, detailed routing 183 min at 12 threads (iterations of 44, 60, 42,
22 and 4 minutes, peak 37.1 GB); ``r11``'s took 69 minutes. Why the first three iterations took about three times as
long as in ``r11`` was not found: the violations per iteration are close to
``r11``'s, and the machine was a different one of the same kind.

On global routes before their repair, hold at FF read -4.0 ps on 1 endpoint
(TNS -4.0 ps), against -188.6 ps and a TNS of -48,392 ps on the stock tree:
the tree's latency on its estimate held on the global routes, and the global
route's hold repair added 243 buffers (``r11``: 1,250). Setup after the
repair is 17.5 ps worse than ``r11``'s.

Clock on global routes
----------------------

``flow/scripts/clock_latency.tcl`` wrote the register latency after the
tree and after the global route's repair (``clock_latency_cts.txt`` and
``clock_latency_grt.txt``, in the stage reports), and
``scripts/clock_check.py`` read them, the routed report at SS with the
tree's as ``--compare``::

    clock_check: slow: 15126 core_clk registers, latency 424.1 to 494.2 ps (mean 447.0), spread 70.1 ps
      hold buffers: 1943 (1149 scan, 752 port, 42 data)
    clock_check: FAIL: 1943 hold buffers over 1200; bank 0 moved +23.1 ps from the tree to the routed estimate; bank 1 moved +20.9 ps from the tree to the routed estimate; bank 2 moved +24.9 ps from the tree to the routed estimate; writer moved +23.6 ps from the tree to the routed estimate

==========  =========  ==========  ==========  ========
Region      Registers  Tree (ps)   Global      Shift
                                   routes (ps) (ps)
==========  =========  ==========  ==========  ========
bank 0      257        411.2       434.3       +23.1
bank 1      257        416.4       437.3       +20.9
bank 2      257        415.3       440.2       +24.9
bank 3      257        422.0       438.3       +16.3
link        12         445.6       462.4       +16.7
read lanes  850        424.6       443.8       +19.2
realigner   4259       425.8       441.9       +16.1
registers   657        446.8       462.8       +16.0
scheduler   2335       442.4       459.7       +17.4
writer      5983       422.3       445.9       +23.6
==========  =========  ==========  ==========  ========

(The ``other`` row, two registers, moved +14.3 ps.) Every region moved
later by 16 to 25 ps, so the spread held (73.7 ps on the tree's estimate,
70.1 ps on global routes), but four regions moved more than the 20 ps
aimed at. The stock tree of ``r10a`` moved by 10.9 to 53.6 ps. The
macros were clocked 92.1 to 141.5 ps ahead of the register mean, more than
the 50 ps of design review R9: the hook that hangs them on the tree aims at
a lead of about 50 ps at FF (44.5 to 73.2 ps), which is 77 to 122 ps at SS.

Of the 1,943 hold buffers, 1,149 are on scan inputs (``r09`` after the
ECO: 2,213), 752 on port inputs (568) and 42 on data paths (786). The port
count rose: the input ports' minimum delay refers to the mean arrival of
``core_clk`` (447 ps at SS), and the registers behind the ingress stage gate
are clocked later than that.

Base variant's final report
---------------------------

The base variant's final report on its extracted parasitics::

    Timing at slow: setup WNS -72.8 ps TNS -5973.4 ps; hold WNS 16.9 ps TNS 0.0 ps;
    Timing at fast: setup WNS 99.1 ps TNS 0.0 ps; hold WNS 1.9 ps TNS 0.0 ps;
    73055 instances without taps and fill, 1943 hold buffers.

Hold passes at both corners before any ECO (``r11``: -31.7 ps at FF), with
1,943 hold buffers. Setup at SS is 25 ps worse than ``r11``'s. The session
that ran ``r13`` to here had to end as the ECO began; the next session went
on from the routed base in the same build folder (``make signoff``, whose
stamps skipped the finished stages).

Clock on the base variant's final parasitics
--------------------------------------------

``scripts/clock_report.tcl`` at SS and at FF on the base variant's final
database and extracted parasitics (one corner's Liberty a session, as in
``make check-clock``), read by ``scripts/clock_check.py`` with the tree's and
the global route's reports as ``--compare``::

    clock_check: slow: 15126 core_clk registers, latency 384.2 to 446.6 ps (mean 412.0), spread 62.4 ps
    clock_check: fast: 15126 core_clk registers, latency 218.3 to 272.1 ps (mean 241.2), spread 53.8 ps
      hold buffers: 1943 (1149 scan, 752 port, 42 data)

The spread meets the 80 ps goal at both corners on the extracted parasitics.
The region means on them lie 2 to 28 ps below those on the global routes,
so the wire model of the global route's estimate was pessimistic for the
clock. The macros were clocked 88.9 to 137.5 ps ahead of the register mean
at SS and 47.6 to 85.8 ps at FF, against the 50 ps of design review R9. The
check fails on the hold buffers and on the four regions that moved more than
20 ps from the tree to the global routes (table above).

ECO
---

The first ECO (``e8ff4d0``, this session's first ``make signoff``, which went
on from the routed base) repaired setup at SS from -72.8 to -25.7 ps on its
own estimate, with 2,046 hold buffers. Its route, which dropped the wires of
the 5,747 nets at the 420 changed instances and their neighbours, stopped
20% into its first iteration with DRT-1231 on
``u_read_lanes/lane_data[430]$_DFF_P_/SE``, and the fallback began to route
every signal net again. That run was stopped.

Two probes read the base variant on its extracted parasitics
(``report_checks`` and pin slacks in OpenSTA). The paths that the repair
could not mend all started at ``out_ready``: its port net carried a clone
that the global route's repair had put 22 um from the port (16 fF, 45 ps at
the port), and the egress registers that capture it were clocked about 40 ps
before the mean arrival to which the port budget counts (specification,
East-edge budget). The 163 ``out_data`` registers among the 400 endpoints
that the probe listed as missing setup had 81.5 to 166.6 ps of setup slack on the paths that they
launch and 53.8 to 72.7 ps of hold slack at their data inputs.
In a later run of the same repair, no cell within 3 um of
``lane_data[430]`` had changed.

``a5aae61`` changed the ECO in three ways (``flow/scripts/eco.tcl``,
``flow/scripts/useful_skew.tcl``; specification, Clock, Useful skew):

- other loads on an input port's net move to the output of its input buffer
  (``clone17217/A`` from ``out_ready`` to ``input533``);
- leaves whose registers miss setup get one to three balance pads ahead of
  their buffer where the registers' launch slack, hold slack (scan inputs
  aside) and the latest register arrival allow: 158 pads on 95 leaves,
  4 leaves without room;
- the route drops the signal wires of the neighbours of every instance that a
  dropped net reaches, not only of the changed ones, and on DRT-1231 drops the
  nets at the named pin's instance and its neighbours and routes again, up to
  three times, before the old fallbacks.

A trial of the pads on leaves whose sinks were registers only (the leaves
with the tree builder's dummy loads left out, so that the egress leaves got
none) made the repair worse (-36.4 ps at SS after it), because the paths from
``out_ready`` were still the worst; it was not routed.

ECO of ``r13`` at ``a5aae61`` (``make signoff`` from the routed base):

=====================================  ==================
Figure                                 ``r13`` ECO
=====================================  ==================
after the port and the pads:           -42.5 ps, TNS -879.0
setup at SS (estimate)
after the port and the pads: hold FF   -15.8 ps
after the repair: setup at SS          +4.8 ps
after the repair: hold at SS, FF       +16.9, +10.0 ps
repair                                 134 slew buffers, 3 setup
                                       buffers, 48 resized, 1 clone,
                                       16 drivers upsized, 268 hold
                                       buffers
hold buffers                           2,183
instances without taps and fill        73,622
changed instances                      630 (3,273 on changed nets,
                                       19,079 neighbours)
nets whose wires were dropped          25,206 (the first ECO's
                                       fallback found 70,990 wired
                                       nets besides the unchanged
                                       clock nets)
detailed route: violations after       36,067 (64.5 min),
each iteration (its time)              3,538 (67.6 min),
                                       2,390 (43.7 min),
                                       55 (23.4 min), 5 (3.9 min),
                                       4 (2.1 min), 4 (1.9 min),
                                       6 (10.8 min), 0 (0.3 min);
                                       3 h 38 min in all, after
                                       9.4 min of pin access
antennas after the route               0 nets, 0 pins
final report: setup at SS              -16.0 ps (TNS -197.7)
final report: hold at SS, FF           +17.3, +8.3 ps
wire, vias                             738,325 um, 859,738
=====================================  ==================

The route went past the point where the first ECO stopped, and no
DRT-1231 came. Its first iteration found more violations than the base
variant's full route (32,511) and it took as long, so dropping the
neighbours of every instance on a changed net costs about as much as
routing every signal net again; a narrower drop that still avoids DRT-1231
is not found.

The route moved setup at SS by 20.8 ps against the repair's estimate
(+4.8 to -16.0 ps) and hold at FF by 1.7 ps, against the 5 ps aimed at.
The worst paths after the route were not read in this session.

Sign-off of the first ECO database
----------------------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` at ``4d72034``
in the same build folder went straight to the sign-off command (every stage
stamp unchanged). Its verdict, from the command's own lines::

    OPEN  electrical   7 of 13 items passed, 305 s
            fail slew/func/SS: 2 pins over; worst u_cell_buffer/g_bank[0].u_bank_hi/wire17854/A 0.422 ns (at most 0.32), u_cell_buffer/g_bank[0].u_bank_hi/wire17848/A 0.3741 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 316 s
            fail setup/func/SS: -0.01605 ns (at least 0), u_scheduler/finish_valid$_SDFF_PN0_/QN to u_cell_alloc/ref_count[192]$_DFFE_PP_/D; 30 of 32174 endpoints miss, by 0.183 ns in all
    PASS  drc          3 of 3 items passed, 1359 s
    PASS  rtl          6 of 6 items passed, 2168 s
    SIGNOFF OPEN falcon_rpl (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open items are open, not failed, because their pending rows name
them. IR drop, power, LVS, DRC, routing, gate-level simulation, mutants and
the rest passed. The project's own checks on the same database: scan shift
(32 of 32 chains), four-state reset (3 of 3), latency (6 cycles), SLVT
(0 in the synthesized netlist, the final netlist and the database) and
floorplan (20 of 20) pass; ``make check-clock`` fails on its goals::

    clock_check: slow: 15126 core_clk registers, latency 383.9 to 457.0 ps (mean 413.9), spread 73.1 ps
    clock_check: fast: 15126 core_clk registers, latency 218.2 to 276.3 ps (mean 242.2), spread 58.1 ps
      hold buffers: 2183 (1368 scan, 771 port, 44 data)
    clock_check: FAIL: 2183 hold buffers over 1200; bank 0 moved +23.1 ps from the tree to the routed estimate; bank 1 moved +20.9 ps from the tree to the routed estimate; bank 2 moved +24.9 ps from the tree to the routed estimate; writer moved +23.6 ps ...

The Makefile had been changed for the second ECO round while this call ran,
so its last three checks, which read the Makefile again, looked for the
second round's database and failed on its absence; they were run again with
``ECO_VARIANT=eco`` on the first round's database, with the figures above.
The macro clock pins lead the register mean by 90.9 to 139.7 ps at SS on
these parasitics, and by 49.2 to 87.1 ps at FF (design review R9 plans about
50 ps).

The worst setup path (``timing/func/SS/setup.rpt``) starts at
``finish_valid``, which selects ``dec_cell`` between the finished and the
dropped copy; ``dec_cell`` then reads one of 256 reference counts, and the
decremented count is written back to all 256. Its launch clock arrives at
439.9 ps and its capture clock at 361.8 ps. The useful skew of the ECO had
already put one pad on the capture leaf; the leaf's own registers launch the
same read-modify-write paths, so it has no more room.

The two slew pins are the inputs of two repair buffers of bank 0
(``wire17854`` and ``wire17848``, each ``BUFx16f``), in the channel between
the macros of bank 3, each the only load of a net that a ``BUFx24`` drives
from the channel between the macros of bank 1: 125 and 129 um between the
cells, across the four macros between. ``repair_design`` leaves them, since
it judges a net by its placement estimate, on which they pass, and the
driver has no larger size.

Second ECO round
----------------

The ECO now runs in two rounds (``Makefile``, ``ECO_ROUNDS``). The second,
``eco2``, repairs the first round's routed database on its extracted
parasitics, with a setup margin of 15 ps. Before the repair it splits the
single-load nets of 50 um or more whose load reads over 288 ps of slew at SS
(90% of the limit) with a ``BUFx12f`` at the point nearest the middle of the
straight line from driver to load that lies outside every macro
(``flow/scripts/wire_split.tcl``). It drops only the nets of the changed
instances and of their neighbours, as the first ECO at ``e8ff4d0`` did, with
the DRT-1231 retry of ``a5aae61`` behind it. ``flow/scripts/eco.tcl`` takes the
new steps from settings that the first round does not set, so the first
round is unchanged; its stamp in the build folder was rewritten by hand from
the new files with its old date, so that ``make`` did not route the first
round again. ``make eco NUM_CORES=12`` at ``af47361`` in the same build
folder then ran only the second round:

=====================================  ==================  ==================
Figure                                 first round         second round
                                       (``a5aae61``)       (``af47361``)
=====================================  ==================  ==================
start: setup at SS                     -72.8 ps            -16.0 ps (TNS
                                                           -197.7)
slew splits                            none                2 nets (374.1 and
                                                           422.0 ps at SS,
                                                           129 and 125 um);
                                                           1 more under 50 um
                                                           left
useful skew                            158 pads, 95        14 pads, 14 leaves
                                       leaves
repair                                 see above           5 slew buffers, 11
                                                           setup buffers, 72
                                                           resized (61 by
                                                           Vt), 2 clones, 10
                                                           pin swaps, 33 hold
                                                           buffers
after the repair: setup at SS          +4.8 ps             +15.0 ps
(estimate)
after the repair: hold at SS, FF       +16.9, +10.0 ps     +17.3, +10.0 ps
changed instances                      630                 133 (1,530 on
                                                           changed nets,
                                                           1,237 neighbours)
nets whose wires were dropped          25,206              2,262
detailed route: violations after       36,067, 3,538,      8,706 (54.1 min),
each iteration (its time)              2,390, 55, 5, 4,    890 (56.6 min),
                                       4, 6, 0 (3 h 38     612 (16.7 min),
                                       min)                7 (12.3 min),
                                                           0 (1.5 min); 2 h 21
                                                           min in all, after
                                                           6.6 min of pin
                                                           access
DRT-1231                               none                none
antennas after the route               0                   0
final report: setup at SS              -16.0 ps (TNS       -10.6 ps (TNS
                                       -197.7)             -26.3)
final report: hold at SS, FF           +17.3, +8.3 ps      +16.7, +9.6 ps
hold buffers                           2,183               2,214
wire, vias                             738,325 um,         738,200 um,
                                       859,738             860,887
=====================================  ==================  ==================

Dropping a tenth of the first round's nets did not make the route ten times
shorter: its first two iterations took 54 and 57 minutes, as the router
still worked the whole die. The route moved setup at SS by 25.6 ps from the
repair's estimate (+15.0 to -10.6 ps), against 20.8 ps in the first round
and the 5 ps aimed at, on the same path: ``finish_valid`` to
``ref_count[192]``. The repair had rebuilt the buffers that carry
``dec_cell`` into the allocator; on the route, ``u_cell_alloc/place11994``
reads 78.2 ps for a ``BUFx12f`` driving 5.9 fF, which for that load is
mostly the delay of the wire from ``place11996`` (not measured apart). The repair judges the nets that it changes on placement
estimates, which follow no detour, and in the crowded allocator the routes
of those nets are longer. The cause in the design stays the path itself: a
mux select, a 256-way read, a decrement and a 256-way write in one cycle.

Sign-off of the second round
----------------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` at ``af47361``
(with the sign-off configuration reading the variant ``eco2``) in the same
build folder went straight to the sign-off command. From its own lines::

    FAIL  electrical   13 of 14 items passed, 379 s
            fail pending/*: nothing fails under the pending row falcon_rpl:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 383 s
            fail setup/func/SS: -0.010639 ns (at least 0), u_scheduler/finish_valid$_SDFF_PN0_/QN to u_cell_alloc/ref_count[192]$_DFFE_PP_/D; 5 of 32174 endpoints miss, by 0.02632 ns in all
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  rtl          6 of 6 items passed, 2275 s
    SIGNOFF FAIL falcon_rpl (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every slew and capacitance item passes in both modes and all three corners
(worst slew 0.3043 ns at SS on ``u_realigner/_20773_/B``, worst load
22.11 fF of 23.04 at FF), so ``electrical`` failed only on its pending
row, which is now removed. Hold passes (+5.4 ps at the worst corner), as do
clock slew (40.5 ps at TT), port skew, IR drop (2.30% on VDD), DRC, LVS,
routing and the rest. ``runs/signoff.csv`` holds this run's figures.

The project's own checks in the same call: scan shift 32 of 32 chains,
four-state reset 3 of 3, latency 6 cycles, SLVT 0 in the synthesized netlist
(66,523 cells), the final netlist (73,690) and the database, floorplan 20 of
20; ``make check-clock`` fails on its goals::

    clock_check: slow: 15126 core_clk registers, latency 383.8 to 457.1 ps (mean 414.0), spread 73.3 ps
    clock_check: fast: 15126 core_clk registers, latency 218.1 to 276.3 ps (mean 242.3), spread 58.2 ps
      hold buffers: 2214 (1399 scan, 771 port, 44 data)
    clock_check: FAIL: 2214 hold buffers over 1200; bank 0 moved +23.1 ps from the tree to the routed estimate; bank 1 moved +20.9 ps from the tree to the routed estimate; bank 2 moved +24.9 ps from the tree to the routed estimate; writer moved +23.6 ps ...

What each open class needs next
-------------------------------

- Setup: the path is a read-modify-write of 256 counts behind a mux select
  in one cycle. Two ECO rounds moved it from -25.7 to -10.6 ps, and each of
  their routes took back 20 to 26 ps of what the repair had estimated. The
  RTL change of run r14 registers ``dec_cell`` one cycle early
  (``runs/r14_tree_walk_stitch.rst``).
- Hold buffers: all scan buffers on shift paths sit between leaves; run r14
  stitches by a walk of the clock tree. The 771 on port inputs are not
  changed.
- Region means: the four regions that moved more than 20 ps are three
  banks and the writer, and all eleven moved later (+14.3 to +24.9 ps). A
  likely cause, not measured by region: the router takes most leaf wiring
  on M2 and M3 (69% in r09), while the tree's estimate takes every clock
  wire as M5 (specification, Clock, Layers and wire model). Not changed.
