# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Placement by unit](doc/images/placement.png)

The placed cells of run r11 (release 1.0), coloured by unit, with the
eleven SRAM macros in grey and the pin sides as black bars: the ingress and copy-list
pins on the west edge, the egress pins on the east edge, and the APB, clock,
reset and scan pins on the north edge. Cells of the top level (repair, hold
and clock buffers) are not coloured. `make picture` draws it from the ECO
database (`scripts/layout_picture.tcl`).

## Targets and results

The block is not signed off. Release 1.0 is run r11, built from an empty
build folder by `make final` at commit `1b49c27` and then `make signoff` at
`cf655ee`, whose changes touch only the ECO (record `runs/r11_release.rst`),
on the RTL of `e40e0ff`. The sign-off command's
verdict on it is SIGNOFF FAIL with 26 checks passed: setup and hold pass in
both modes and every corner, and `electrical` is open on 3 slew pins at SS
(12 in all corners) and one pin 0.07 fF over its capacitance limit. The
only failed check, `routing`, failed because its pending row from r10f had
nothing left to judge; the row is removed. Run r13 (`e8ff4d0`, record
`runs/r13_make_signoff.rst`) builds the clock tree by placement region and
routes the ECO incrementally. Its base variant routed clean, and on its
extracted parasitics hold passes at SS and FF before any ECO (+16.9 and
+1.9 ps, against -31.7 ps at FF in r11) while setup at SS misses by
72.8 ps; its register latency spreads 62.4 ps at SS. Its ECO at `a5aae61`
(isolated port nets, useful skew by leaf, a wider incremental route) repaired
setup to +4.8 ps at SS on its own estimate. Its route, which dropped a
third of the wires, cleared DRT-1231 and ended with no violation after
3 h 38 min; on its extracted parasitics setup at SS misses by 16.0 ps
(TNS -197.7 ps) and hold passes (+17.3 ps SS, +8.3 ps FF), with 2,183 hold
buffers. The sign-off command on it, unfinished when the session landed, had
failed `slack` on one path, `u_scheduler/finish_valid` to a reference
count (-16.05 ps, 30 endpoints), and left `electrical` open on 2 slew pins
of bank 0, with hold passing; the release stays r11. Figures come from the run named
in the last column; `runs/signoff.csv` holds r11's. Timing that involves the
macros rests on their typical-only Liberty and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func` and `shift`, 1.111 ns | WNS >= 0 | pass: +3.6 ps; the ECO's repair left +10.7 ps | r11 sign-off |
| Hold at SS, TT and FF | >= 0 | pass: +0.5 ps at FF; the ECO's repair left +10.0 ps | r11 sign-off |
| Slew and capacitance | Liberty and SDC limits | 3 pins over slew at SS (worst 0.396 ns), 3 at TT, 6 at FF (worst 0.357 ns); 1 pin 0.07 fF over its capacitance limit at FF; r10f had 11 pins at SS (worst 0.536 ns) | r11 sign-off |
| Clock slew | 60 ps | pass: 41.0 ps at the worst register clock pin at TT, after the ECO split six clock nets | r11 sign-off |
| Register clock latency spread on `core_clk` | 80 ps (project goal) | 156.3 ps at SS (292.2 to 448.5 ps), 142.7 ps at FF on the final parasitics of r11 (stock tree); 62.4 ps at SS (384.2 to 446.6 ps) and 53.8 ps at FF on the final parasitics of r13's base variant (tree by region), before its ECO | r11, `make check-clock`; r13 base, `scripts/clock_check.py` |
| Hold buffers | 1,200 (project goal, design review R9) | 3,590 in r11: 2,257 on scan inputs, 566 on port inputs, 767 on data paths; none drives a macro input. 1,943 on r13's routed base variant: 1,149 on scan inputs, 752 on port inputs, 42 on data paths; 2,183 after r13's ECO repair | r11, `make check-clock`; r13 base, `scripts/clock_check.py`; r13 ECO log |
| Clock-domain crossings | every crossing listed | pass (395 crossings) | r11 sign-off |
| SLVT instances | 0 | 0 in the synthesized netlist and in the final netlist and database after the ECO | r11, `make check-slvt` |
| Egress and ingress beats per cycle | >= 1.0 | 1.0 in the workload (10,000 in 10,000 cycles) and with eight 32-byte copies in one bank (4,000 in 4,000) | bench `test=workload`, `test=same_bank` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles in each of 3 cases | r11, `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of 487 to 488 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift a pattern through in the final netlist | r11, `make check-scan-shift`, `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | r11, `make check-four-state` |
| Placed instances | about 50,000 planned | 76,114 without taps and fill after the ECO (66,523 cells after synthesis) | r11 |
| Outline | 3:2, 46% starting use; die area fixed at RTL freeze | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um, 46.50% | r11 |
| Routing | signals M2 to M7, DRC and LVS clean | pass: DRC, LVS and the routing rules clean; 743,258 um of wire | r11 sign-off |
| Static IR drop | 2.5% per rail | pass: 2.29% on VDD (16.1 mV) and 1.86% on VSS, with 2.0 um M8 and M9 straps at a 10.8 um pitch | r11 sign-off |
| Power | | 87.0 mW in the workload, at TT (the sign-off command's default power corner), 60.0 mW of it in the macros | r11 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | r11 sign-off |
| Line and branch coverage | 90% | pass; 99.4% of lines and 98.2% of branches | r11 sign-off |

`make signoff` exits with an error while any item is open. What is open is
listed under [Open items](#open-items).

## RTL freeze

The RTL is frozen at commit `15a128d` (`WINDOW_BYTES` = 64). The outline
that 46% starting utilization gives is a die of 264.60 x 179.28 um
(47,437 um2) with a core of 262.44 x 174.96 um. From here an RTL change
needs a reason from a report, a review or a failing test.

One change has been made since, at commit `e40e0ff`, for two cases of the
second plan review (`doc/design_review.rst`, S3 and S4). A failing bench run
(`test=same_bank`, 0.74 beat per cycle) called for the read reuse, and the
realigner now refuses a window other than 64 or 96 bytes. The outline stays
as it was, since the cell area changed by 1 um2. The routed runs r06 and r07
carry the frozen RTL; runs r08 and r09 took the new RTL to GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `falcon_rpl.sv` is the top |
| `tb/` | self-checking testbench, latency bench, macro and clock-gate simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `flow/` | ORFS settings by stage, Tcl hooks, `floorplan.py`, pin orders, constraints by mode |
| `scripts/` | the project's own checks (SLVT count, floorplan and scan targets, placement, latency, scan shift, four-state reset) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3, ImageMagick (for
`make picture` and `make picture-final`) and the ASAP7 platform. Only the
sign-off command's SIGNOFF PASS counts as sign-off.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the latency bench, the flow through global placement, the early
sign-off of the placed database, and the floorplan, scan, SLVT and placement
checks, each of which is also run once on a bad input that it must fail. The
clock-latency check of `make check-clock` needs a routed database, so CI runs
only its bad input (`tests/cases/clock_report_bad.txt`).
The function, latency and placement steps run side by side, and the checks
of the placed database run side by side after placement. At commit
`a7cbd46`, `.ci/run` took 767 s and 817 s (about 13 minutes) on a shared
15-core machine with `NUM_CORES=4`, against 1,077 s and 1,163 s before those
changes, 528 s with `NUM_CORES=6` at commit `38c4bf8`, and 829 s with `NUM_CORES=3` at
commit `cf655ee` while a detailed route took 12 of the cores. Placement and the early sign-off after it make up the longest path.

Other targets:

| Target | Result |
|---|---|
| `make libs` | RVT and LVT library set in `build/libs/` |
| `make synth` | synthesized netlist and the outline |
| `make floorplan` | floorplan with macros, pins, scan flops, taps and grid |
| `make place` | placement with repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global and detailed routing, GDS |
| `make eco` | timing ECO on the routed database, in two rounds, each a flow variant of its own (`eco`, then `eco2` from the routed results of `eco`; the last is the design of record, and `ECO_VARIANT=eco` stops after the first): clock nets with a slow register clock pin split; in the second round, single-load nets of 50 um or more whose load is over 288 ps of slew at SS get a buffer at their middle outside the macros (`flow/scripts/wire_split.tcl`); leaves whose registers miss setup clocked later by balance pads where their timing allows (`flow/scripts/useful_skew.tcl`); slew and capacitance (20% margin), setup (10 ps margin in the first round, 15 ps in the second) and hold repaired on the extracted parasitics of the nets that the repair leaves alone and on placement estimates of the nets that it changes; the drivers of nets whose extracted slew stays over 90% of the limit upsized (`flow/scripts/slew_upsize.tcl`); then the nets that it changed routed again with the signal nets of unchanged cells within 1 um in the same or a neighbouring row, of every instance that a changed net reaches in the first round and of the changed instances only in the second, with every other wire kept (on DRT-1231, the named pin's instance and its neighbours too, up to three times; then every signal net but the unchanged clock nets, then every net); then its own final report and GDS |
| `make handoff` | GDS, abstract with its M8 and M9 supply pins, SS and FF timing models, netlist, SPEF, the constraints of each mode, a chain summary, the east pin order, the library script and the integration notes in `build/handoff/`, from the ECO or from the variant that `HANDOFF_RESULTS` names |
| `make handoff-check` | every hand-off view read back in a fresh session and held to the port budgets (`doc/integration.rst`) |
| `make check-clock` | register clock latency by region at SS and FF on the final parasitics, the macro clock lead and the hold buffers by kind, held to an 80 ps spread and 1,200 hold buffers |
| `make signoff` | every stage from a clean checkout through the ECO, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-scan-shift`, `make check-four-state`, `make check-latency` | the project's own simulations |
| `make picture` | the placement picture above, from `LAYOUT_ODB` (the ECO database by default) |
| `make picture-final` | the final report's routing image, reduced, as `doc/images/layout.png` |
| `python3 tb/run_bench.py` | every bench run in Verilator, with the monitors of `tb/macro_rules.sv` at the macro pins |

`build/` can be a link to a folder elsewhere; all results are rebuilt from
committed files.

## Release 1.0

- Release: 1.0, run r11, commit `cf655ee`: `make final` from an empty build
  folder at `1b49c27`, then `make signoff` at `cf655ee`, whose changes touch
  only the ECO (`runs/r11_release.rst`, with the command's own lines).
- Verdict of `make signoff`: SIGNOFF FAIL, 26 checks passed, `electrical`
  open, and `routing` failed only on its stale pending row, now removed.
  The project's own checks in the same call: scan shift, four-state reset,
  latency, SLVT and floorplan pass; `check-clock` fails on its two goals.
- Verdict of `signoff run signoff/falcon_rpl.toml --release` on the same
  results: SIGNOFF FAIL, 28 checks passed, `electrical` failed (the release
  bars fail an open item), and `record` passed against the figures that the
  first run wrote.
- The block is not signed off. What stays open, with its best figure:
  - `electrical`: 3 slew pins at SS (worst 0.396 ns), 12 in all corners, and
    one pin 0.07 fF over its capacitance limit (r11).
  - `clock_skew`: 156.3 ps of register clock latency spread at SS against
    80 ps (r11).
  - `hold_buffers`: 3,590 against 1,200 (r11).
- The hand-off views in `build/handoff/` were written from r11 by
  `make handoff` and read back by `make handoff-check` (PASS).
- Rebuild: `make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 12"` from a clean
  checkout of `cf655ee` or later runs every stage from committed files. The
  base stages of r11 repeated those of r09 exactly, to the wire length; the
  ECO stage has been run once at this commit, so its repeat is not shown.

## Open items

Each miss stands in `signoff/pending` with its figure. The records in
`runs/` say what each class needs next; `runs/r11_release.rst` is the
latest.

- Slew and capacitance (`electrical`). The ECO now judges the nets it
  changes on placement estimates and upsizes the drivers of nets whose
  extracted slew stays near the limit, which took the slew misses at SS
  from 11 pins (worst 0.536 ns, r10f) to 3 (worst 0.396 ns). What is left
  sits on nets that the router takes around the bank macros and on drivers
  with no larger equivalent (the AOI21x1 `u_realigner/_15028_` is 0.07 fF
  over its capacitance limit at FF). `repair_design` sizes its buffers on a
  Steiner tree of each net, not on its route. Estimates from global routes,
  which follow the detours, stopped the repair in three ways (RSZ-0074,
  GRT-0703, SIGFPE in the placer), recorded in `runs/r11_release.rst`.
- Clock tree (`clock_skew`, `hold_buffers`). Release 1.0 has the stock
  builder's tree on an M5 estimate: register latency on `core_clk` spreads
  156.3 ps at SS and 142.7 ps at FF (goal 80 ps), and the block holds 3,590
  hold buffers (goal 1,200). Three attempts on the stock builder failed
  (r10c, r10d, r10). The committed flow now builds the tree by placement
  region (`flow/scripts/clock_tree.tcl`, specification, Clock; experiments
  in `runs/r12_clock_tree_by_region.rst`). In r13 its spread was 73.7 ps at
  SS on the tree's estimate and 70.1 ps on global routes after their repair,
  hold at FF before the global-route repair was -4.0 ps (r11: -188.6 ps),
  and the block held 1,943 hold buffers after global routing (r11: 3,283 at
  that stage): 1,149 on scan inputs, 752 on port inputs, 42 on data paths.
  On the base variant's extracted parasitics the spread is 62.4 ps at SS
  and 53.8 ps at FF, within the goal. Still open: the figures on the ECO's
  database (after the useful skew, 223 endpoints missed hold at FF, and its
  repair added 240 hold buffers net; they are not yet counted by kind), the hold buffers on port
  inputs (the `in_data` registers behind a clock gate, clocked later than
  the mean arrival that the port budget refers to) and on scan inputs (the
  chains are still stitched in leaf order), and the region means, which all
  moved 14 to 25 ps later from the tree's estimate to the global routes
  (goal 20 ps; within about 5 ps of each other).
- Setup at SS after the global route's repair is -69.1 ps in r13 (TNS
  -4,292 ps), against -51.6 ps in r11, and -72.8 ps on the base variant's
  extracted parasitics. On paths between regions the balance pads are not
  common to launch and capture, and the derates count on them
  (specification, Clock, Budget). The worst paths left after the ECO's
  repair all started at `out_ready`. The ECO at `a5aae61` moves other loads
  off the port's net to its input buffer and clocks the leaves of the
  capturing registers later by balance pads where their launch slack and
  hold allow (specification, Clock, Useful skew): its repair then reached
  +4.8 ps at SS on its own estimate, with 2,183 hold buffers. After its
  route, setup at SS reads -16.0 ps (TNS -197.7 ps): the route moved it by
  20.8 ps, and those paths are not yet read.
- The ECO's route. Routing only the changed nets and the signal nets of the
  changed instances' neighbours stopped on DRT-1231 at
  `u_read_lanes/lane_data[430]$_DFF_P_/SE` in r13, an unchanged flop with no
  changed cell near it in a later run of the same repair; the cause was not
  found. Dropping also the neighbours of every instance that a changed net
  reaches (25,206 nets) got past it, but its first iteration took as long as
  the base variant's full route, and the whole route took 3 h 38 min to
  end clean. A narrower drop that avoids DRT-1231 is open, and so is the
  5 ps between the repair's estimate and the routed slack (20.8 ps in r13).
- The sign-off command's bench must stay at the ports, so its mutant run
  still counts the copy queue's read enable held at 1 as its one survivor.
  `python3 tb/run_bench.py` adds monitors at the macro pins
  (`tb/macro_rules.sv`): a copy-queue register file writes only a free word
  and reads only a word that holds a descriptor, and a bank's read-data
  registers load exactly at the edge after a macro read. Holding the read
  enable high or the read-data clock gate open
  (`tests/cases/macro_rules_*.patch`) fails all 12 runs.
- `make check-scan-shift-bad` uses a committed chain list of the current
  stitch. A new stitch makes it stale, and the target then says so and asks
  for `make scan-bad-chains`.
