# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Placement by unit](doc/images/placement.png)

The placed cells of run r22 after its third ECO round, the layout of the
RTL with the finished queue of 21 and 34 scan port pairs. They are coloured by unit, with the
eleven SRAM macros in grey and the pin sides as black bars: the ingress and
copy-list pins on the west edge, the egress pins on the east edge, and the
APB, clock, reset and scan pins on the north edge. Cells of the top level
(repair, hold and clock buffers) are not coloured. `make picture
LAYOUT_ODB=...` draws it from a database (`scripts/layout_picture.tcl`; the
ECO database by default).

![Routing of run r22 after its third ECO round](doc/images/layout.png)

The routed layout of run r22 after its third ECO round, as the final
report draws it (`make picture-final`): the bank macros along the south
edge, the link RAM and the two copy-queue register files on the north edge.

## Targets and results

The RTL at this commit carries the repairs of the fifth review
(`doc/design_review.rst`, H1 to H3): a finished queue of 21 and 34 scan port
pairs. Its layout is run r22 after its third ECO round
(`runs/r22_finished_queue.rst`). r22 was built from an empty build folder
by one `make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"` on the
RTL, constraints and flow of `82672b2`, which ended after two ECO rounds
with setup at SS missed by 5.5 ps on one realigner endpoint. The third
round (`flow/scripts/eco_vt.tcl`, `e7e21d6`) swaps 125 RVT cells on the
setup paths under 10 ps at SS to their LVT twins, which have the same
shapes, so it moves no cell and no wire. `make signoff NUM_CORES=12
SIGNOFF_ARGS="--record -j 12"` in r22's build folder ran that round, with
the earlier stages up to date; its sign-off failed only because
`signoff/pending` still listed the mended miss. With that row removed, a
second call in the same folder, every stage up to date, gave SIGNOFF PASS:
28 checks passed. Of the project's own checks in that call, scan shift
through all 34 chains, four-state reset, latency, SLVT and the floorplan
and chains check passed (one item open, utilization), and `check-clock`
failed on its region-move goal. Those two project items stand in
`signoff/pending`; every check of the sign-off command passes.
`runs/signoff.csv` holds the figures of that call. Timing that involves
the macros rests on their typical-only Liberty and is an estimate.

| Target | Specification | Measured, r22 after its third ECO round | Run |
|---|---|---|---|
| Function | every rule of the interface guide | 13 of 13 bench runs pass at `WINDOW_BYTES` 64 and 96; the `directed` run plays seventeen newer cases, among them `bank_read_wait`, which fails on r20's RTL, and `pending_counts` | bench, `python3 tb/run_bench.py` |
| Setup at SS, `func` and `shift`, 1.111 ns | WNS >= 0 | pass: +2.5 ps at SS in `func` at the output port `out_data[28]` (within its budget), +7.2 ps on register paths (`u_ingress/rc_cell[1]` to `u_cell_alloc/ref_count[551]`); +108.8 ps at TT, +155.0 ps at FF; `shift` +4.26 ns. After round 2: -5.5 ps on one realigner path | r22 third ECO round, sign-off |
| Hold at SS, TT and FF | >= 0 | pass: +2.2 ps at FF, +7.7 ps at TT, +10.9 ps at SS | r22 third ECO round, sign-off |
| Slew and capacitance | Liberty and SDC limits | pass in both modes and every corner: worst slew 0.2915 ns at SS (limit 0.32, `u_realigner/_15016_/B`), worst load 19.53 fF (limit 23.04) | r22 third ECO round, sign-off |
| Clock slew, port skew | 60 ps; 55.6 ps | pass: 44.7 ps; port skew 35.5 ps | r22 third ECO round, sign-off |
| Register clock latency spread on `core_clk` | 80 ps (project goal) | pass: 75.6 ps at SS (390.3 to 465.9 ps), 65.4 ps at FF; open: region means moved up to +33.9 ps from the tree to the global routes (goal 20; bank 0, 2, 3 and the realigner over) | r22 third ECO round, `make check-clock` |
| Hold buffers | 1,200 (project goal, design review R9) | pass: 798 (55 on scan inputs, 736 on port inputs, 7 on data paths) | r22 third ECO round, `make check-clock` |
| Clock-domain crossings | every crossing listed | pass (395 crossings) | r22 third ECO round, sign-off |
| SLVT instances | 0 | 0 in the synthesized netlist and in the final netlist and database | r22 third ECO round, `make check-slvt` |
| Egress and ingress beats per cycle | >= 1.0 | 1.0 in the workload (10,000 in 10,000 cycles), and no beat refused in the rounds of `read_run`, `bank_read_wait` and `pending_counts` | sign-off, bench |
| Latency, read request to first byte | <= 7 cycles | within 7 cycles in every case; 17 cycles from the last beat or list entry to the first beat at the port | `make check-latency`; interface guide, section Latency |
| Scan chains | at most 500 flops | pass: 33 chains of 497 and 498 flops on `core_clk`, 1 of 499 on `apb_clk`; all 34 shift a pattern through in the final netlist | r22 third ECO round, `make check-scan-shift`, `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | r22, `make check-four-state` |
| Placed instances | about 50,000 planned | 81,092 placed cells by the sign-off command (75,940 cells after synthesis) | r22 third ECO round, sign-off |
| Outline | 3:2, 46% starting use; die area fixed at RTL freeze | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um; starting utilization 49.14%, open (`signoff/pending`) | r22, `check_floorplan` |
| Routing | signals M2 to M7, DRC and LVS clean | pass: DRC, LVS and the routing rules clean; 793,405 um of wire, 964,861 vias | r22 third ECO round, sign-off |
| Static IR drop | 2.5% per rail | pass: 2.29% on VDD (16.0 mV), 1.83% on VSS | r22 third ECO round, sign-off |
| Power | | 89.6 mW in the workload, at TT (the sign-off command's default power corner), 60.0 mW of it in the macros | r22 third ECO round, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20; the survivor is the copy queue's read enable held at 1 | r22 third ECO round, sign-off |
| Line and branch coverage | 90% | pass; 99.5% of lines and 98.3% of branches | r22 third ECO round, sign-off |

r20 (`runs/r20_fourth_review.rst`) was the layout of the RTL before the
fifth review. It gave SIGNOFF PASS with 28 checks (setup at SS +2.1 ps), but
its 31 `core_clk` chains held 520 and 521 flops, and its finished queue of 16
refuses beats in the rounds of `bank_read_wait`.

Release 1.1 (run r16) is the last release, of the RTL before the repairs,
which rebuilds at `74332a1`. At `016264c`, `make signoff NUM_CORES=12
SIGNOFF_ARGS="--record -j 12"` went on from the routed base that `make
final` had rebuilt from an empty build folder at `92f8176` and ran both ECO
rounds and the sign-off (record `runs/r16_rebuild.rst`). `make signoff` at
`0b2e969` in the same build folder gave SIGNOFF PASS, and the release run
(`signoff run --release`) gave SIGNOFF PASS as well
([Release 1.1](#release-11)). Its figures, which do not carry the macro
check derate (F7):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func` and `shift`, 1.111 ns | WNS >= 0 | pass: +8.95 ps at SS, `u_realigner/rotation[1]` to `g_slot[1].data[197]`; the second ECO round left +6.2 ps on its estimate and +5.7 ps in the flow's final report. r13 missed by 10.64 ps; release 1.0 (r11) passed at +3.6 ps | r16 second ECO round, sign-off |
| Hold at SS, TT and FF | >= 0 | pass: +1.38 ps at FF (`scan_in[11]` to a scan input in the ingress), +7.6 ps at TT, +13.1 ps at SS | r16 second ECO round, sign-off |
| Slew and capacitance | Liberty and SDC limits | pass in both modes and every corner: worst slew 0.3175 ns at SS (limit 0.32, `u_realigner/_16412_/A2`), worst load 21.55 fF at FF (limit 23.04) | r16 second ECO round, sign-off |
| Clock slew | 60 ps | pass: 44.8 ps at the worst register clock pin at TT | r16 second ECO round, sign-off |
| Register clock latency spread on `core_clk` | 80 ps (project goal) | pass: 63.9 ps at SS (404.9 to 468.8 ps) and 53.8 ps at FF on the final parasitics; every region mean moved 9.5 to 19.8 ps from the tree's estimate to the global routes (goal 20). r13: 73.3 ps at SS with four region means over 20 ps; r11 (stock tree): 156.3 ps | r16 second ECO round, `make check-clock` |
| Hold buffers | 1,200 (project goal, design review R9) | pass: 740 (66 on scan inputs, 658 on port inputs, 16 on data paths); r13: 2,214, r11: 3,590 | r16 second ECO round, `make check-clock` |
| Clock-domain crossings | every crossing listed | pass (395 crossings) | r16 second ECO round, sign-off |
| SLVT instances | 0 | 0 in the synthesized netlist and in the final netlist and database | r16 second ECO round, `make check-slvt` |
| Egress and ingress beats per cycle | >= 1.0 | 1.0 in the workload (10,000 in 10,000 cycles) and with eight 32-byte copies in one bank (4,000 in 4,000) | bench `test=workload`, `test=same_bank` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles in each of 3 cases | r16, `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of at most 489 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift a pattern through in the final netlist | r16 second ECO round, `make check-scan-shift`, `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | r16, `make check-four-state` |
| Placed instances | about 50,000 planned | 71,714 placed cells by the sign-off command after the second ECO round (66,541 cells after synthesis) | r16 second ECO round, sign-off |
| Outline | 3:2, 46% starting use; die area fixed at RTL freeze | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um, 46.51% | r16, `make check-floorplan` |
| Routing | signals M2 to M7, DRC and LVS clean | pass: DRC, LVS and the routing rules clean; 752,653 um of wire, 859,100 vias | r16 second ECO round, sign-off |
| Static IR drop | 2.5% per rail | pass: 2.30% on VDD (16.1 mV) and 1.86% on VSS | r16 second ECO round, sign-off |
| Power | | 88.0 mW in the workload, at TT (the sign-off command's default power corner), 60.0 mW of it in the macros | r16 second ECO round, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | r16 second ECO round, sign-off |
| Line and branch coverage | 90% | pass; 99.4% of lines and 98.2% of branches | r16 second ECO round, sign-off |

`make signoff` exits with an error while any item is open. What is open is
listed under [Open items](#open-items).

## RTL freeze

The RTL is frozen at commit `15a128d` (`WINDOW_BYTES` = 64). The outline
that 46% starting utilization gives is a die of 264.60 x 179.28 um
(47,437 um2) with a core of 262.44 x 174.96 um. From here an RTL change
needs a reason from a report, a review or a failing test.

Changes made since:

| Commit | Files | Reason | Runs that carry it |
|---|---|---|---|
| `e40e0ff` | realigner, cell buffer, scheduler | two cases of the second plan review (`doc/design_review.rst`, S3 and S4): a failing bench run (`test=same_bank`, 0.74 beat per cycle) called for the read reuse, and the realigner now refuses a window other than 64 or 96 bytes; the cell area changed by 1 um2 | r08 to r17 |
| `9bea886` | scheduler | the decrement's cell is registered one cycle early, so that `finish_valid` no longer selects it ahead of the 256 reference counts (r13 sign-off: -16.05 ps at SS on that path) | r14 to r17, release 1.1 |
| `297aff6`, `9897145`, `61ab01e` | ingress, register file, allocator, scheduler, top | the cases of the third review (`doc/design_review.rst`, F1 to F6), each with a bench run that fails on release 1.1 | r18, r19 |
| `fe0be14` | constraints | check derates on the macros (F7) | r18, r19 |
| `eee69fd` | ingress | the oldest list entry's last bit is registered, and the write- and link-queue gate enables leave out the write checks: r18 missed setup at SS by 124.6 ps after global routing from `list_last[7]` to a write-queue gate enable | r19, r20 |
| `a5497c8` | register file, scheduler, ingress | the cases of the fourth review (`doc/design_review.rst`, G1 to G4), each with a case in the `directed` bench run that fails on r19's RTL: a transfer copy of the configuration, the tail map in place of the release claims, 16 finished entries, and a bank queue that takes a beat at its write | r20 |
| `77662d7` | top, constraints, stitch | 34 scan port pairs, 33 of them for `core_clk`, since its flops need 33 chains of at most 500 (`doc/design_review.rst`, H3) | r22 |
| `82672b2` | ingress | a finished queue of 21, derived from the longest stay of a packet (H1); `bank_read_wait` fails on r20's RTL | r22 |

The outline stays at the core of the freeze (`flow/floorplan.py`), since the
die area is a locked target. The repairs added 1,208 um2 of cells, so the
starting utilization is 49.14% against 46 +/- 1% (run r22), an open item.
Runs r06 and r07 carry the frozen RTL.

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
checks (the macro derate among them), each of which is also run once on a
bad input that it must fail. The
clock-latency check of `make check-clock` needs a routed database, so CI runs
only its bad input (`tests/cases/clock_report_bad.txt`).
The function, latency and placement steps run side by side, and the checks
of the placed database run side by side after placement. At commit
`a7cbd46`, `.ci/run` took 767 s and 817 s (about 13 minutes) on a shared
15-core machine with `NUM_CORES=4`, against 1,077 s and 1,163 s before those
changes, 528 s with `NUM_CORES=6` at commit `38c4bf8`, and 829 s with `NUM_CORES=3` at
commit `cf655ee` while a detailed route took 12 of the cores. At `2676482` it
took 691 s with `NUM_CORES=6` from a clean clone in an empty environment
(12 passed, among them the derate's bad input), 756 s with
`NUM_CORES=3` at `456b93c` beside the global-route stage of run r18,
589 s with `NUM_CORES=4` at `83e13ac` beside that of run r19, and 582 s
with `NUM_CORES=3` at `1eba0ec` beside r19's sign-off (12 passed), and
628 s with `NUM_CORES=6` at `7b40ad7` beside r22's release run (12 passed). Placement and the early sign-off after it make up the
longest path.

Other targets:

| Target | Result |
|---|---|
| `make libs` | RVT and LVT library set in `build/libs/` |
| `make synth` | synthesized netlist and the outline |
| `make floorplan` | floorplan with macros, pins, scan flops, taps and grid |
| `make place` | placement with repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global and detailed routing, GDS |
| `make eco` | timing ECO on the routed database, in three rounds, each a flow variant of its own (`eco`, then `eco2` from the routed results of `eco`, then `eco3` from those of `eco2`; the last is the design of record, and `ECO_VARIANT=eco` stops after the first). The third (`flow/scripts/eco_vt.tcl`) only swaps RVT cells on the worst path to each endpoint under 10 ps of setup at SS to their LVT twins, swaps back those on hold paths under 10 ps, and keeps every place and wire. The first two: clock nets with a slow register clock pin split; single-load nets of 50 um or more whose load is over 288 ps of slew at SS get a buffer at their middle outside the macros (`flow/scripts/wire_split.tcl`); leaves whose registers miss setup clocked later by balance pads where their timing allows (`flow/scripts/useful_skew.tcl`); slew and capacitance (20% margin), setup (10 ps margin in the first round, 15 ps in the second) and hold repaired on the extracted parasitics of the nets that the repair leaves alone and on placement estimates of the nets that it changes; the drivers of nets whose extracted slew stays over 90% of the limit upsized (`flow/scripts/slew_upsize.tcl`); then the nets that it changed routed again with the signal nets of unchanged cells within 1 um in the same or a neighbouring row of the changed instances, with every other wire kept (on DRT-1231, the named pin's instance and its neighbours too, up to three times; then every signal net but the unchanged clock nets, then every net); then its own final report and GDS |
| `make handoff` | GDS, abstract with its M8 and M9 supply pins, SS and FF timing models, netlist, SPEF, the constraints of each mode, a chain summary, the east pin order, the library script and the integration notes in `build/handoff/`, from the ECO or from the variant that `HANDOFF_RESULTS` names |
| `make handoff-check` | every hand-off view read back in a fresh session and held to the port budgets (`doc/integration.rst`) |
| `make check-clock` | register clock latency by region at SS and FF on the final parasitics, the macro clock lead and the hold buffers by kind, held to an 80 ps spread and 1,200 hold buffers |
| `make signoff` | every stage from a clean checkout through the ECO, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-scan-shift`, `make check-four-state`, `make check-latency` | the project's own simulations |
| `make picture` | the placement picture above, from `LAYOUT_ODB` (the ECO database by default) |
| `make picture-final` | the final report's routing image, reduced, as `doc/images/layout.png` |
| `python3 tb/run_bench.py` | the twelve bench runs of `design.json` and `test=drop_merge` in Verilator, with the monitors of `tb/macro_rules.sv` at the macro pins and at the reference counts; `--window 96` builds the design with `WINDOW_BYTES` = 96, and `+test=NAME` runs one vector file of `tests/cases/` alone |

`build/` can be a link to a folder elsewhere; all results are rebuilt from
committed files.

## Sign-off

- Design of record: run r22 after its third ECO round
  (`runs/r22_finished_queue.rst`). One `make signoff NUM_CORES=12
  SIGNOFF_ARGS="--record -j 12"` from an empty build folder on the files
  of `82672b2` ran every stage (detailed routing 1 h 18 min) and two ECO
  rounds (SIGNOFF FAIL on setup at SS, -5.5 ps on one endpoint). The third
  round came in at `e7e21d6`; `make signoff` with the same arguments in
  that build folder ran it (9 min 23 s) and the checks, and a second call
  after the mended miss's row left `signoff/pending` ran the sign-off
  command (16 min) and the project's checks with every stage up to date.
- Verdict of that call: SIGNOFF PASS, 28 checks passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record (figures written to
  `runs/signoff.csv`). Own checks: scan shift through all 34 chains,
  four-state reset, latency, SLVT and the floorplan and chains check (19
  passed, 1 open) passed; `check-clock` failed on its region-move goal.
  The two project items, utilization and the region move, stand in
  `signoff/pending`, so `make signoff` still exits with an error.
- Release run: `signoff run signoff/falcon_rpl.toml --release -j 6` on the
  same results, at `7b40ad7`, gave SIGNOFF PASS with 29 checks, `record`
  included (20 of 20 items against `runs/signoff.csv`); not applicable:
  frozen, antenna, rebuilt, levels, faults. The GDS that it judged has the
  SHA-256
  `2c9028b5e3767d45d6cf48518be056b3a06a1391aa3dc722e6f8ae8da316fd94`.
- `make handoff` wrote the views of r22 after its third ECO round, and
  `make handoff-check` passed: 34 chains of 497 to 499 flops, and every
  port met its budget on the netlist and on both models (closest: the
  `out_*` setup at SS, 1.0 ps on the model and 2.5 ps on the netlist). The
  integration notes (`doc/integration.rst`) carry its figures.
- r20 (`2c6df51`) was signed off by the command (SIGNOFF PASS, release run
  included, GDS SHA-256
  `65f778fe8a576886e0fafcd38682bb812003cc8aeefe3f3266fd7bbf1df3cf2c`), with
  the chain length and utilization rows of the project open.

## Release 1.1

- Release: 1.1, run r16 after its second ECO round, read at commit
  `04b8c6b`. The GDS that the release run judged has the SHA-256
  `2203a50b6c30e9fefb57541ef42356cdd8c628f2b698e38f619d1c55ee752c9c`.
- Verdict of `signoff run signoff/falcon_rpl.toml --release -j 12` on the
  results of `make signoff`: SIGNOFF PASS, 29 checks passed, `record`
  included (20 of 20 items against `runs/signoff.csv`); not applicable:
  frozen, antenna, rebuilt, levels, faults (`runs/r16_rebuild.rst`, with
  the command's own lines).
- The block is signed off in release 1.1. The hand-off views were written
  from it by `make handoff` and read back by `make handoff-check` (PASS),
  and the integration notes (`doc/integration.rst`) carry their figures.
- Rebuild: at `74332a1`, the base comes from `make final` from an empty
  build folder, and `make signoff` runs both ECO rounds, the sign-off
  command and the checks on it. The whole chain has not run as one call
  (about 9 hours on this kind of machine). Later commits change the ECO's
  reroute (run r17), so `make signoff` there runs both rounds again and
  gives results that have not been signed off.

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
- Release 1.0 is not signed off. What stayed open in it, with its best figure:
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

`signoff/pending` holds two rows of the project's own checks:
`utilization` and `clock_region_move`. The records in `runs/` say what each
class needs next; `runs/r22_finished_queue.rst` is the latest.

- The global-route stage of r22 stopped after one recovery pass that made
  setup worse (-66.6 to -93.9 ps), and detailed routing started from
  -93.9 ps. The region means of the clock moved up to 33.9 ps from the
  tree to the global routes (goal 20), which `make check-clock` fails. Only
  a new global route from the clock tree can change that figure; it was not
  run, since with detailed routing and the ECO rounds it takes about five
  hours.
- Setup at SS passes by 2.5 ps at the `out_data[28]` port and by 7.2 ps on
  register paths, and hold at FF by 2.2 ps: thin margins. Round 3 left
  eight endpoints under 10 ps whose worst paths hold no RVT combinational
  cell. Rounds 1 and 2 size cells on placement estimates of the nets that
  they touch, and their routed timing differed from their estimates by
  19 to 22 ps in r22.
- Starting utilization is 49.14% against 46 +/- 1%: the outline stays at
  the freeze's (a locked die area), and the repairs added 1,208 um2 of
  cells.
- The queue of 21 finished packets is derived assuming the copy queue
  takes every descriptor (specification, section Descriptor push). The
  interface's conditions do not bound the copy queue's wait in every case,
  and `bank_read_wait` cannot tell 19 entries from 21 (18 refuse one beat).
- In the rounds of `pending_counts`, which pause ingress for four cycles
  before each round, egress idles about 3 cycles a round while a copy is
  queued, since the descriptors behind a packet with pending writes wait at
  the build's last stage. That case therefore checks refused beats only.
- A configuration transfer that would need a third set waits until the
  packets that ended under the older set have their lists and room in the
  copy queue. Software that waits for CONFIG_BUSY = 0 before letting those
  lists be sent would hang (interface guide, Requests that meet).
- Chain tails wait in the tail map and go to the walkers lowest cell
  first, not oldest first. An old tail can therefore wait behind newer ones
  while the link-RAM port is busy. Only FREE_CELLS shows it, and its bound
  after the last copy is counted over all cells still taken.
- The `walker_stall` case, which catches a walker's busy flag dropped while
  its read waits, depends on cycle timing of the writer and the walkers, so
  a change there can make it miss without failing. Whether the same mutant
  on walker 7 changes an output was not run again after the tail map
  replaced the release claims.

- The ECO's route. Setup at SS is closed in r16 (+8.95 ps at sign-off),
  and the second round's route kept its repair's estimate within 0.5 ps
  (goal 5 ps), but the first round's lost 12.4 ps in r16 and 10.6 ps in r17
  (`runs/r17_eco_route.rst`). DRT-1231 stopped the first round's route of
  r16 and of r17's first attempt, each on a pin whose kept wire touches the
  pin's shape on a global-routing cell edge away from its access point.
  The router's windows end on those edges, so a window can hold the wire's
  end and not the access point. `flow/scripts/eco.tcl` now drops the wires
  of such signal pins (165 on 156 nets in r17), and r17's first round then
  routed without the error in 1 h 51 min, with no marker left. One clean
  route is no proof, the 16 such clock pins keep their wires, and the
  second round and sign-off have not run with the rule. The retry, which
  starts the route over in the same session, stays as the fallback.
- Hold buffers: 851 in r19 after its second ECO round, within the goal;
  791 of them are on port inputs (`in_data` to the port registers behind
  the ingress clock gate, and the other port inputs), against a zero
  minimum input delay. The gate is not changed.
- The hold of the scan and data inputs at FF rests on the BUFx2 driver
  that the constraints give every input: sign-off reads +1.38 ps at
  `scan_in[11]`, and the model-writing sessions, which leave the drivers
  out, read -17.5 ps there at FF (`doc/integration.rst`, section Port
  budgets).
- The macro clock pins lead the register mean by 51.3 to 65.9 ps at FF
  (design review R9 plans about 50 ps) and by 93.4 to 116.8 ps at SS on
  r16's final parasitics; hold at their inputs passes.
- The sign-off command's bench must stay at the ports, so its mutant run
  still counts the copy queue's read enable held at 1 as its one survivor.
  `python3 tb/run_bench.py` adds monitors at the macro pins
  (`tb/macro_rules.sv`): a copy-queue register file writes only a free word
  and reads only a word that holds a descriptor, and a bank's read-data
  registers load exactly at the edge after a macro read. Holding the read
  enable high or the read-data clock gate open
  (`tests/cases/macro_rules_*.patch`) fails all 13 runs.
- `make check-scan-shift-bad` uses a committed chain list of the current
  stitch. A new stitch makes it stale, and the target then says so and asks
  for `make scan-bad-chains`.
