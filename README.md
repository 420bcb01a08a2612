# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Routed layout](doc/images/layout.png)

The picture shows the routed block of run r06 (`make picture` on its
`5_route.odb`, fill cells hidden): the eight bank macros along the south edge
with their arbiters in the channels, the link RAM and copy queue on the north
edge, the writer in the north-west and the realigner and egress stage against
the east pins.

## Targets and results

Figures come from the run named in the last column (records in `runs/`).
Run r06 (commit `15a128d`) is the first full pass to GDS. Its sign-off
figures are from `signoff run signoff/falcon_rpl.toml -D variant=base`
on the routed database before the ECO, recorded in `runs/signoff.csv`.
Timing that involves the macros rests on their typical-only Liberty and is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, 1.111 ns | WNS >= 0 | -44.3 ps, 45 endpoints (TNS -0.64 ns) | r06 sign-off |
| Hold at SS and FF | >= 0 | -5.1 ps at SS (2 endpoints), -16.7 ps at FF (12) | r06 sign-off |
| Slew and capacitance | Liberty and SDC limits | 524 pins over slew at SS, 3 over capacitance | r06 sign-off |
| Clock slew | 60 ps | 153.8 ps at TT on 7 pins | r06 sign-off |
| SLVT instances | 0 | 0 in the synthesized and final netlists and the final database | r06, `make check-slvt` |
| Egress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Ingress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles | `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of 487 to 488 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift | r06, `make check-scan-shift` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | `make check-four-state` |
| Placed instances | about 50,000 planned | 74,193 without taps and fill (66,387 cells after synthesis); plan corrected to 66,000 at synthesis | r06 |
| Hold buffers | few (design review R9) | 4,203 (2,756 after the tree); none on a macro input | r06 |
| Outline | 3:2, 46% starting use | die 264.60 x 179.28 um (47,437 um2), core 262.44 x 174.96 um, 46.49% | r06 |
| Routing | signals M2 to M7, DRC and LVS clean | no overflow; routed clean in 6 iterations; DRC, LVS, antennas pass | r06 sign-off |
| Static IR drop | 2.5% per rail | 4.22% VDD, 3.39% VSS at the copy queue RAMs | r06 sign-off |
| Power | | 88.3 mW at SS workload | r06 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.4% of lines, 98.2% of branches | sign-off `coverage` |

The block is not signed off: the sign-off command's verdict on r06 is FAIL
(open: slack, electrical, clocks, ir, crossings; the rest failed only on
stale pending rows). What is open is listed under [Open items](#open-items).

## RTL freeze

The RTL is frozen at commit `15a128d` (`WINDOW_BYTES` = 64). The outline
that 46% starting utilization gives is a die of 264.60 x 179.28 um
(47,437 um2) with a core of 262.44 x 174.96 um. From here an RTL change
needs a reason from a report, a review or a failing test.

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
Verilator 5, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform. Only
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
| `make handoff` | GDS, abstract, timing models, netlist, SPEF, SDC and pin order in `build/handoff/` from the ECO |
| `make signoff` | every stage from a clean checkout through the ECO, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-scan-shift`, `make check-four-state`, `make check-latency` | the project's own simulations |
| `make picture` | the layout picture above |
| `python3 tb/run_bench.py` | every bench run in Verilator |

`build/` can be a link to a folder elsewhere; all results are rebuilt from
committed files.

## Open items

Each miss stands in `signoff/pending` with its figure, and
`runs/r06_first_full_pass.rst` says what each class needs next.

- The clock tree: two level-5 tree buffers stand in the bank-3 channel and
  drive leaf buffers in the bank-2 channel across two macros. After routing
  the register tree reaches 469 ps at SS, against 276 ps for the
  realigner's gated slots and 103 ps for the macro clock taps. That skew
  makes the setup misses (window slots) and the hold misses (bank read data),
  and most of the hold buffers.
- Slew over the limit on 524 pins at SS and capacitance on 3: not yet traced.
- Clock slew of 153.8 ps at TT on 7 pins of the bank-3 write queue.
- Static IR drop of 4.22% (VDD) and 3.39% (VSS) at the copy queue's register
  files on the north edge, with the grid fed at the bumps.
- `scan_out[16]` ends the APB chain and is timed against `core_clk`, so
  sign-off reads a crossing there.
- The timing ECO (`make eco`) has not completed: started after the sign-off
  run, its detailed route went over the whole die again (iteration 0 at 20%
  after 12 minutes at 4 threads) and was stopped. `make signoff` and
  `make handoff` depend on it, so neither has been run as a whole; the
  hand-off views have not been written.
- 4,203 hold buffers (r06): scan inputs, the `in_data` port registers behind
  their clock gate, and macro read data under the skew above. None drives a
  macro input.
- One mutant survives the bench: the copy queue's read enable held at 1. It
  changes no port in any run, since it only refreshes read data that is not
  used. It is listed here as a known weakness of the bench. The scheduler
  mutant that survived earlier is now set aside by the sign-off command's
  proof that it changes no output.
- `make check-scan-shift-bad` uses a committed chain list of the current
  stitch. A new stitch makes it stale, and the target then says so and asks
  for `make scan-bad-chains`.
