# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_route.png" alt="Routed top" width="480">

*The routed top of run 019, the flow's final report image: slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge, and the west strip with the distributor, under the M7 to M9 power grid.*

The design is **not signed off**. Every level is routed to GDS and has a recorded whole sign-off in both modes, and the RTL is frozen at commit 773183a (see RTL freeze below). The slice (run 018) shows its post and context words from two copies of each output register, which cleared the setup misses behind `post_ready`; it passes DRC, LVS, IR drop, equivalence, gate simulation, crossings and scan shift, and stays open on its size (60,806 cells against 60,000), setup (-20.2 ps at SS on a scan input), hold (-4.6 ps at FF), clock slew on 8 `ring_clk` pins and slew on 20 pins. The sequencer (run 018) passes every check but slack (setup -8.9 ps at SS, hold -25.2 ps at FF behind its slice-facing ports). The top (run 019) routes without violations and passes DRC (on the 258 windows that the command draws), LVS, equivalence, gate simulation and its clock checks; it is open on slack (-6.8 ps setup, -5.2 ps hold), slew on 10 pins and static IR drop (4.06% on VDD against 2%). Across the levels the clock tree meets both limits (591.6 ps insertion, 75.5 ps spread at SS), and flat timing misses setup by 6.0 ps at SS and hold by 20.7 ps at FF. Every known miss is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 773183a. Later changes need a reason from a report, a review finding or a failing test. Synthesized areas (flow synthesis before scan insertion, buffers included): `cqe_slice` 9,455.8 um2 in 64,817 cells and 3 SRAMs, `cqe_seq` 2,664.0 um2 in 16,495 cells and 5 SRAMs, `cqe_top` 677.2 um2 in 4,537 cells of its own. At 54% (slice) and 52% (sequencer) starting utilization, with 12 um channels and a ratio of 1.4:1, these give a slice core of 160.8 x 129.1 um, a sequencer 40.3 um wide and a die of 414.9 x 296.3 um (122,930 um2), the goal on die area. The layout keeps the outline of run 015 (428.544 x 294.57 um, 2.7% larger). The derivation is in doc/plan.rst, RTL freeze.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Descriptors per 1,000 cycles (workload) | 1,000 | 1,000 | `make bench`, run `test=workload` |
| Entries per 1,000 cycles (workload) | 1,000 | 1,000 | same |
| Head latency, acknowledgment to entry | at most 14 cycles | 12 cycles | run `test=latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 on the banked slice (26 of 30 / 18 of 20 before the tests of run 016); sequencer's own draw 28 of 30 / 19 of 20 (run 013) | `make mutants`, runs/016_bank_mutant_tests.rst |
| Line and branch coverage of the bench | at least 90% | 99.5% and 98.5% | `make coverage` |
| No control output unknown after reset | none | none, at every level | `make reset-check` |
| Protocol model | no violation | none in 7 configurations | `make model`, doc/model_check.rst |
| Slice placed setup WNS at SS | no worse than -59 ps | -19.3 ps, scan controls free (16 banks, outline of run 008) | runs/014_slice_record_banks.rst |
| Sequencer placed setup WNS at SS | no worse than -59 ps | -1.1 ps, scan controls free (outline of run 008) | runs/013_sequencer_output_register.rst |
| Top placed setup WNS at SS (partition views) | no worse than -59 ps | -16.6 ps, the same with the scan controls held (partitions' tree-stage views, outline of run 015) | runs/015_top_floorplan.rst |
| Sequencer routed setup / hold (sign-off) | 0 / 0 | -8.9 ps at SS on 6 endpoints / -25.2 ps at FF on 35 (open) | runs/018_partitions_final.rst |
| Sequencer static IR drop | at most 1.0% (its share of 3%) | 0.54% | runs/018_partitions_final.rst |
| Sequencer DRC and router violations | none | 0 and 0 | runs/018_partitions_final.rst |
| Sequencer clock insertion and skew | at most 595 ps and 100 ps | 291.1 ps and 75.7 ps spread at SS by `make clock-tree` (level alone); 229.6 ps mean and 65.2 ps skew in sign-off | runs/018_partitions_final.rst |
| Scan shift through every chain, routed sequencer | every chain passes | 4 of 4 chains | `make scan-sim-seq SCAN_STAGE=6_final`, run 018 |
| Slice routed | overflow 0, no router violation | 0 and 0 | runs/018_partitions_final.rst |
| Slice routed setup / hold (sign-off) | 0 / 0 | -20.2 ps at SS on 11 endpoints / -4.6 ps at FF on 100 (open) | runs/018_partitions_final.rst |
| Slice static IR drop, DRC, LVS | at most 1.0%, none, clean | 0.43%, 0, clean | runs/018_partitions_final.rst |
| Slice clock latency and skew | at most 595 ps and 100 ps | 425.0 ps and 66.3 ps spread at SS by `make clock-tree` (level alone); 386.6 ps mean and 64.5 ps skew in sign-off | runs/018_partitions_final.rst |
| Scan shift through every chain, routed slice and top | every chain passes | 4 of 4 chains in the slice, the top's own 2 of 2 | `make scan-sim-slice SCAN_STAGE=6_final`, `make scan-sim-top SCAN_STAGE=6_final`, runs 018 and 019 |
| Top routed on the final partition views | overflow 0, no router violation | 0 and 0; sign-off output setup -6.8 ps at SS, hold -5.2 ps at FF (open) | runs/019_top_final.rst |
| Slice cells at synthesis | at most 60,000 (1.5 x 40,000), buffers and ties aside | 64,817 in all, 60,806 besides buffers and ties (sign-off's count; open) | runs/018_partitions_final.rst |
| Start utilization, slice and sequencer | 54% and 52% | slice 52.2%, sequencer 51.4% in the outline of run 015, with the frozen RTL | doc/plan.rst, RTL freeze |
| Outline | about 1.4:1, channels at most 12 um | 428.544 x 294.57 um die (1.45:1), channels 11.664 um by `make level-figures`; the frozen RTL gives 414.9 x 296.3 um at 1.4:1 | runs/019_top_final.rst, doc/plan.rst |
| Insertion across the hierarchy | at most 595 ps, spread at most 100 ps | 591.6 ps and 75.5 ps at SS, 415.2 ps and 80.8 ps at FF, flat on the routed levels by `make clock-tree` | runs/019_top_final.rst |
| Flat timing across the levels | setup and hold 0 | setup -6.0 ps at SS on 30 endpoints, hold -20.7 ps at FF on 75 (func), -24.9 ps in shift (open) | `make flat-timing`, runs/019_top_final.rst |
| Top static IR drop | at most 2% | 4.06% on VDD, 3.67% on VSS (open; 6.06% on VDD before the east VDD bump column) | runs/019_top_final.rst |
| SLVT share | at most 35% | 18.5% slice, 10.6% sequencer, 12.0% top | `make level-figures`, runs/019_top_final.rst |

Directed tests for the races that the bench did not reach were added in runs 009 and 016. Two mutants of the top's draw survive, and run 016 gives the reason why neither can show at a port: a ready flag that a post does not clear (a ready record is always picked before it can post) and the gate enable of `d1_same_slot` in the slice. The sequencer's own draw leaves one control survivor in its bank queue (run 013).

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
