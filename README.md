# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_route.png" alt="Routed top" width="480">

*The routed top of the release run 023, the flow's final report image: slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge and the west strip with the distributor, under the top's M7 to M9 power grid, whose M8 and M9 straps cover most of the picture.*

## Release 1.0

Release 1.0 is the layout of the release run 023 (runs/023_release.rst): one `make signoff` from a fresh clone of commit c0f6a85 with an empty build folder, at pinned thread counts, on 2026-12-26 from 06:19 to 10:58 UTC (4 h 38 min, `make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7`). Commits up to f106678 change only measurement reports, how `make signoff` reads each level's verdict, and documents. doc/integration.rst describes this release. The sign-off command read OPEN at every level of it.

## State of the current commit (runs 026 to 028)

The flow of the current commit builds other layouts than release 1.0. Commits 3839a1e and 07a1a04 add threshold-voltage swaps on the routed layout of every level (flow/lib/vt_swap.tcl) and a clock trim of the partitions on the top (flow/lib/tap_trim.tcl), with the top's repair stage at 30% under the slew limit (run 024). Commit 4f6fd75 balances the sequencer's port registers again on its routed clock tree, with delay buffers and scan hold cells, and routes only the changed nets (flow/lib/port_eco.tcl). Commit 86f5217 gives the top a 1.944 um strip of rows between the sequencer and the east pins, inside the same die, so that every port of the top that switches has a buffer of its own (run 025). Commit eedfa6f bounds the wire length in the top's repair stage at 100 um (run 027). Commit 6fd6cd5 gives the top's swap stage margins on its port paths, 25 ps of setup and 8 ps of hold over the stage's targets, for flat timing (run 028).

Run 026 (runs/026_fresh_clone.rst) is one `make signoff` from a fresh clone of commit 4e01bb7, the flow of run 025, with an empty build folder, started at 22:10 UTC on 2026-12-26 at pinned thread counts (`make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7`). It ran 5 h 51 min, to 04:01 UTC. Its partitions' netlists and layouts are byte for byte those of run 025, and every sign-off figure equals run 025's: SIGNOFF OPEN at every level (the slice on slack, setup -8.7 ps; the sequencer on slack, setup -1.2 ps and hold -4.8 ps; the top on its slew, 7 pins up to 0.3356 ns, and on the partitions' verdicts), and the project's own checks fail on flat timing as in run 025.

Run 027 (runs/027_wire_bound.rst) tried the wire-length bound of commit eedfa6f on run 025's partitions in the working build: the top's sign-off reads no slew pin over the limit (214 ps at worst at SS, was 7 pins up to 336 ps), setup +4.9 ps and hold +0.3 ps, and its LVS and DRC pass; flat setup gets worse (-0.3 to -13.2 ps, at `scan_out[14]`, through the new repeaters) and flat hold better (-8.4 to -0.8 ps in the functional mode, -11.0 to -3.3 ps in shift). Two ways of mending the sequencer's hold at its ports were tried there too and do not land (hold -4.8 to -6.3 ps at sign-off with hold cells; far worse with a clock change). No fresh-clone run of commit eedfa6f has been made.

Run 028 (runs/028_port_margins.rst) built the top's swap stage again with the port margins on run 027's repaired top, in the working build with the partitions of runs 024 and 025. Flat timing passes in both modes at SS and FF for the first time (setup +1.1 ps inside the sequencer, hold +0.6 ps inside the top; run 027: -13.2 ps and -0.8 / -3.3 ps), and every check of the top's sign-off passes but `levels` (the partitions' runs) and `record`: setup +31.0 ps, hold +0.56 ps, LVS and DRC. The clock tree (580.0 ps and 83.6 ps at SS), the level figures, the top's scan shift and the top's drop with spread partition currents pass on the same layouts. Two trials on the sequencer's port hold do not land: the swap stage taking every endpoint below its target instead of below zero (setup passes, but hold -6.3 ps on 10 endpoints, since sign-off's reference register for the ports changed), and a stage of hold cells at the port registers with windows widened by faster flavours, which stopped with four nets unrouted before sign-off. No fresh-clone run of commit 6fd6cd5 has been made; the next one should start early in a session.

The design is **not signed off**. The open rows of `signoff/pending`, each with the attempts made at it, are:

| Row | Figure in run 026 (runs 027 and 028) | What limits it |
|---|---|---|
| `cqe_slice:slack` | setup -8.7 ps at SS on 4 endpoints; hold passes (the layout of runs 024 and 025) | `ctx_ready` and `post_ready` into registers 6 to 7 ps before the mean; the budget counts the launch reference's late arrival against the capture's early one, and the 134 ps paths get 125 ps. The port balance's delay buffers for them did not route (run 025) |
| `cqe_seq:slack` | setup -1.2 ps at SS on 2 endpoints, hold -4.8 ps at FF on 7 (hold cells at the port inputs: -6.3 ps on 8; swaps below the target: setup met, hold -6.3 ps on 10; none landed) | the `cqe_ready` and `ctx_valid` port windows: `ctx_valid[2]`'s write pointer has 4.4 ps of setup and misses hold by 4.8 ps, and data delay costs three times at SS what it gains at FF; faster flavours on its R cells widen the window (run 028), but that stage did not route |
| `cqe_top:levels` | the slice's and the sequencer's runs are OPEN | the rows above |
| `cqe_*:record` | no level is clean enough to record | |

The top's slew (`cqe_top:electrical`) is open in run 026, as in run 025 (7 pins up to 0.3356 ns at SS), and closed in run 027 by commit eedfa6f, whose pending file no longer lists it. Flat timing (`flat_timing`) is open in runs 026 and 027 and passes in run 028 with commit 6fd6cd5, whose pending file no longer lists it. Every layout check of every level passes in run 026 (DRC, LVS, routing, grid, macros, placement, equivalence, gate simulation, crossings), as do the clock tree across the levels (588.0 ps insertion and 77.7 ps spread at SS), the top's drop with each partition's current spread over its pins, the level figures, scan shift through every chain of every level and the four-state reset check.

## RTL freeze

The RTL is frozen at commit 773183a. Later changes need a reason from a report, a review finding or a failing test. Synthesized areas (flow synthesis before scan insertion, buffers included): `cqe_slice` 9,455.8 um2 in 64,817 cells and 3 SRAMs, `cqe_seq` 2,664.0 um2 in 16,495 cells and 5 SRAMs, `cqe_top` 677.2 um2 in 4,537 cells of its own. At 54% (slice) and 52% (sequencer) starting utilization, with 12 um channels and a ratio of 1.4:1, these give a die of about 414.9 x 296.3 um. The layout keeps the slices' 475 rows and is 417.15 x 294.57 um (122,880 um2, 1.42:1), within the goal of 123,000 um2. The derivation is in doc/plan.rst, RTL freeze.

The first plan sized the block at about 112,000 placed cells: slice about 20,000, sequencer about 22,000 and top about 10,000 of its own. Synthesis of the frozen RTL corrects them to about 60,000 (slice, whose 256 slot records and running heads are registers), 16,500 (sequencer) and 4,500 (top), about 280,300 cells in all before scan, tree and repair buffers (doc/plan.rst, Planned sizes). The slice's cell limit is twice its corrected size, 120,000.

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
| Sequencer routed setup / hold (sign-off) | 0 / 0 | -1.2 ps at SS on 2 endpoints / -4.8 ps at FF on 7 (open), port registers balanced again on the routed tree, threshold-voltage swaps; the same in run 026 from a fresh clone | runs/025_port_balance.rst, runs/026_fresh_clone.rst |
| Sequencer static IR drop | at most 1.0% (its share of 3%) | 0.53% | runs 025 and 026 |
| Sequencer DRC and router violations | none | 0 and 0 | runs 025 and 026 |
| Sequencer clock slew at TT | at most 60 ps | passes (47.8 ps) | runs 025 and 026 |
| Sequencer slew | at most 0.32 ns | passes | runs 025 and 026 |
| Slice routed | overflow 0, no router violation | 0 and 0, and 0 after the repair stage routed every net again | run 023 |
| Slice routed setup / hold (sign-off) | 0 / 0 | -8.7 ps at SS on 4 endpoints (open) / met (0.8 ps at FF), after the repair stage and the threshold-voltage swaps; runs 025 and 026 signed off the same layout again | runs/024_vt_swap.rst, runs/025_port_balance.rst |
| Slice static IR drop, DRC, LVS, slew, clock slew | at most 1.0%, none, clean, 0.32 ns, 60 ps | 0.41%, 0, clean, none over, 49.6 ps | runs 025 and 026 |
| Clock insertion and spread of each partition alone | at most 595 ps and 100 ps | slice 403.0 ps and 60.2 ps, sequencer 257.7 ps and 50.1 ps at SS | `make clock-tree`, runs 025 and 026 |
| Scan shift through every chain, routed levels | every chain passes | slice 4 of 4, sequencer 4 of 4 and the top's own 2 of 2 (run 025) | `make scan-sim-LEVEL SCAN_STAGE=6_final` |
| Top routed on the final partition views | overflow 0, no router violation | 0 and 0, and 0 after the repair stage routed every net again; sign-off setup +4.2 ps at SS, hold +0.6 ps at FF, output setup and hold pass (runs 025 and 026); with the wire-length bound of commit eedfa6f on run 025's partitions, 0 and 0, setup +4.9 ps, hold +0.3 ps and no slew pin over the limit (run 027); with the port margins of the swap stage, setup +31.0 ps, hold +0.56 ps, and every check of the top's sign-off passes but `levels` and `record` (run 028) | runs/025_port_balance.rst, runs/027_wire_bound.rst, runs/028_port_margins.rst |
| Slice cells at synthesis | at most 180,000 (1.5 x 120,000), buffers and ties aside | 64,817 in all, 60,806 besides buffers and ties | run 020 |
| Start utilization, slice and sequencer | 54% and 52% | slice 53.96%, sequencer 51.6% with the frozen RTL | doc/plan.rst, RTL freeze |
| Outline | about 1.4:1, channels at most 12 um, die at most 123,000 um2 | 417.15 x 294.57 um (122,880 um2, 1.42:1), channels 11.664 um by `make level-figures` | runs 020 to 023 |
| Insertion across the hierarchy | at most 595 ps, spread at most 100 ps | 588.0 ps and 77.7 ps at SS, 408.7 ps and 74.4 ps at FF | `make clock-tree`, runs 025 and 026; 580.0 ps and 83.6 ps at SS, 399.0 ps and 63.6 ps at FF with the tops of runs 027 and 028 |
| Flat timing across the levels | setup and hold 0 | passes with the top of run 028: setup +1.1 ps at SS (inside the sequencer), hold +0.6 ps at FF (inside the top) in both modes, every driver annotated but 3,417 in the named classes; before it, setup -0.3 ps at SS (`u_slice1`'s scan chain end to `scan_out[6]`), hold -8.4 ps at FF (func), -11.0 ps in shift (open), the worst from `desc_data` into `u_dist`; hold at SS passes; every driver annotated but 3,417 in the named classes (runs 025 and 026); with the top of run 027, setup -13.2 ps at SS at `scan_out[14]`, hold -0.8 ps (func) and -3.3 ps (shift) at FF | `make flat-timing`, runs 025 to 028 |
| Top static IR drop | at most 2% | 0.81% on VDD and 1.32% on VSS with each partition's current spread over its pins, 1.86% at worst with a partition's own drop, 146.8 mW (run 025); the top's sign-off read 1.74% and 1.73% in run 024 with each partition's power from its own run, and 1.74% and 1.73% in run 025 (the top's `power`, `ir` and `levels` checks run again once the partitions had judged the hand-off's GDS); run 028: 0.81% and 1.32%, 146.8 mW, and the top's `ir` passes | `make ir-spread`, runs/025_port_balance.rst, runs/028_port_margins.rst |
| Slice abstract in its four placements (flat timing, by port group) | every group met | run 024: missed at `u_slice3`'s `scan_in` (-35.1 ps at SS, 264 ps of slew at its pin); in run 025 flat setup misses only at `u_slice1`'s `scan_out` (-0.3 ps, TNS -0.3 ps); the port group table was not written for run 025 (run 023: every group met, 9.8 ps and 6.7 ps) | doc/integration.rst (run 023), runs/025_port_balance.rst |
| SLVT share | at most 35% | 18.6% slice, 11.0% sequencer, 9.0% top (run 025); 8.6% top with the swap stage's port margins (run 028) | `make level-figures`, runs 025 and 028 |

Directed tests for the races that the bench did not reach were added in runs 009 and 016. Two mutants of the top's draw survive, and run 016 gives the reason why neither can show at a port: a ready flag that a post does not clear (a ready record is always picked before it can post) and the gate enable of `d1_same_slot` in the slice. The sequencer's own draw leaves one control survivor in its bank queue (run 013).

Figures before routing use placement parasitics and ideal clocks, and the SRAM timing comes from typical-only views with a 10% derate, so they are estimates.

## Tools

The project needs the tools of the `chip` machine image: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off, and the project writes no check of its own that it makes), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, and rumur (Debian package) for `make model`.

The project's own checks cover what `signoff` does not measure: scan shift through every chain, the four-state reset check, flat timing across the levels with every unannotated driver named, the clock tree from the top's ports to every flop and SRAM clock pin, utilization, SLVT share and channel widths, and the sum of the top's drop and each partition's own drop with the partitions' current spread over their supply pins. `make signoff` runs them after the sign-off of each level.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, design rules and the bench at every level, mutants and coverage from the top, the four-state reset check, the slice through global placement with the flow checks and the floorplan check, and the early constraint checks of the slice and the sequencer |
| `make bench` | Lock, design rules and the bench at every level |
| `make coverage` | Line and branch coverage of the bench |
| `make reset-check` | Four-state simulation (Icarus) of every level through both resets |
| `make model` | The two Murphi models (about 7 minutes) |
| `make place-top` | Synthesis, floorplan, scan, power grid and placement of every level |
| `make finish-slice`, `make finish-seq`, `make finish-top` | A level to its routed layout and GDS (the repair stage after routing runs on the levels in `REPAIR_LEVELS`, by default the slice and the top, and routes every net of a level in `REROUTE_LEVELS` again; the threshold-voltage swaps run on the levels in `VT_LEVELS`, by default all three, and the top's partition clock trim after them) |
| `make views-top` | The top's own LEF and Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | Every level to GDS, with LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin orders, the integration notes and the flat timing and clock tree reports in `build/handoff` |
| `make pin-orders` | Each level's pins in order along each edge, from its routed layout, checked against its abstract |
| `make pin-order-doc PIN_ORDER_RUNS=...`, `make port-slack-doc PORT_SLACK_RUNS=...` | The generated blocks of doc/integration.rst: the pin listings, and the port slack tables from the flat run's functional reports |
| `make signoff` | Every level rebuilt through `make handoff` and signed off, the two partitions side by side and then the top, then the project's own checks below (flat timing and the clock tree read from the hand-off's run); 4 h 38 min from a fresh clone with `-j2 FLOW_CORES=7` (run 023) |
| `make scan-sim-LEVEL` | Scan shift through every chain of a level (`SCAN_STAGE=6_final` for the routed netlist) |
| `make flat-timing`, `make clock-tree`, `make level-figures` | Flat timing across both levels, insertion delay and spread, utilization, SLVT share and channel widths |
| `make ir-spread` | The top's static drop with each partition's current spread over its supply pins, and each partition's own drop added (at most 3%) |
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
