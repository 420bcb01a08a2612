Run r13: ``make signoff`` with the tree by placement region
==========================================================

Run ``r13`` is one call in a clean checkout of ``e8ff4d0`` with an empty
build folder, at ``NUM_CORES=12``::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"

It builds the clock tree of ``flow/scripts/clock_tree.tcl`` (specification,
Clock) and runs the ECO that routes only the nets that it changed and their
neighbours (``flow/scripts/eco.tcl``). Its stages up to global routing
repeated those of ``r12`` exactly (``runs/r12_clock_tree_by_region.rst``),
to the timing of each report and the wire of the first global route.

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

State
-----

The base variant's final report on its extracted parasitics::

    Timing at slow: setup WNS -72.8 ps TNS -5973.4 ps; hold WNS 16.9 ps TNS 0.0 ps;
    Timing at fast: setup WNS 99.1 ps TNS 0.0 ps; hold WNS 1.9 ps TNS 0.0 ps;
    73055 instances without taps and fill, 1943 hold buffers.

Hold now passes at both corners before any ECO (``r11``: -31.7 ps at FF),
with 1,943 hold buffers. Setup at SS is 25 ps worse than ``r11``'s. The
session that ran ``r13`` had to end as the ECO began, so ``make check-clock``
on the final parasitics, the ECO (the first run of the incremental route)
and the sign-off command have not run. The build folder's stamps let ``make signoff`` go on from the
last finished stage.
