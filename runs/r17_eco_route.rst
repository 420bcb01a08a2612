Run r17: the cause of DRT-1231 in the ECO route
===============================================

Run ``r17`` repeats the first ECO round of r16 on r16's routed base, in a
copy of r16's build folder, with two changes to what the round drops before
its route. The repair is the same in every attempt (flow's own reports:
setup at SS -9.2 ps before and +7.5 ps after it, hold at FF +10.0 ps, 737
hold buffers, 262 changed instances), so the attempts differ only in the
route.

Kept wires through a pin
------------------------

r16's first round had stopped on DRT-1231 at the scan-enable pin of
``u_egress/g_entry[9].beat[95]``, whose kept wire entered the pin's strap at
both ends (``runs/r16_rebuild.rst``). The first attempt of r17
(``make signoff`` with ``flow/scripts/eco.tcl`` dropping every kept signal
wire that meets one pin at two vias more than 0.3 um apart) dropped 343 more
nets (615 pins, 582 of them scan enables), 4,400 in all. Its route::

    [INFO FLW-0988] ECO: 615 signal pins on 343 kept nets have a wire that runs through them, whose wires are dropped; 176 such clock pins keep their wires.
    [INFO DRT-0199]   Number of violations = 23040.
    [INFO DRT-0199]   Number of violations = 2196.
    [ERROR DRT-1231] Pin u_read_lanes/fields1\[23\]$_DFF_P_/D does not have access point

The error came at 90% of the third iteration, 1 h 21 min into the route, on
another pin, and the attempt was stopped there. Through-pin wires are
therefore not the cause, or not the only one.

The pin and the cell edge
-------------------------

Read in probe sessions on the attempt's repaired database
(``6_0_eco_placed.odb``, scripts not committed):

- The data net of that flop (``st_p[3]``, two pins, driven by the inverter
  beside it) was kept. Its scan-enable net had been dropped by the
  through-pin rule, and no logic cell within 5 um in its own row or the rows
  next to it differs from the base.
- The kept wire ends on the pin's M2 shape at the pin's preferred access
  point (x = 92.925 um), but one of its segments ends at x = 92.910 um on
  the same shape, and that is a global-routing cell edge (the cells are
  0.57 um wide, from x = 0). In r16's case, the scan-enable wire enters the
  pin at x = 204.63 um, also a cell edge, away from the access point.
- The router's search-and-repair windows are laid on those cell edges. A
  window that ends on such an edge holds the wire's end on the pin and not
  the access point, which is when the router raises DRT-1231
  (``FlexDRWorker::initNet_term_helper``). This is read from where the
  error is raised and the positions above; the router was not run in debug
  mode on that window.
- Pin access run again in the ECO session (``pin_access``) moved the
  preferred access point of 480 pins, only 2 of them with a kept wire (a
  clock buffer's), and neither of the two pins above. A moved access point
  is not the cause.
- In r16's routed base, 167 signal pins on 158 nets (of 262,147 pins with a
  wire) have a kept wire point on their shape exactly on a cell edge, away
  from the access point, and 16 clock pins. Both pins that stopped an ECO
  route on this base are among the 167. A wider rule (any cell edge between
  such a point and the access point) takes in 39,597 pins, too many to
  tell the two apart.

Dropping the wires at a cell edge
---------------------------------

``flow/scripts/eco.tcl`` now drops, in place of the through-pin rule, the
kept signal wires that touch a pin on a cell edge away from its access
point, and keeps the clock wires. ``make eco ECO_VARIANT=eco NUM_CORES=12``
then ran the first round again in the same folder (flow's own reports)::

    [INFO FLW-0988] ECO: 165 signal pins on 156 kept nets are touched on a global-routing cell edge away from their access point, and their wires are dropped; 16 such clock pins keep their wires.
    [INFO FLW-0994] ECO: 262 changed instances, 1910 instances on changed nets, 2455 neighbours; dropped the wires of 4294 nets and kept the rest.
    [INFO DRT-0199]   Number of violations = 20269.
    [INFO DRT-0199]   Number of violations = 1856.
    [INFO DRT-0199]   Number of violations = 1333.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:34:35, elapsed time = 01:50:34, memory = 34628.29 (MB), peak = 38851.24 (MB)

=====================================  ==================  ==================
Round 1 on r16's base                  r16                 r17
=====================================  ==================  ==================
nets dropped before the route          4,161               4,294
DRT-1231                               iteration 3, retry  none
route time                             2 h 54 min          1 h 51 min
markers in the route report            1,509 (stale)       0
setup at SS: repair, final report      +7.5, -4.9 ps       +7.5, -3.1 ps
setup TNS at SS, final report          -30.3 ps            -18.3 ps
hold at FF, final report               +3.1 ps             +3.2 ps
hold buffers                           737                 737
=====================================  ==================  ==================

The route ran through without DRT-1231 and ended at no violation. One clean
route is no proof, because the error depends on where the windows fall in
each iteration, but the two pins that stopped the earlier routes on this
base were both dropped. The round still lost 10.6 ps of setup at SS from
the repair's estimate, against the goal of 5 ps, so the loss does not come
from the retry alone. The 16 clock pins that the rule finds keep their
wires, and can still stop a route.

Not run
-------

The second round and the sign-off have not run on r17's first round, so
r17 is no sign-off and r16 stays the design of record (release 1.1). The
next ``make signoff`` runs both rounds again with this rule, because
``flow/scripts/eco.tcl`` is an input of both.
