# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Placement by unit](doc/images/placement.png)

The placed cells of run r10f, coloured by unit, with the eleven SRAM macros
in grey and the pin sides as black bars: the ingress and copy-list
pins on the west edge, the egress pins on the east edge, and the APB, clock,
reset and scan pins on the north edge. Cells of the top level (repair, hold
and clock buffers) are not coloured. `make picture` draws it from the ECO
database (`scripts/layout_picture.tcl`).

## Targets and results

The block is not signed off. Figures come from the run named in the last
column (records in `runs/`). Run r09 is the latest complete `make signoff`
from an empty build folder: the flow of `2debd89` to GDS, then the ECO of
`c2e7977`, on the RTL of `e40e0ff`, with the verdict SIGNOFF FAIL (24 checks
passed, `slack` and `electrical` open). Its sign-off command run is
recorded in `runs/signoff.csv`. Runs r10e and r10f are two rounds of the
ECO of `16ed49d`, which keeps the clock wires, on the routed base database
of r09 (`make eco ECO_FROM=...`). r10f is the best routed database. The
sign-off command's verdict on it is SIGNOFF FAIL: 26 checks passed, setup
and hold among them; `electrical` is open, `routing` failed on one spacing
violation, and `record` failed because `runs/signoff.csv` holds r09's
figures. Timing that involves the macros rests on their typical-only
Liberty and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func` and `shift`, 1.111 ns | WNS >= 0 | pass: +6.3 ps; -3.2 ps in r09 after its ECO | r10f sign-off |
| Hold at SS, TT and FF | >= 0 | pass: +8.7 ps; -21.1 ps at FF after the first ECO round (r10e) | r10f sign-off |
| Slew and capacitance | Liberty and SDC limits | 11 pins over slew at SS (worst 0.536 ns), 1 pin 0.24 fF over its capacitance limit at FF | r10f sign-off |
| Clock slew | 60 ps | pass: 40.4 ps at the worst register clock pin, after the ECO split six clock nets | r10f sign-off |
| Register clock latency spread on `core_clk` | 80 ps (project goal) | 155.7 ps at SS (293.0 to 448.7 ps), 142.5 ps at FF | r10f, `make check-clock` |
| Hold buffers | 1,200 (project goal, design review R9) | 3,668: 2,290 on scan inputs, 588 on port inputs, 790 on data paths; none on a macro input | r10f, `make check-clock` |
| Clock-domain crossings | every crossing listed | pass (395 crossings) | r10f sign-off |
| SLVT instances | 0 | 0 in the synthesized netlist and in the final netlist and database after the ECO | r10f, `make check-slvt` |
| Egress and ingress beats per cycle | >= 1.0 | 1.0 in the workload (10,000 in 10,000 cycles) and with eight 32-byte copies in one bank (4,000 in 4,000) | bench `test=workload`, `test=same_bank` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles in each of 3 cases | r10f, `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of 487 to 488 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift a pattern through in the final netlist | r10f, `make check-scan-shift`, `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | r10f, `make check-four-state` |
| Placed instances | about 50,000 planned | 76,278 without taps and fill after the ECO (66,523 cells after synthesis) | r10f |
| Outline | 3:2, 46% starting use; die area fixed at RTL freeze | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um, 46.50% | r09 |
| Routing | signals M2 to M7, DRC and LVS clean | DRC and LVS pass; one M3 corner-spacing violation left by the second ECO round's route (the route of r09 passed) | r10f sign-off |
| Static IR drop | 2.5% per rail | pass: 2.29% on the worst rail (16.1 mV) with 2.0 um M8 and M9 straps at a 10.8 um pitch; 1.86% on VSS in r09 | r10f sign-off |
| Power | | 87.0 mW in the workload, at TT (the sign-off command's default power corner), 60.0 mW of it in the macros | r10f sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | function sign-off of `818992c` |
| Line and branch coverage | 90% | pass; 99.4% of lines and 98.2% of branches | function sign-off of `818992c` |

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
changes, and 528 s with `NUM_CORES=6` at commit `38c4bf8`. Placement and the early sign-off after it make up the longest path.

Other targets:

| Target | Result |
|---|---|
| `make libs` | RVT and LVT library set in `build/libs/` |
| `make synth` | synthesized netlist and the outline |
| `make floorplan` | floorplan with macros, pins, scan flops, taps and grid |
| `make place` | placement with repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global and detailed routing, GDS |
| `make eco` | timing ECO on the routed database, as the flow variant `eco`: clock nets with a slow register clock pin split, slew and capacitance (20% margin), setup (10 ps margin) and hold repaired on the extracted parasitics, every signal net but the unchanged clock nets routed again from the global routes, then its own final report and GDS; `ECO_FROM` and `ECO_VARIANT` run a second round on an earlier round's results |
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

## Open items

Each miss stands in `signoff/pending` with its figure. The records in
`runs/` say what each class needs next; `runs/r10_clock_tree_and_eco.rst` is
the latest.

- Slack is closed on r10f, the second round of the ECO that keeps the clock
  wires: +6.3 ps of setup and +8.7 ps of hold in sign-off. The first round
  (r10e), repaired on the base route's parasitics, lost 31 ps of hold at FF
  in its route, on the read-lane registers behind the branch
  `clknet_5_18_0_core_clk_regs`, which the router takes over the bank
  channels partly on M2 and M3. Why the base route's parasitics mislead the
  repair that much on this path was not found.
- Routing: the route of the second ECO round left one M3 corner-spacing
  violation (between `net13851` and `wq_data[509]`), which the router's own
  check did not report.
- Slew over the limit on 11 pins at SS (worst 0.536 ns) and one output
  0.24 fF over its capacitance limit at FF (r10f). Three ECO rounds (r09,
  r10e, r10f) repaired slew on the extracted parasitics, with margins of 10%
  and 20%, and left the same pins. The slew misses are at the far ends of
  two-pin nets in bank 0 that the resizer buffered for a straight path over
  the macros and that the router takes around them (320 um of wire for
  102 um between the pins).
- Clock tree: the stock builder on an M5 estimate. Register latency on
  `core_clk` spreads 155.7 ps at SS and 142.5 ps at FF (goal 80 ps), with
  the read lanes and the gated write-queue entries latest, and the block
  holds 3,668 hold buffers (goal 1,200). A tree built on the measured wire
  of the routed clock tracked its global routes within 15 ps in every region
  but the read lanes (r10c), but with the latest-first stitch it took 3,440
  hold buffers after the tree, and legalization after the hold repair on
  global routes failed in the bank channels (r10). A tree designed by
  region, with branches kept off the bank channels, has not been built.
- `make signoff` has not been run whole on the current flow. Run r10 stopped
  in global routing, and the flow was returned to the tree and stitch of
  r09 (`cf65eb2`). The ECO that keeps the clock wires ran in two rounds on
  the routed base of r09 (r10e, r10f), so the best database is not one that
  `make` rebuilds from a single commit.
- Release 1.0 has not been made, since items are open.
- The hand-off views were written from r10f (`make handoff`, about 9
  minutes) and read back by `make handoff-check`. They are views of a design
  that is not signed off.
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
