# Falcon-RPL

Falcon-RPL is the slicing and header-stripping replication slice of a packet
broker. It stores each packet from the filter stage once in a 32 KB cell
buffer and sends one copy to the MAC cluster for every entry of the packet's
copy list, with one header span of up to 64 bytes removed and the copy cut at
its slice length. The block is built on ASAP7 with RVT and LVT cells only, for
900 MHz at the SS corner (0.63 V, 100 C), with eleven SRAM macros.

![Placed layout](doc/images/layout.png)

The picture shows the placed block of run r01: the eight bank macros along the south
edge with their arbiters in the channels, the link RAM and copy queue on the
north edge, the writer in the north-west and the realigner and egress stage
against the east pins.

## Targets and results

Figures come from the run named in the last column (records in `runs/`).
Timing that involves the macros rests on their typical-only Liberty and is
an estimate. The routed figures are not there yet: the furthest stage reached
is global routing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, 1.111 ns | WNS >= 0 | -10.1 ps placed; -53.6 ps after the tree and about -70 ps at global route, repair stopped (RTL of `c6fa78f`) | r04 |
| Hold at SS and FF | >= 0 | +5.1 ps at FF after the tree; -196.7 ps at global route (older RTL) | r04, r02 |
| SLVT instances | 0 | 0 in the netlist and the placed database | r01, r04 |
| Egress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Ingress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles | `make check-latency` |
| Scan chains | 32, at most 500 flops | 32 of 481 to 482 flops (APB chain 274), all shift | r03, `make check-scan-shift` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | `make check-four-state` |
| Placed instances | about 50,000 planned | 66,335 without taps; plan corrected to 66,000 | r01 |
| Hold buffers | few (design review R9) | 2,520 after the tree | r04 |
| Outline | 3:2, 46% starting use | 262.44 x 174.96 um core, 45.9% | r01 |
| Routing layers | signals M2 to M7 | no overflow at global route, M7 top | r02, r04 |
| Static IR drop | 2.5% per rail | not run | |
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
| `make handoff` | GDS, abstract, timing models, netlist, SPEF, SDC and pin order in `build/handoff/` |
| `make signoff` | every stage from a clean checkout, the sign-off command and the project's own checks |
| `make check-scan-shift`, `make check-four-state`, `make check-latency` | the project's own simulations |
| `make picture` | the layout picture above |
| `python3 tb/run_bench.py` | every bench run in Verilator |

`build/` can be a link to a folder elsewhere; all results are rebuilt from
committed files.

## Open items

Each miss stands in `signoff/pending` with its figure.

- Setup is not met after the clock tree. The RTL of `c6fa78f` took the
  realigner off the critical path (setup -192.7 ps before repair became
  -98.2 ps, run r04). The worst paths now run from `out_ready` to the 269
  egress output register bits (-53.6 ps after repair), from `in_data` to the
  write queue entries of the far banks at global route, and one tree buffer
  drives leaves across the macro row. The run record gives the next steps.
- Detailed routing, GDS, the hand-off views and the full sign-off run
  (`make signoff`) have not been made, so no check after global routing is
  judged and the static IR drop is not known.
- 2,520 hold buffers after the tree (r04), mostly from skew between tree leaves.
- Two mutants survive the bench: the copy queue's read enable held at 1 and
  one term of the scheduler's cell refill. Neither changes any port in any
  run: the first only refreshes read data that is not used, and the second
  needs a link word that arrives late, which the fixed-latency link read
  never allows. They are listed here as a known weakness of the bench.
- `make check-scan-shift-bad` uses a committed chain list of the current
  stitch. A new stitch makes it stale, and the target then says so and asks
  for `make scan-bad-chains`.
