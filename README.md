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
an estimate. Run r06 (commit `15a128d`) is the first to pass global routing
with a bounded repair; its detailed routing is recorded in
`runs/r06_first_full_pass.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, 1.111 ns | WNS >= 0 | +2.6 ps after the tree; -76.8 ps (TNS -1.43 ns) at global route | r06 |
| Hold at SS and FF | >= 0 | after the tree +10.1 ps SS, +4.4 ps FF; at global route +8.9 ps SS, -36.3 ps FF | r06 |
| SLVT instances | 0 | 0 in the netlist and the placed database | r06 |
| Egress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Ingress beats per cycle | >= 1.0 | 1.0 (10,000 in 10,000 cycles) | bench `test=workload` |
| Latency, read request to first byte | <= 7 cycles | 6 cycles | `make check-latency` |
| Scan chains | 32, at most 500 flops | 31 of 487 to 488 flops on `core_clk`, 1 of 274 on `apb_clk`; all 32 shift | r06, `make check-scan-shift` |
| Control outputs after reset | never unknown | none unknown in 3 Icarus runs | `make check-four-state` |
| Placed instances | about 50,000 planned | 66,398 cells after synthesis; plan corrected to 66,000 | r01, r06 |
| Hold buffers | few (design review R9) | 2,756 after the tree, 4,203 after global route; none on a macro input | r06 |
| Outline | 3:2, 46% starting use | die 264.60 x 179.28 um, core 262.44 x 174.96 um, 46.49% | r06 |
| Routing layers | signals M2 to M7 | no overflow at global route, 22.6% used | r06 |
| Static IR drop | 2.5% per rail | not run | |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.4% of lines, 98.2% of branches | sign-off `coverage` |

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
| `make eco` | timing ECO on the routed database, as the flow variant `eco`, with its own final report and GDS |
| `make handoff` | GDS, abstract, timing models, netlist, SPEF, SDC and pin order in `build/handoff/` from the ECO |
| `make signoff` | every stage from a clean checkout through the ECO, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-scan-shift`, `make check-four-state`, `make check-latency` | the project's own simulations |
| `make picture` | the layout picture above |
| `python3 tb/run_bench.py` | every bench run in Verilator |

`build/` can be a link to a folder elsewhere; all results are rebuilt from
committed files.

## Open items

Each miss stands in `signoff/pending` with its figure.

- The clock tree: two level-5 tree buffers stand in the bank-3 channel and
  drive leaf buffers in the bank-2 channel across two macros. On global-route
  parasitics the register tree is then about 130 ps slower than on the
  placement estimate that built it, while the gated branches and the macro
  taps are not. That skew leaves setup at -76.8 ps (realigner window slots,
  bank-3 write queue) and made 1,928 of the hold buffers (macro read data).
  `runs/r06_first_full_pass.rst` gives the evidence and the next steps.
- Detailed routing, finishing, the ECO, the hand-off views and the full
  sign-off run: see the run record for how far r06 got.
- 4,203 hold buffers after global route (r06): scan inputs, the `in_data`
  port registers behind their clock gate, and macro read data under the skew
  above. None drives a macro input.
- One mutant survives the bench: the copy queue's read enable held at 1. It
  changes no port in any run, since it only refreshes read data that is not
  used. It is listed here as a known weakness of the bench. The scheduler
  mutant that survived earlier is now set aside by the sign-off command's
  proof that it changes no output.
- `make check-scan-shift-bad` uses a committed chain list of the current
  stitch. A new stitch makes it stale, and the target then says so and asks
  for `make scan-bad-chains`.
