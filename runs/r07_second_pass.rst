Second full pass and the ECO's detailed route
=============================================

Run ``r07`` takes the flow of ``1f1c3c4`` from synthesis to GDS and then into
the scripted timing ECO (``make eco``). The ECO's detailed route stopped with
DRT-1231, and a sign-off run before the ECO was stopped part way, so this
run has no complete sign-off. The RTL is that of ``15a128d``, the RTL freeze.
Synthesis, floorplan, placement and the clock tree ran at ``NUM_CORES=8``,
global routing at 7, and detailed routing, the final report and the ECO at 10.

Three changes took ``r06`` to ``r07``:

- Scan: the ``apb_clk`` chain is stitched to the port pair 16, and the
  constraints time ``scan_in[16]`` and ``scan_out[16]`` against ``apb_clk``.
  In ``r06`` the chain took whichever port its position gave, and sign-off
  read a crossing at ``scan_out[16]``.
- Power grid: the M8 and M9 straps are at a 10.8 um pitch, half that of
  ``r06``, so a strap of each rail lies under every 16 um bump pad.
- Repair: the global-route hook repairs slew and capacitance with a 15%
  margin after the hold repair, and hold once more after it. The ECO repairs
  slew and capacitance with a 10% margin on the extracted parasitics before
  setup and hold.

The constraints changed after the synthesis of this run had started. The
synthesized netlist, floorplan and placement were kept, since the scan ports
are tied until the clock tree stage, and ``flow/scripts/post_cts.tcl`` reads
the constraints file itself. A build from a clean checkout synthesizes with the
new file, which changes only the copy of the constraints that synthesis
writes.

Placement, clock tree and global route
--------------------------------------

Placement and the clock tree repeated ``r06``: worst slack +0.13 ps after
placement, and after the tree's repair setup +2.6 ps at SS, hold +10.1 ps at
SS and +4.4 ps at FF, with 71,555 instances and 2,757 hold buffers, one more
than ``r06``. The ``apb_clk`` chain of 274 flops is chain 16.

Global routing had no overflow (22.65% of the resources, M3 the busiest at
31.3%, 888,461 um). The hook's summary before and after its repair::

    before  Timing at slow: setup WNS -327.1 ps TNS -101160.9 ps; hold WNS -106.8 ps TNS -9924.4 ps;
            Timing at fast: setup WNS 137.1 ps TNS 0.0 ps; hold WNS -121.0 ps TNS -13666.3 ps;
    after   Timing at slow: setup WNS -94.4 ps TNS -4547.1 ps; hold WNS 10.0 ps TNS 0.0 ps;
            Timing at fast: setup WNS 132.5 ps TNS 0.0 ps; hold WNS -13.1 ps TNS -35.0 ps;
            75606 instances without taps and fill, 4600 hold buffers.

The setup repair reached -29.2 ps in 320 s. The hold repair (1,653 s), the
slew repair (233 nets, 383 buffers) and the second hold repair (281 s) then
cost 65 ps of setup, against 45 ps in ``r06``. The hook took 58 minutes.

Two tree experiments were judged at global route from the same placement and
dropped:

=====================================  ===========================================
Experiment                             Result
=====================================  ===========================================
clock nets on M5 to M7 only            overflow 70 on M6, 994,538 um of wire
(``set_routing_layers -clock``)        (+12%); global routing stopped (GRT-0116)
sink clusters of 20 um and 16 sinks    after the tree +1.1 ps, 2,693 hold buffers;
(``CTS_CLUSTER_DIAMETER``, ``_SIZE``)  on global routes before repair -472.2 ps
                                       and a register latency of up to 525 ps,
                                       against -427.6 ps and 500 ps for ``r07``
=====================================  ===========================================

The last row comes from the same script on both databases (global route and
``estimate_parasitics -global_routing`` on ``4_cts.odb``, without repair).

Detailed route and final report
-------------------------------

Detailed routing at ``NUM_CORES=10`` took 1 h 14 min and 34.4 GB. Violations
fell in eight iterations::

    30801  4258  3338  143  12  1  1  0

It left 755,862 um of wire and 875,588 vias, and no antenna violation. The
final report on the extracted parasitics::

    Timing at slow: setup WNS -93.9 ps TNS -3387.8 ps; hold WNS 4.2 ps TNS 0.0 ps;
    Timing at fast: setup WNS 132.8 ps TNS 0.0 ps; hold WNS -14.0 ps TNS -41.0 ps;
    Worstcase IR drop: 1.30e-02 V (VDD), 1.19e-02 V (VSS), fed over every strap

Sign-off before the ECO
-----------------------

``signoff run signoff/falcon_rpl.toml -D variant=base -j 4`` was started on
the final database beside the ECO. It was stopped after 18 of its checks had
reported (three of them not applicable), to leave the memory to the ECO,
whose first detailed route had been killed for memory beside it. Its lines::

    PASS  lock, size, placement, structure, design, grid, crossings, equiv, lvs,
          parasitics, corners, bench, coverage
    OPEN  electrical   slew/func/SS: 86 pins over; worst
                       u_cell_buffer/g_bank[1].u_bank_hi/wire20140/A 0.6017 ns (at most 0.32)
                       port_buffers: 6 ports meet logic with no buffer or pad between:
                       scan_in[0], scan_in[20], scan_in[21], scan_in[22], scan_in[23] and 1 more
    OPEN  slack        setup/func/SS: -0.09385 ns, u_read_lanes/lane_data[571]$_DFF_P_/QN to
                       u_realigner/g_slot[1].data[59]$_DFFE_PP_/D; 151 of 32090 endpoints miss
                       hold/func/FF: -0.013956 ns, u_cell_buffer/g_bank[3].u_bank_lo/rdata[109]
                       to u_read_lanes/lane_data[365]; 7 of 31857 endpoints miss

Against ``r06``:

==================  ==============================  ==============================
Item                ``r06``                         ``r07``
==================  ==============================  ==============================
crossings           ``scan_out[16]`` against        passes
                    ``core_clk``
slew at SS          524 pins, worst 0.731 ns        86 pins, worst 0.602 ns
setup at SS         -44.3 ps, 45 endpoints          -93.9 ps, 151 endpoints
hold at FF          -16.7 ps, 12 endpoints          -14.0 ps, 7 endpoints
port buffers        passed                          6 ``scan_in`` ports drive a
                                                    flop directly
==================  ==============================  ==============================

The clock, IR-drop, DRC, power, RTL and gate-level checks did not run, so the
new M8 and M9 pitch has not been judged against the bump feeds. The scan
stitch now buffers every ``scan_in`` port (``36b3754``), checked on the tree
of ``r08`` by the floorplan check, but not yet routed.

ECO
---

On the extracted parasitics the ECO repaired slew on 109 nets (45 buffers),
setup to +1.1 ps at SS (147 instances resized or moved, 4 cloned) and hold on
276 endpoints (298 buffers, worst +10.0 ps). It changed 1,013 instances and
dropped the wires of 1,942 nets. Its detailed route at ``NUM_CORES=12`` then
worked over the whole die: 5,401 violations after the first pass (16
minutes), 415 after the second (20 minutes), and in the third it stopped::

    [ERROR DRT-1231] Pin u_ingress/g_queue\[0\].g_entry\[1\].entry_data\[169\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 82 DRT-1231

The flop was not touched by the ECO. A new or moved neighbour took its pin's
last access point. The ECO must also drop the wires of every net on an
unchanged instance beside a changed one, or keep unchanged instances locked
during its legalization, so that only new and resized cells move. A first try
of the ECO, beside the sign-off run above, was killed for memory at 31.7 GB
in the first pass of its detailed route.

The routed results of ``r07`` were then deleted by ``make handoff`` with
``ECO_RESULTS`` set to the base variant, whose ECO rule begins by removing its
results folder. The Makefile now stops at that setting, and
``HANDOFF_RESULTS`` names the variant whose views are written. The logs and
reports of ``r07`` remain; the layout picture in the README is its final
report's routing image.

What each class needs next
--------------------------

- ECO: lock the unchanged instances around ``detailed_placement`` and drop
  the wires of the nets beside each changed instance, then run the ECO on a
  new routed database.
- Setup: the realigner's window slots still capture from the read lanes
  across the tree's skew (-93.9 ps). The ECO's repair reached +1.1 ps on the
  extracted parasitics before its route.
- Slew: 86 pins at SS, most on the long wires to the bank macros' inputs
  behind repair buffers (``wire*``). The ECO repaired 109 nets.
- Port buffers: routed with the new stitch in the next run.
- Clock slew, IR drop, DRC and power: judged last on ``r06``.
