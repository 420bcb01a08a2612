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

![Routing of run r13 after its second ECO round](doc/images/layout.png)

The routed layout of run r13 after its second ECO round, as the final
report draws it (`make picture-final`): the bank macros along the south
edge, the link RAM and the two copy-queue register files on the north edge.

## Targets and results

The block is not signed off. Release 1.0 is run r11, built from an empty
build folder by `make final` at commit `1b49c27` and then `make signoff` at
`cf655ee`, whose changes touch only the ECO (record `runs/r11_release.rst`),
on the RTL of `e40e0ff`. The sign-off command's
verdict on it is SIGNOFF FAIL with 26 checks passed: setup and hold pass in
both modes and every corner, and `electrical` is open on 3 slew pins at SS
(12 in all corners) and one pin 0.07 fF over its capacitance limit.

Run r13 (`e8ff4d0`, record `runs/r13_make_signoff.rst`) builds the clock
tree by placement region and routes the ECO incrementally, in two rounds. Its
base variant routed clean with hold met at SS and FF (+16.9 and +1.9 ps) and
setup at SS 72.8 ps short. Its first ECO round (`a5aae61`) left setup at SS
16.0 ps short after its route. Its second round (`af47361`: a 15 ps margin,
a buffer in the middle of each long net over the slew bound, and a route
of only the changed instances and their neighbours, 2,262 nets) repaired
setup to +15.0 ps on its estimate; after its route, which took 2 h 21 min,
the sign-off command reads setup at SS 10.64 ps short on 5 endpoints, all
on one path: `u_scheduler/finish_valid` to a reference count of the
allocator. Every other check's items pass on it, with no slew or
capacitance miss in any corner: its verdict is SIGNOFF FAIL, with `slack`
open and `electrical` failed only on its row of `signoff/pending`, which had
nothing left to judge and is now removed. The project's own checks pass but
`check-clock` (2,214 hold buffers against 1,200; four region means moved
more than 20 ps from the tree to the global routes). The main branch
carries the RTL and stitch changes of run r14 after these figures (see
[Open items](#open-items)). Figures come from the run named in the last
column; `runs/signoff.csv` holds those of r13 after its second ECO round.
Timing that involves the macros rests on their typical-only Liberty and is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func` and `shift`, 1.111 ns | WNS >= 0 | miss: -10.64 ps on 5 endpoints (TNS -26.3 ps), all on `u_scheduler/finish_valid` to a reference count; the second ECO round's repair left +15.0 ps on its estimate. Release 1.0 (r11) passed at +3.6 ps | r13 second ECO round, sign-off |
| Hold at SS, TT and FF | >= 0 | pass: +5.4 ps at the worst corner; the second ECO round's repair left +10.0 ps at FF | r13 second ECO round, sign-off |
| Slew and capacitance | Liberty and SDC limits | pass in both modes and every corner: worst slew 0.304 ns at SS (limit 0.32), worst load 22.11 fF at FF (limit 23.04); the two bank 0 pins of the first round (0.422 and 0.374 ns) each got a buffer at the middle of their net. r11: 3 pins over at SS, 1 over capacitance | r13 second ECO round, sign-off |
| Clock slew | 60 ps | pass: 40.5 ps at the worst register clock pin at TT | r13 second ECO round, sign-off |
| Register clock latency spread on `core_clk` | 80 ps (project goal) | pass: 73.3 ps at SS (383.8 to 457.1 ps) and 58.2 ps at FF on the final parasitics; r11 (stock tree): 156.3 ps at SS. Region means after the tree against those on the global routes: four of eleven moved 20.9 to 24.9 ps (goal 20). The routed base of r16: spread 54.2 ps at SS and 53.5 ps at FF, every region mean within 19.8 ps, `check-clock` passes | r13 second ECO round, `make check-clock`; r16 base, `make check-clock` |
| Hold buffers | 1,200 (project goal, design review R9) | 2,214: 1,399 on scan inputs, 771 on port inputs, 44 on data paths (r11: 3,590). The stitch by a walk of the clock tree left 719 in the routed base of run r16 (50 scan, 658 port, 11 data; r13's base: 1,943), before its ECO rounds | r13 second ECO round, `make check-clock`; r16 base, `make check-clock` |
| Clock-domain crossings | every crossing listed | pass (395 crossings) | r13 second ECO round, sign-off |
| SLVT instances | 0 | 0 in the synthesized netlist and in the final netlist and database | r13 second ECO round, `make check-slvt` |
| Egress and ingress beats per cycle | >= 1.0 | 1.0 in the workload (10,000 in 10,000 cycles) and with eight 32-byte copies in one bank (4,000 in 4,000) | bench `test=workload`, `test=same_bank` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles in each of 3 cases | r13, `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of at most 488 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift a pattern through in the final netlist | r13 second ECO round, `make check-scan-shift`, `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | r13, `make check-four-state` |
| Placed instances | about 50,000 planned | 73,690 without taps and fill after the second ECO round (66,523 cells after synthesis) | r13 |
| Outline | 3:2, 46% starting use; die area fixed at RTL freeze | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um, 46.50% | r13, `make check-floorplan` |
| Routing | signals M2 to M7, DRC and LVS clean | pass: DRC, LVS and the routing rules clean; 738,200 um of wire, 860,887 vias | r13 second ECO round, sign-off |
| Static IR drop | 2.5% per rail | pass: 2.30% on VDD (16.1 mV) and 1.86% on VSS | r13 second ECO round, sign-off |
| Power | | 88.3 mW in the workload, at TT (the sign-off command's default power corner), 60.0 mW of it in the macros | r13 second ECO round, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | r13 second ECO round, sign-off |
| Line and branch coverage | 90% | pass; 99.4% of lines and 98.2% of branches | r13 second ECO round, sign-off |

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
| `make eco` | timing ECO on the routed database, in two rounds, each a flow variant of its own (`eco`, then `eco2` from the routed results of `eco`; the last is the design of record, and `ECO_VARIANT=eco` stops after the first): clock nets with a slow register clock pin split; single-load nets of 50 um or more whose load is over 288 ps of slew at SS get a buffer at their middle outside the macros (`flow/scripts/wire_split.tcl`); leaves whose registers miss setup clocked later by balance pads where their timing allows (`flow/scripts/useful_skew.tcl`); slew and capacitance (20% margin), setup (10 ps margin in the first round, 15 ps in the second) and hold repaired on the extracted parasitics of the nets that the repair leaves alone and on placement estimates of the nets that it changes; the drivers of nets whose extracted slew stays over 90% of the limit upsized (`flow/scripts/slew_upsize.tcl`); then the nets that it changed routed again with the signal nets of unchanged cells within 1 um in the same or a neighbouring row of the changed instances, with every other wire kept (on DRT-1231, the named pin's instance and its neighbours too, up to three times; then every signal net but the unchanged clock nets, then every net); then its own final report and GDS |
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
`runs/` say what each class needs next; `runs/r13_make_signoff.rst` and
`runs/r16_rebuild.rst` are the latest.

- Setup at SS (`slack`). After the second ECO round of r13, 5 endpoints miss
  by up to 10.64 ps, all on one path: `finish_valid` selects `dec_cell`,
  which reads one of the allocator's 256 reference counts, and the
  decremented count is written back, all in one cycle. Useful skew has no
  room there, since the capture leaf's registers launch the same paths.
  The cause is fixed in the RTL of the main branch (run r14):
  `dec_cell` is registered one cycle early from the same choice, so that
  `finish_valid` selects nothing ahead of the reference counts; bench,
  coverage, mutants, latency and four-state reset pass on it. With the
  global-route stage's recovery passes (r15), the routed base of r16 at
  `92f8176` reads setup at SS -26.6 ps (TNS -717.6 ps, r13's base -72.8 ps)
  on 101 endpoints in the realigner's slot registers and the egress behind
  `out_ready`, and hold at FF -15.5 ps on one shift path
  (`runs/r16_rebuild.rst`). Its ECO rounds and sign-off are not run. On
  that base the first round's repair reached +7.5 ps at a 10 ps setup
  margin and diverged to -75.1 ps at 20 ps.
- The ECO's estimate. Both ECO rounds of r13 lost setup to their route: the
  first 20.8 ps, the second 25.6 ps (goal 5 ps), on the nets that the
  repair builds in the crowded allocator, which it judges on placement
  estimates. Estimates from global routes stopped earlier repairs
  (RSZ-0074, GRT-0703; `flow/scripts/eco.tcl`). The route of the second
  round, 2,262 nets, still took 2 h 21 min, as the router works the whole
  die; no DRT-1231 came with the retry in place, and its cause in the router
  was not found.
- Clock tree (`clock_skew`, `hold_buffers`). The tree by placement region
  (`flow/scripts/clock_tree.tcl`, specification, Clock) holds the register
  latency spread to 73.3 ps at SS and 58.2 ps at FF on r13's final
  parasitics (r11, stock tree: 156.3 and 142.7 ps), but four of the eleven
  region means moved 20.9 to 24.9 ps from the tree's estimate to the global
  routes (goal 20 ps), all of them later; on the routed base of r16 all
  eleven stay within 19.8 ps and the spread is 54.2 ps at SS. r13 holds 2,214 hold buffers
  (goal 1,200): 1,399 on scan inputs, 771 on port inputs and 44 on data
  paths. On its first round's database every buffer on a shift path sat on
  a path between two clock leaves. The main branch stitches the chains by
  a walk of the clock tree (specification, Test), which left 648 hold
  buffers after the tree stage of r14 and 719 in the routed base of r16,
  against 1,700 and 1,943 for r13. The port inputs (`in_data` behind the ingress
  clock gate, whose registers are clocked later than the mean arrival that
  the port budget counts from) are not yet changed.
- The macro clock pins lead the register mean by 49 to 87 ps at FF (the
  bank macros by about 52 ps, as design review R9 plans) and by 91 to
  140 ps at SS on r13's final parasitics; hold at their inputs passes.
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
