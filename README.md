# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_place.png" alt="Placed top" width="480">

*The top placed with abstracts of the placed partitions (run 003): slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge and the west strip with the distributor.*

The design is **not signed off**. This is the trial netlist: the full-size RTL, its bench, the constraints and the flow through placement. Routing, GDS and the whole sign-off run are the next pass, and every known miss is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Descriptors per 1,000 cycles (workload) | 1,000 | 1,000 | `signoff run signoff/cqe_top.toml --only bench`, run `test=workload` |
| Entries per 1,000 cycles (workload) | 1,000 | 1,000 | same |
| Head latency, acknowledgment to entry | at most 14 cycles | 11 cycles | run `test=latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | `make mutants` (the top's draw over every module) |
| Protocol model | no violation | none in 7 configurations | `make model`, doc/model_check.rst |
| Sequencer placed setup WNS at SS | no worse than -59 ps | +3.6 ps | runs/003_three_levels_placed.rst |
| Top placed setup WNS at SS (partition abstracts) | no worse than -59 ps | +78.9 ps | runs/003_three_levels_placed.rst |
| Slice placed setup WNS at SS | no worse than -59 ps | -213 ps (open) | runs/003_three_levels_placed.rst |
| Slice cells at synthesis, `LOOKUP_ENTRIES` = 16 | at most 60,000 (1.5 x 40,000) | 58,154 | runs/004_lookup16_outline.rst |
| SLVT share of slice cells at synthesis | at most 35% | 21.4% | runs/004_lookup16_outline.rst |
| Start utilization, slice and sequencer | 54% and 52% | 54.0% and 52.0% | runs/004_lookup16_outline.rst |
| Clock, insertion delay, skew, IR drop, DRC, LVS, flat timing | see doc/plan.rst | not run yet | |

Figures from placement use placement parasitics and ideal clocks, and the SRAM timing comes from typical-only views, so they are estimates. The placements of run 003 used the outline and slice RTL before run 004; the levels have not been placed in the outlines of run 004 yet, except the slice through global placement in CI.

## Tools

The project needs the tools of the `chip` machine image: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, and rumur (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, design rules and the bench at every level, mutants from the top, the slice through global placement with the flow checks and the floorplan check, and the early constraint checks of the slice and the sequencer |
| `make bench` | Lock, design rules and the bench at every level |
| `make model` | The two Murphi models (about 7 minutes) |
| `make place-top` | Synthesis, floorplan, power grid and placement of the slice and the sequencer, their abstracts, and the top |
| `make early` | Constraint and tap checks on the three placed levels |
| `scripts/sim_rtl.sh [+test=NAME]` | The bench in Verilator, for development |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories, clock gates and synchronizers behind `cqe_sram_*`, `cqe_clock_gate` and `cqe_sync` |
| `sim/` | Behavioural models of the three macros and of the clock gate cell |
| `tb/` | Top-level testbench and reference model |
| `tests/cases/` | Directed cases, several from the protocol model |
| `model/murphi/` | Protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Setup, floorplan, pins, power grid and placement scripts per level |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Plan, interface, integration notes, constraints, model check, design review |
| `runs/` | Run table, run records and layout pictures |
