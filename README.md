# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_place.png" alt="Placed top" width="480">

*The top placed on the partitions' tree-stage views in the outline of run 015: slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge with its slice ports beside the middle strip, and the west strip with the distributor. Plain channels (11.664 um) are red.*

The design is **not signed off**. The full-size RTL passes its bench, coverage and the four-state reset check at every level. The slice's 256 slot records now sit in 16 banks that decode, compare and select locally (run 014). This brought the slice's routing demand at placement from 88% to 35% of the M2 to M6 resource, and the slice now routes in its outline. Signed off whole in both modes (run 017), it passes DRC, LVS, IR drop, equivalence, gate simulation, crossings and scan shift. Setup (-36.6 ps at SS) and hold (-13.9 ps at FF) behind `post_ready`, clock slew on two synchronizer flops, slew on 11 pins at FF and its size (61,218 cells against 60,000) are open. The sequencer's output register no longer puts `cqe_ready` on 108 load enables (run 013). Its sign-off is open on setup (-17.7 ps at SS) and hold (-3.8 ps at FF). The top has 11.664 um channels and the sequencer's slice ports sit in a 42 um gap beside the middle strip, and the partitions' clock pins hang on a trunk of their own (run 015). On the partitions' tree-stage views the top routes in detail without violations, at setup -24.5 ps and hold -6.3 ps at FF. The routed sequencer of run 013 predates the new pins and the chains stitched by clock gate, so no level's layout yet matches every committed script, and the top has no GDS, sign-off or flat timing. Every known miss is listed in `signoff/pending`.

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
| Sequencer routed setup / hold (sign-off) | 0 / 0 | -17.7 ps at SS on 53 endpoints / -3.8 ps at FF on one (open) | runs/013_sequencer_output_register.rst |
| Sequencer static IR drop | at most 1.0% (its share of 3%) | 0.53% | runs/013_sequencer_output_register.rst |
| Sequencer DRC and router violations | none | 0 and 0 | runs/013_sequencer_output_register.rst |
| Sequencer clock insertion and skew | at most 595 ps and 100 ps | 218 ps and 54 ps in sign-off (run 013); 243 ps and 72 ps spread at SS by `make clock-tree` on run 010's layout (level alone) | runs/013_sequencer_output_register.rst, runs/010_hold_split_routed_sequencer.rst |
| Scan shift through every chain, routed sequencer | every chain passes | 4 of 4 chains | `make scan-sim-seq SCAN_STAGE=6_final`, run 013 |
| Slice routed | overflow 0, no router violation | 0 and 0 (demand 39.7% of the resource after the tree) | runs/014_slice_record_banks.rst, runs/017_slice_signoff.rst |
| Slice routed setup / hold (sign-off) | 0 / 0 | -36.6 ps at SS on 114 endpoints / -13.9 ps at FF on 48 (open) | runs/017_slice_signoff.rst |
| Slice static IR drop, DRC, LVS | at most 1.0%, none, clean | 0.43%, 0, clean | runs/017_slice_signoff.rst |
| Slice clock latency and skew | at most 595 ps and 100 ps | 384 ps mean and 46.6 ps at SS in sign-off (level alone) | runs/017_slice_signoff.rst |
| Scan shift through every chain, routed slice | every chain passes | 4 of 4 chains | `make scan-sim-slice SCAN_STAGE=6_final`, run 017 |
| Top routed on the partitions' tree-stage views | overflow 0, no router violation | 0 and 0; setup -24.5 ps at SS, hold -6.3 ps at FF, extracted | runs/015_top_floorplan.rst |
| Slice cells at synthesis | at most 60,000 (1.5 x 40,000), buffers and ties aside | 65,228 in all, 61,218 besides buffers and ties (16 banks, sign-off's count; open) | runs/017_slice_signoff.rst |
| Start utilization, slice and sequencer | 54% and 52% | slice 52.3% with 16 banks (11,236 um2 in the outline of run 008); sequencer 51.6% (run 008) | runs/014_slice_record_banks.rst, runs/008_outline_after_pipelining.rst |
| Outline | about 1.4:1, channels at most 12 um | 428.544 x 294.57 um die (1.45:1), channels 11.664 um | runs/015_top_floorplan.rst |
| Insertion across the hierarchy | at most 595 ps, spread at most 100 ps | 599.5 ps at the east slices' latest flops and 106 to 109 ps of spread after the top's route (estimates on tree-stage views, open) | runs/015_top_floorplan.rst |
| Flat timing, top GDS, top IR drop, top DRC and LVS | see doc/plan.rst | not run yet | |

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
