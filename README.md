# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_place.png" alt="Placed top" width="480">

*The top placed with views of the partitions in the outline of run 008 (run 011, slice views from its tree stage): slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge and the west strip with the distributor. Plain channels are red.*

The design is **not signed off**. The full-size RTL passes its bench, mutants, coverage and the four-state reset check, and every level was placed with scan within 5% of the period (run 005). The pipelined slice then outgrew its outline, so the outlines were derived again (run 008). The sequencer is routed in the new outline and signed off whole in both modes (run 012): 26 checks pass, among them DRC, LVS, IR drop, clocks, electrical, gate simulation and mutants, and setup (-24.7 ps at SS on 87 endpoints, most of them behind `cqe_ready`) and hold (-0.9 ps at FF on one) are open. The slice places in its outline but does not route: at placement it already asks for 88% of the M2 to M6 routing resource, 107% after its clock tree and hold repair, and a 44% outline does no better, because its 256 slot records are read and written through nets that span the partition (run 011). Routing it needs an RTL change to the slot logic. The top is therefore not routed either. It places on the partitions' views within 5% of the period with the scan controls held (run 011). After its clock tree, the tree builder's latency balancer puts the top's own flops 837 ps after the edge, and global routing overflows beside the sequencer, whose slice-facing pins run along the 6 um channel. Every known miss is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Descriptors per 1,000 cycles (workload) | 1,000 | 1,000 | `make bench`, run `test=workload` |
| Entries per 1,000 cycles (workload) | 1,000 | 1,000 | same |
| Head latency, acknowledgment to entry | at most 14 cycles | 12 cycles | run `test=latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 (sequencer's own draw 28 of 30 / 20 of 20) | `make mutants`, runs/009_mutant_directed_tests.rst |
| Line and branch coverage of the bench | at least 90% | 99.2% and 98.8% | `make coverage` |
| No control output unknown after reset | none | none, at every level | `make reset-check` |
| Protocol model | no violation | none in 7 configurations | `make model`, doc/model_check.rst |
| Slice placed setup WNS at SS | no worse than -59 ps | +0.6 ps, scan controls free (outline of run 008) | runs/011_slice_routing_demand.rst |
| Sequencer placed setup WNS at SS | no worse than -59 ps | -1.1 ps, scan controls free (outline of run 008) | runs/013_sequencer_output_register.rst |
| Top placed setup WNS at SS (partition views) | no worse than -59 ps | +4.5 ps with the scan controls held (`make held-timing-top`; slice views from its tree stage) | runs/011_slice_routing_demand.rst |
| Sequencer routed setup / hold (sign-off) | 0 / 0 | -17.7 ps at SS on 53 endpoints / -3.8 ps at FF on one (open) | runs/013_sequencer_output_register.rst |
| Sequencer static IR drop | at most 1.0% (its share of 3%) | 0.53% | runs/013_sequencer_output_register.rst |
| Sequencer DRC and router violations | none | 0 and 0 | runs/013_sequencer_output_register.rst |
| Sequencer clock insertion and skew | at most 595 ps and 100 ps | 218 ps and 54 ps in sign-off (run 013); 243 ps and 72 ps spread at SS by `make clock-tree` on run 010's layout (level alone) | runs/013_sequencer_output_register.rst, runs/010_hold_split_routed_sequencer.rst |
| Scan shift through every chain, routed sequencer | every chain passes | 4 of 4 chains | `make scan-sim-seq SCAN_STAGE=6_final`, run 013 |
| Slice routed | overflow 0 | not routed: demand 88% of the global routing resource at placement, 107% after the tree (`make route-demand-slice`) | runs/011_slice_routing_demand.rst |
| Slice cells at synthesis | at most 60,000 (1.5 x 40,000), buffers and ties aside | 66,244 in all, 58,853 besides buffers and ties (macros included) | runs/005_first_tree_and_route.rst |
| Start utilization, slice and sequencer | 54% and 52% | 54.0% and 51.6% in the outlines of run 008 | runs/008_outline_after_pipelining.rst |
| Outline | about 1.4:1 | 415.2 x 294.6 um die (1.41:1), channels 6.048 um | runs/008_outline_after_pipelining.rst |
| Flat timing, insertion across the hierarchy, top IR drop, top DRC and LVS | see doc/plan.rst | not run yet | |

Directed tests for the races that the bench did not reach were added in run 009. One control mutant of the top's draw survives (the gate enable of `d1_same_slot` in the slice), and two of the sequencer's draw cannot change any output under the stated reset lengths and clocks.

Figures before routing use placement parasitics and ideal clocks, and the SRAM timing comes from typical-only views with a 10% derate, so they are estimates.

## Tools

The project needs the tools of the `chip` machine image: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off, and the project writes no check of its own that it makes), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, and rumur (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, design rules and the bench at every level, mutants and coverage from the top, the four-state reset check, the slice through global placement with the flow checks and the floorplan check, and the early constraint checks of the slice and the sequencer |
| `make bench` | Lock, design rules and the bench at every level |
| `make coverage` | Line and branch coverage of the bench |
| `make reset-check` | Four-state simulation (Icarus) of every level through both resets |
| `make model` | The two Murphi models (about 7 minutes) |
| `make place-top` | Synthesis, floorplan, scan, power grid and placement of every level |
| `make finish-slice`, `make finish-seq`, `make finish-top` | A level to its routed layout and GDS |
| `make handoff` | Every level to GDS, with LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make signoff` | Every level rebuilt and signed off, partitions first, then the project's own checks below |
| `make scan-sim-LEVEL` | Scan shift through every chain of a level (`SCAN_STAGE=6_final` for the routed netlist) |
| `make flat-timing`, `make clock-tree`, `make level-figures` | Flat timing across both levels, insertion delay and spread, utilization, SLVT share and channel widths |
| `make early` | Constraint and tap checks on the three placed levels |
| `make held-timing-LEVEL` | Placed timing of a level with the scan controls held |
| `make route-demand-LEVEL` | Wire by original driver and global routing demand per layer of a saved stage (`DEMAND_STAGE`, 4_cts by default) |
| `scripts/sim_rtl.sh [+test=NAME]` | The bench in Verilator, for development |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories, clock gates and synchronizers behind `cqe_sram_*`, `cqe_clock_gate` and `cqe_sync` |
| `sim/` | Behavioural models of the three macros and of the clock gate cell |
| `tb/` | Top-level testbench and reference model; `tb/reset` and `tb/scan` for the reset and scan simulations |
| `tests/cases/` | Directed cases, several from the protocol model |
| `model/murphi/` | Protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Setup, floorplan, pins, power grid, scan, clock tree and routing scripts per level |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | Floorplan check, scan shift, reset check and the timing and level measurements |
| `doc/` | Plan, interface, integration notes, constraints, model check, design review |
| `runs/` | Run table, run records and layout pictures |
