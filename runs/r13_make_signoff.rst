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

State at the end of the session
-------------------------------

The ECO's route ended with no violation shortly before the session had to
land, and its final report and GDS were written (figures above); the
routing picture in ``doc/images/layout.png`` is this database's
(``make picture-final``). The sign-off command ran on it while the session
landed; its verdict and the project's own checks (``make check-clock``
among them) had not come when it landed. The items that had finished,
from the command's own lines::

    OPEN  electrical   7 of 13 items passed, 384 s
            fail slew/func/SS: 2 pins over; worst u_cell_buffer/g_bank[0].u_bank_hi/wire17854/A 0.422 ns (at most 0.32), u_cell_buffer/g_bank[0].u_bank_hi/wire17848/A 0.3741 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 398 s
            fail setup/func/SS: -0.01605 ns (at least 0), u_scheduler/finish_valid$_SDFF_PN0_/QN to u_cell_alloc/ref_count[192]$_DFFE_PP_/D; 30 of 32174 endpoints miss, by 0.183 ns in all

and PASS on size, structure, placement, bench, design, grid, coverage,
crossings, macros, equiv, parasitics, corners and lvs. Hold passes in both
modes at every corner. The one setup miss is the scheduler's
``finish_valid``, the flop that drives the enables of all 256 reference
counts (its RTL is unchanged since r09, where it missed by 3.2 ps). The two slew pins
(the same at SS, TT and FF, and in ``shift``) are wire-repair buffers of
bank 0, on nets that the router takes around the bank macros. ``flow/scripts/eco.tcl``
changed in comments only after ``a5aae61``; the ECO stamp of the build folder
was written from the new file before the ECO's results, so ``make signoff``
in a checkout of ``15ba64a`` or later with that folder goes on to the
sign-off without routing again.
