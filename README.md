# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Placement by unit](doc/images/placement.png)

The placed cells of the design of record, coloured by unit, with the eleven
SRAM macros in grey and the pin sides as black bars: the ingress and copy-list
pins on the west edge, the egress pins on the east edge, and the APB, clock,
reset and scan pins on the north edge. Cells of the top level (repair, hold
and clock buffers) are not coloured. `make picture` draws it from the ECO
database (`scripts/layout_picture.tcl`).

## Targets and results

Figures come from the run named in the last column (records in `runs/`).
Run r09 is the first complete `make signoff` from an empty build folder: the
flow of `2debd89` to GDS, then the ECO of `c2e7977`, on the RTL of
`e40e0ff` (see `runs/r09_make_signoff.rst` for how the ECO's files entered
the run). Its sign-off command run is recorded in `runs/signoff.csv`.
Timing that involves the macros rests on their typical-only Liberty and is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, 1.111 ns | WNS >= 0 | -3.2 ps on 9 endpoints (TNS -12.1 ps); -47.7 ps in the flow's report before the ECO | r09 sign-off |
| Hold at SS and FF | >= 0 | met at SS; -21.2 ps at FF on 9 endpoints | r09 sign-off |
| Slew and capacitance | Liberty and SDC limits | 12 pins over slew at SS (worst 0.554 ns), 1 pin 0.1 fF over its capacitance limit; every `scan_in` port buffered | r09 sign-off |
| Clock slew | 60 ps | pass: 47.2 ps at TT at the worst register clock pin, from 108.4 ps in r08, after the ECO split six clock nets | r09 sign-off |
| Clock-domain crossings | every crossing listed | pass | r09 sign-off |
| SLVT instances | 0 | 0 in the synthesized netlist, after placement, and in the final netlist and database after the ECO | r09, `make check-slvt` |
| Egress and ingress beats per cycle | >= 1.0 | 1.0 in the workload (10,000 in 10,000 cycles) and with eight 32-byte copies in one bank (4,000 in 4,000) | bench `test=workload`, `test=same_bank` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles in each of 3 cases | r09, `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of 487 to 488 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift a pattern through in the final netlist | r09, `make check-scan-shift`, `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | r09, `make check-four-state` |
| Placed instances | about 50,000 planned | 76,065 without taps and fill after the ECO (66,523 cells after synthesis) | r09 |
| Hold buffers | few (design review R9) | 3,567 after the ECO (2,033 after the tree); none on a macro input | r09 |
| Outline | 3:2, 46% starting use | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um, 46.50% | r09 |
| Routing | signals M2 to M7, DRC and LVS clean | no overflow; the base variant routed clean in 5 iterations and the ECO's full reroute in 6; DRC and LVS pass | r09 |
| Static IR drop | 2.5% per rail | 2.29% on VDD (16.1 mV), 1.86% on VSS, with 2.0 um M8 and M9 straps at a 10.8 um pitch; 2.51% on VDD in r08 with 1.6 um straps | r09 sign-off |
| Power | | 87.0 mW in the workload, at TT (the sign-off command's default power corner) | r09 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | r09 sign-off |
| Line and branch coverage | 90% | pass; 99.4% of lines and 98.2% of branches in the function sign-off of `e40e0ff` (same RTL and bench) | r09 sign-off |

The block is not signed off. The sign-off command's verdict on r09 is
SIGNOFF FAIL: 24 checks passed, `slack` and `electrical` are open with their
rows in `signoff/pending`, and `ir` and `clocks` failed only on their pending
rows, which the run had cleared. With those rows removed, the two checks
alone on the same database pass (`--only ir,clocks`, see the run record).
`make signoff` exits with an error for that verdict. The project's own checks
(scan shift, four-state reset, latency, SLVT, floorplan and chains) all
passed in the same call. What is open is listed under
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
checks, each of which is also run once on a bad input that it must fail.
The function, latency and placement steps run side by side, and the checks
of the placed database run side by side after placement. At commit
`a7cbd46`, `.ci/run` took 767 s and 817 s (about 13 minutes) on a shared
15-core machine with `NUM_CORES=4`, against 1,077 s and 1,163 s before those
changes. Placement and the early sign-off after it make up the longest path.

Other targets:

| Target | Result |
|---|---|
| `make libs` | RVT and LVT library set in `build/libs/` |
| `make synth` | synthesized netlist and the outline |
| `make floorplan` | floorplan with macros, pins, scan flops, taps and grid |
| `make place` | placement with repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global and detailed routing, GDS |
| `make eco` | timing ECO on the routed database, as the flow variant `eco`: clock nets with a slow register clock pin split, slew and capacitance (20% margin), setup (10 ps margin) and hold repaired on the extracted parasitics, every signal net but the unchanged clock nets routed again from the global routes, then its own final report and GDS |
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
`runs/` say what each class needs next; `runs/r09_make_signoff.rst` is the
latest.

- Timing: after the ECO, setup misses by 3.2 ps at SS on 9 endpoints (the
  scheduler's `finish_valid` to the cell allocator's reference counts) and
  hold by 21.2 ps at FF on 9 (bank 0's read-data registers into the read
  lanes). The ECO's repair had left +10.7 ps and +10.0 ps on the base
  variant's parasitics; its full reroute, which also rerouted the clock
  nets, moved both. The next round keeps the clock wires and repairs once
  more on this database's parasitics.
- The ECO routes the whole block again from the global routes (55 minutes
  at 12 threads). Rerouting only the changed nets and their neighbours
  stopped with DRT-1231 on pins of unchanged flops in three attempts on r07
  and r08.
- Slew over the limit on 12 pins at SS (worst 0.554 ns), on repair buffers
  of long nets in the bank modules, and one output 0.1 fF over its
  capacitance limit.
- The clock tree: the register tree's leaves end up to about 200 ps apart
  (262 to 457 ps of latency at SS in r08), with the gated write-queue entries
  latest. That skew makes most of the hold buffers (3,567 after the ECO).
  None drives a macro input.
- The hand-off views were written from r09 after its ECO (`make handoff`,
  4 minutes): GDS, abstract, slow and fast timing models, functional and
  shift constraints, netlist, SPEF, chain list and east pin order. They are
  views of a design that is not signed off.
- One mutant survives the bench: the copy queue's read enable held at 1. It
  changes no port in any run, since it only refreshes read data that is not
  used. The read-data clock gate of the read reuse is not visible to the
  bench either, since the macro model holds its output when idle, and a
  mutant of it would survive. Both are known weaknesses of the bench.
- `make check-scan-shift-bad` uses a committed chain list of the current
  stitch. A new stitch makes it stale, and the target then says so and asks
  for `make scan-bad-chains`.
