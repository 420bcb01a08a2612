# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Routed layout](doc/images/layout.png)

The picture is the routing image of the final report of run r08
(`make picture-final`), the current RTL: the eight bank macros along the south edge with
their arbiters in the channels, the link RAM and the copy queue on the north
edge, the writer in the north-west and the realigner and egress stage against
the east pins.

## Targets and results

Figures come from the run named in the last column (records in `runs/`).
Run r07 (flow of `1f1c3c4`, RTL of the freeze) is the second pass to GDS. Its
sign-off run, on the routed database before the ECO, was stopped after 18 of
its checks had reported, so the clock, DRC and power figures are still those of
r06, whose complete run is recorded in `runs/signoff.csv`. Run r08 took the
RTL of the second review (`e40e0ff`) to GDS, and has the flow's final report
only. Timing that involves
the macros rests on their typical-only Liberty and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, 1.111 ns | WNS >= 0 | -93.9 ps, 151 endpoints (TNS -3.38 ns); flow's final report of r08: -19.9 ps (TNS -0.24 ns) | r07 sign-off, before the ECO; r08 |
| Hold at SS and FF | >= 0 | met at SS; -14.0 ps at FF (7 endpoints); flow's final report of r08: -2.5 ps at SS, -8.1 ps at FF | r07 sign-off, before the ECO; r08 |
| Slew and capacitance | Liberty and SDC limits | 86 pins over slew at SS (worst 0.602 ns); 6 `scan_in` ports without a buffer | r07 sign-off, before the ECO |
| Clock slew | 60 ps | 153.8 ps at TT on 7 pins | r06 sign-off |
| Clock-domain crossings | every crossing listed | pass, with the APB scan chain on port pair 16 | r07 sign-off |
| SLVT instances | 0 | 0 in the synthesized and final netlists and the final database (r06); 0 after placement (r07, r08) | `make check-slvt` |
| Egress and ingress beats per cycle | >= 1.0 | 1.0 in the workload (10,000 in 10,000 cycles) and with eight 32-byte copies in one bank (4,000 in 4,000) | bench `test=workload`, `test=same_bank` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles | `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of 487 to 488 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift (r06) | r07 stitch, `make check-scan-shift` on r06 |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | `make check-four-state` |
| Placed instances | about 50,000 planned | 75,606 without taps and fill after global routing (66,398 cells after synthesis); 74,702 in r08 | r07, r08 |
| Hold buffers | few (design review R9) | 4,600 (2,757 after the tree) in r07; 2,976 (2,052) in r08; none on a macro input | r07, r08 |
| Outline | 3:2, 46% starting use | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um, 46.49% | r07 |
| Routing | signals M2 to M7, DRC and LVS clean | no overflow; routed clean in 8 (r07) and 7 (r08) iterations; LVS passes (r07); DRC passed on r06 | r07, r08 |
| Static IR drop | 2.5% per rail | 2.51% VDD (VSS within the limit) at the copy queue's register file, with M8 and M9 at a 10.8 um pitch; 4.22% and 3.39% at 21.6 um (r06) | r08 sign-off, `ir` only |
| Power | | 88.3 mW at SS workload | r06 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.4% of lines, 98.2% of branches | sign-off `coverage` |

The block is not signed off. The last complete verdict of the sign-off
command is FAIL on r06, and what is open is listed under
[Open items](#open-items).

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
carry the frozen RTL; run r08 took the new RTL to GDS.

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
`make picture-final`) and the ASAP7 platform. Only
the sign-off command's SIGNOFF PASS counts as sign-off.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the latency bench, the flow through global placement, the early
sign-off of the placed database, and the floorplan, scan, SLVT and placement
checks, each of which is also run once on a bad input that it must fail.
It takes about 30 minutes on 8 cores.

Other targets:

| Target | Result |
|---|---|
| `make libs` | RVT and LVT library set in `build/libs/` |
| `make synth` | synthesized netlist and the outline |
| `make floorplan` | floorplan with macros, pins, scan flops, taps and grid |
| `make place` | placement with repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global and detailed routing, GDS |
| `make eco` | timing ECO on the routed database, as the flow variant `eco`, with its own final report and GDS |
| `make handoff` | GDS, abstract, timing models, netlist, SPEF, SDC and pin order in `build/handoff/` from the ECO, or from the variant that `HANDOFF_RESULTS` names |
| `make signoff` | every stage from a clean checkout through the ECO, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-scan-shift`, `make check-four-state`, `make check-latency` | the project's own simulations |
| `make picture` | a layout picture of `LAYOUT_ODB` |
| `make picture-final` | the layout picture above, from the final report's routing image |
| `python3 tb/run_bench.py` | every bench run in Verilator |

`build/` can be a link to a folder elsewhere; all results are rebuilt from
committed files.

## Open items

Each miss stands in `signoff/pending` with its figure. The records
`runs/r06_first_full_pass.rst`, `runs/r07_second_pass.rst` and
`runs/r08_read_reuse.rst` say what each class needs next.

- The timing ECO has not completed. On run r07 it repaired setup to +1.1 ps
  and hold on the extracted parasitics, and its detailed route stopped in
  its third pass with DRT-1231 on a pin next to a changed cell. The script
  now locks unchanged cells during legalization and reroutes the nets beside
  each changed cell, and has not run in that form. `make signoff` depends on
  it, so it has not been run as a whole. The hand-off views were written once
  from r08 before any ECO (`make handoff` with `HANDOFF_RESULTS` set to the
  base variant's results, 6 minutes): GDS, abstract, slow and fast timing
  models, functional and shift constraints, netlist, SPEF, chain list and
  east pin order. They are views of a design that is not signed off.
- The routed results of r07 were deleted by a hand-off call that pointed
  the ECO's folder at them (the Makefile now refuses that). Run r08, on the
  current RTL, was routed to GDS (setup -19.9 ps and hold -8.1 ps at FF in
  the flow's final report), and neither its ECO nor a full sign-off run has
  been made.
- The clock tree: level-5 tree buffers in one bank channel drive leaf
  buffers in the next, across two macros, so the register tree ends up to
  190 ps later than the realigner's gated slots and the macro clock taps on
  routed parasitics. That skew makes the setup misses (window slots) and most
  of the hold buffers. Clock routing on M5 to M7 and tighter sink clusters
  did not help (r07b, r07c).
- Slew over the limit on 86 pins at SS (r07), most on long wires to the bank
  macros' inputs.
- Clock slew of 153.8 ps at TT on 7 pins of the bank-3 write queue (r06),
  whose leaf net spans two channels.
- Static IR drop of 2.51% on VDD at the copy queue's high register file
  (r08, limit 2.5%), down from 4.22% in r06 with the halved M8 and M9 pitch.
  VSS is within the limit.
- Hold buffers: 4,600 in r07 and 2,976 in r08. None drives a macro input.
- One mutant survives the bench: the copy queue's read enable held at 1. It
  changes no port in any run, since it only refreshes read data that is not
  used. The read-data clock gate of the read reuse is not visible to the
  bench either, since the macro model holds its output when idle, and a
  mutant of it would survive. Both are known weaknesses of the bench.
- `make check-scan-shift-bad` uses a committed chain list of the current
  stitch. A new stitch makes it stale, and the target then says so and asks
  for `make scan-bad-chains`.
