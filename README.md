# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Placed layout](doc/images/layout.png)

The picture shows the placed block: the eight bank macros along the south
edge with their arbiters in the channels, the link RAM and copy queue on the
north edge, the writer in the north-west and the realigner and egress stage
against the east pins.

## Targets and results

Figures come from the run named in the last column (records in `runs/`).
Timing, power and drop that involve the macros rest on their typical-only
Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, 1.111 ns | WNS >= 0 | -4.68 ps after placement | r01 |
| Hold at SS and FF | >= 0 | -9.95 ps at FF, ideal clocks, before the tree | r01 |
| SLVT instances | 0 | 0 in netlist and placed database | r01 |
| Egress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Ingress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles | `scripts/latency.py` |
| Placed instances | about 50,000 planned | 66,335 without taps | r01 |
| Outline | 3:2, 46% starting use | 262.44 x 174.96 um core, 45.9% | r01 |
| Routing layers | signals M2 to M7 | M7 set as the top layer | r01 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | passed | sign-off `coverage` |

The block is not signed off. What is open is listed under [Open items](#open-items).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `falcon_rpl.sv` is the top |
| `tb/` | self-checking testbench, latency bench, macro and clock-gate simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `flow/` | ORFS settings by stage, Tcl hooks, `floorplan.py`, pin orders, constraints by mode |
| `scripts/` | the project's own checks (SLVT count, floorplan targets, placement, latency) |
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
| `python3 tb/run_bench.py` | every bench run in Verilator |

`build/` can be a link to a folder elsewhere; all results are rebuilt from
committed files.

## Open items

- Clock tree, routing, GDS and the full sign-off run have not been made yet,
  so no check after placement is judged.
