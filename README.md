# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_route.png" alt="Routed top" width="480">

*The routed top of the release run 023, the flow's final report image: slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge and the west strip with the distributor, under the top's M7 to M9 power grid, whose M8 and M9 straps cover most of the picture.*

## Release 1.0

Release 1.0 is the layout of the release run 023 (runs/023_release.rst): one `make signoff` from a fresh clone of commit c0f6a85 with an empty build folder, at pinned thread counts, on 2026-12-26 from 06:19 to 10:58 UTC (4 h 38 min, `make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7`). Commits up to f106678 change only measurement reports, how `make signoff` reads each level's verdict, and documents. doc/integration.rst describes this release. The sign-off command read OPEN at every level of it.

## State of the current commit (run 030)

Commit a7073d0 changes the RTL of the slice and the sequencer for two failing tests (doc/design_review.rst, rows V1 and V2): a descriptor that reopened a slot whose window clear was still pending waited for it, which cost full rate with prompt slot reuse (995 descriptors in 1,000 cycles), and a ring read of `ack_count` during the count RAM sweep after a core reset returned the counts from before the reset. Commit 23cda46 takes the last window work out of the slot records: a post waits while the slice's four-entry clear queue is full, so no clear stays in a record and no descriptor waits for one. Commit 22ee018 keeps the sequencer's clock tree and slew within their limits (a buffer's net that the port balance loads over 40 sinks is split onto copies of the buffer; the swap stage keeps no swap that puts a pin over its slew limit), and commit 3e50903 starts and ends each scan chain at the flops nearest its ports.

Run 030 (runs/030_clear_stall.rst) built the partitions from a fresh clone of commit 3e50903 with an empty build folder (`make views-slice FLOW_CORES=10` beside `make views-seq FLOW_CORES=5`) and ran `make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7` there, which found the partitions up to date, signed them off and checked them while it built the top, wrote the hand-off, signed off the top and ran the project's own checks. The sequencer's first sign-off read FAIL only because the pending rows of its clock slew and slew had nothing left under them; those rows were taken out (commit dde6798, the pending file alone) and both partitions were signed off again with the same command before the top's sign-off began. Commits after dde6798 change only the records, the pending file and the documents. The verdicts:

```
SIGNOFF OPEN cqe_slice (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF OPEN cqe_seq (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF OPEN cqe_top (not signed off): 27 passed; open: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
```

The top passes every check of its own: setup +31.2 ps at SS, output setup +34.5 ps, hold +6.9 ps at FF, drop 1.76% and 1.75% with each partition's power from its own run (148 mW), clock slew 48.3 ps, LVS and DRC; `levels` is open because both partitions are. The slice passes every check but slack: setup is met (+1.1 ps at SS) and the ends of scan chain 1 that missed in run 029 pass, and hold misses by 4.0 ps at FF on 9 endpoints behind input ports. The sequencer passes every check but slack: setup is met (+0.7 ps), hold misses by 5.5 ps at FF on 5 endpoints behind its ports, and its clock slew (49.0 ps at TT) and slew (0.3058 ns), which failed in run 029, pass. Every other check of every level passes (DRC, LVS, routing, grid, macros, placement, equivalence, gate simulation, bench, coverage, mutants, crossings, power and drop).

The project's own checks on run 030: flat timing fails on hold alone (-3.1 ps at FF in the functional mode and -8.3 ps in shift, on 3 endpoints from `wack_data` into the sequencer's write acknowledgment skid; setup +0.4 ps at SS), the clock tree passes (579.3 ps insertion and 74.1 ps spread at SS, 398.9 ps and 69.3 ps at FF); the four-state reset check, scan shift through every chain of every level and the top's drop with spread partition currents (0.81% on VDD, 1.32% on VSS, 148.1 mW) pass, as do the level figures (utilization 64.6%, 61.9% and 82.1%, SLVT share 16.1%, 11.4% and 8.4%, channels 11.664 um) and the top's floorplan check (`make check-floorplan-top` on its placed database). `make signoff` ends with `signoff: failed: cqe_slice cqe_seq cqe_top flat-timing`, since no level reads SIGNOFF PASS and flat timing misses hold.

The design is **not signed off**. The open rows of `signoff/pending`, each with the attempts made at it, are:

| Row | Figure in run 030 | What limits it |
|---|---|---|
| `cqe_slice:slack` | hold -4.0 ps at FF on 9 endpoints; setup +1.1 ps at SS | input port registers clocked later than the mean that the port delays count from (`ctx_ready`, `in_data`, `fwd_data`, and `scan_in[0]`, whose chain now starts 8.6 um from the port at global placement) |
| `cqe_seq:slack` | hold -5.5 ps at FF on 5 endpoints; setup +0.7 ps at SS | the `ctx_valid`, `post_valid`, `wack_valid` and `rr_valid` port windows, as in runs 026 and 029 |
| `cqe_top:levels` | the slice's and the sequencer's runs are OPEN | the rows above |
| `flat_timing` | hold -3.1 ps at FF (func) and -8.3 ps (shift) on 3 endpoints; setup +0.4 ps | `wack_data` into the sequencer's write acknowledgment skid |
| `cqe_*:record` | no level is clean enough to record | |

Runs 026 to 028 describe layouts of the frozen RTL, and run 029 that of commit a7073d0: there the slice missed setup at the ends of scan chain 1, and the sequencer failed clock slew and slew besides its port windows. Commits up to 6fd6cd5 built the flow that these runs share: threshold-voltage swaps on the routed layout of every level and a clock trim of the partitions on the top (run 024), the sequencer's port balance on its routed tree (flow/lib/port_eco.tcl) and a strip of rows for the top's east port buffers (run 025), a wire-length bound in the top's repair stage (run 027) and margins on the top's port paths in its swap stage (run 028).

## RTL freeze

The RTL was frozen at commit 773183a. Later changes need a reason from a report, a review finding or a failing test. Commit a7073d0 changes the slice and the sequencer for two failing tests (doc/design_review.rst, rows V1 and V2): the slice keeps window clears in a queue apart from the slot records, and the sequencer answers a read of `ack_count` during the count RAM sweep with 0. Commit 23cda46 takes the last window work out of the slot records: no post is made while the queue is full, so no clear stays in a record and no descriptor waits for one. Synthesized areas of commit 23cda46 (flow synthesis before scan insertion, buffers included, run 030): `cqe_slice` 9,464.0 um2 in 67,265 cells and 3 SRAMs, `cqe_seq` 2,674.1 um2 in 16,497 cells and 5 SRAMs; commit a7073d0 gave 9,773.5 um2 in 67,327 cells for the slice (run 029). The frozen RTL gave 9,455.8 um2 in 64,817 cells and 2,664.0 um2 in 16,495 cells; `cqe_top` has 677.2 um2 in 4,537 cells of its own. At 54% (slice) and 52% (sequencer) starting utilization, with 12 um channels and a ratio of 1.4:1, these give a die of about 414.9 x 296.3 um. The layout keeps the slices' 475 rows and is 417.15 x 294.57 um (122,880 um2, 1.42:1), within the goal of 123,000 um2. The derivation is in doc/plan.rst, RTL freeze.

The first plan sized the block at about 112,000 placed cells: slice about 20,000, sequencer about 22,000 and top about 10,000 of its own. Synthesis of the frozen RTL corrects them to about 60,000 (slice, whose 256 slot records and running heads are registers), 16,500 (sequencer) and 4,500 (top), about 280,300 cells in all before scan, tree and repair buffers (doc/plan.rst, Planned sizes). The slice's cell limit is twice its corrected size, 120,000.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Descriptors per 1,000 cycles (workload) | 1,000 | 1,000 | `make bench`, run `test=workload` |
| Entries per 1,000 cycles (workload) | 1,000 | 1,000 | same |
| Head latency, acknowledgment to entry | at most 14 cycles | 12 cycles | run `test=latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 with commit 23cda46 (28 of 30 / 19 of 20 with commit a7073d0, 29 of 30 / 19 of 20 on the frozen RTL, 26 of 30 / 18 of 20 before the tests of run 016); sequencer's own draw 28 of 30 / 19 of 20 (run 013) | `make mutants`, runs/016_bank_mutant_tests.rst, runs/030_clear_stall.rst |
| Line and branch coverage of the bench | at least 90% | 99.5% and 98.5% with commit 23cda46 (98.9% and 97.6% with commit a7073d0, 99.5% and 98.5% on the frozen RTL) | `make coverage` |
| Descriptors per 1,000 cycles, slots reopened as their entries leave | 1,000 | 1,000 (995 on the frozen RTL) | run `test=design_review`, `prompt_reuse_desc_per_kcycle` |
| Ring read of `ack_count` during the count RAM sweep | 0 | 0 in 8 of 8 tries (the row's old count in 8 of 8 on the frozen RTL) | run `test=core_reset`, `sweep_read_stale` |
| No control output unknown after reset | none | none, at every level | `make reset-check` |
| Protocol model | no violation | none in 7 configurations | `make model`, doc/model_check.rst |
| Slice placed setup WNS at SS | no worse than -59 ps | -19.3 ps, scan controls free (16 banks, outline of run 008) | runs/014_slice_record_banks.rst |
| Sequencer placed setup WNS at SS | no worse than -59 ps | -1.1 ps, scan controls free (outline of run 008) | runs/013_sequencer_output_register.rst |
| Top placed setup WNS at SS (partition views) | no worse than -59 ps | -16.6 ps, the same with the scan controls held (partitions' tree-stage views, outline of run 015) | runs/015_top_floorplan.rst |
| Sequencer routed setup / hold (sign-off) | 0 / 0 | +0.7 ps at SS / -5.5 ps at FF on 5 endpoints at its ports (open, run 030); run 029: -4.9 ps on 4 / -9.7 ps on 27; on the frozen RTL -1.2 ps on 2 / -4.8 ps on 7 (runs 025 and 026) | runs/030_clear_stall.rst, runs/026_fresh_clone.rst |
| Sequencer static IR drop | at most 1.0% (its share of 3%) | 0.53% | runs 026 to 030 |
| Sequencer DRC and router violations | none | 0 and 0 | runs 026 to 030 |
| Sequencer clock slew at TT | at most 60 ps | 49.0 ps (run 030; 85.6 ps on 69 pins in run 029, 47.8 ps in run 026) | runs 029 and 030 |
| Sequencer slew | at most 0.32 ns | 0.3058 ns at worst (run 030; 0.3487 ns on 3 pins in run 029) | runs 029 and 030 |
| Slice routed | overflow 0, no router violation | 0 and 0, and 0 after the repair stage routed every net again | run 023 |
| Slice routed setup / hold (sign-off) | 0 / 0 | +1.1 ps at SS / -4.0 ps at FF on 9 endpoints at its input ports (open, run 030); run 029: -4.7 ps on 8 and output setup -14.4 ps on 2 at scan chain 1's ends / +0.6 ps; on the frozen RTL -8.7 ps on 4 / 0.8 ps (runs 024 to 026) | runs/030_clear_stall.rst, runs/024_vt_swap.rst |
| Slice static IR drop, DRC, LVS, slew, clock slew | at most 1.0%, none, clean, 0.32 ns, 60 ps | 0.45%, 0, clean, none over (0.3171 ns at worst), 57.3 ps | run 030 |
| Clock insertion and spread of each partition alone | at most 595 ps and 100 ps | slice 414.6 ps and 66.2 ps, sequencer 261.3 ps and 54.2 ps at SS | `make clock-tree`, run 030 |
| Scan shift through every chain, routed levels | every chain passes | slice 4 of 4, sequencer 4 of 4 and the top's own 2 of 2 (run 030) | `make scan-sim-LEVEL SCAN_STAGE=6_final` |
| Top routed on the final partition views | overflow 0, no router violation | 0 and 0, and 0 after the repair stage routed every net again; sign-off setup +31.2 ps at SS, hold +6.9 ps at FF, and every check of the top's own passes, with `levels` and `record` open (run 030); run 029: setup +30.3 ps, hold +10.1 ps; with the frozen RTL, setup +31.0 ps and hold +0.56 ps (run 028) | runs/028_port_margins.rst, runs/030_clear_stall.rst |
| Slice cells at synthesis | at most 180,000 (1.5 x 120,000), buffers and ties aside | 67,265 in all with commit 23cda46 (67,327 with commit a7073d0; 64,817 in all and 60,806 besides buffers and ties with the frozen RTL, run 020) | run 030 |
| Start utilization, slice and sequencer | 54% and 52% | slice 54.0%, sequencer 51.7% with commit 23cda46 (slice 55.5% with commit a7073d0, 53.96% and 51.6% with the frozen RTL); the floorplan check allows 2% either way | doc/plan.rst, RTL freeze, runs 029 and 030 |
| Outline | about 1.4:1, channels at most 12 um, die at most 123,000 um2 | 417.15 x 294.57 um (122,880 um2, 1.42:1), channels 11.664 um by `make level-figures` | runs 020 to 023 |
| Insertion across the hierarchy | at most 595 ps, spread at most 100 ps | 579.3 ps and 74.1 ps at SS, 398.9 ps and 69.3 ps at FF (run 030); 588.2 ps and 80.9 ps at SS in run 029; 580.0 ps and 83.6 ps at SS with the frozen RTL and the top of run 028 | `make clock-tree`, runs 028 to 030 |
| Flat timing across the levels | setup and hold 0 | run 030 fails on hold: -3.1 ps at FF (func) and -8.3 ps (shift) on 3 endpoints from `wack_data` into the sequencer's write acknowledgment skid; setup passes (+0.4 ps at SS). Run 029 failed setup by 1.1 ps and hold by 1.5 ps and 5.7 ps; with the frozen RTL and the top of run 028 it passed (setup +1.1 ps, hold +0.6 ps) | `make flat-timing`, runs 028 to 030 |
| Top static IR drop | at most 2% | 0.81% on VDD and 1.32% on VSS with each partition's current spread over its pins, 148.1 mW (run 030; 0.82% and 1.33%, 151.0 mW in run 029; 0.81% and 1.32%, 146.8 mW with the frozen RTL in run 028); the top's sign-off `ir` passes in run 030 (1.76%) | `make ir-spread`, runs/028_port_margins.rst, runs/030_clear_stall.rst |
| Slice abstract in its four placements (flat timing, by port group) | every group met | run 024: missed at `u_slice3`'s `scan_in` (-35.1 ps at SS, 264 ps of slew at its pin); in run 025 flat setup misses only at `u_slice1`'s `scan_out` (-0.3 ps, TNS -0.3 ps); the port group table was not written for run 025 (run 023: every group met, 9.8 ps and 6.7 ps) | doc/integration.rst (run 023), runs/025_port_balance.rst |
| SLVT share | at most 35% | 16.1% slice, 11.4% sequencer, 8.4% top (run 030) | `make level-figures`, run 030 |

Directed tests for the races that the bench did not reach were added in runs 009 and 016. Two mutants of the top's draw survive, and run 016 gives the reason why neither can show at a port: a ready flag that a post does not clear (a ready record is always picked before it can post) and the gate enable of `d1_same_slot` in the slice. The sequencer's own draw leaves one control survivor in its bank queue (run 013).

Figures before routing use placement parasitics and ideal clocks, and the SRAM timing comes from typical-only views with a 10% derate, so they are estimates.

## Tools

The project needs the tools of the `chip` machine image: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off, and the project writes no check of its own that it makes), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, and rumur (Debian package) for `make model`.

The project's own checks cover what `signoff` does not measure: scan shift through every chain, the four-state reset check, flat timing across the levels with every unannotated driver named, the clock tree from the top's ports to every flop and SRAM clock pin, utilization, SLVT share and channel widths, and the sum of the top's drop and each partition's own drop with the partitions' current spread over their supply pins. `make signoff` runs them after the sign-off of each level.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, design rules and the bench at every level, mutants and coverage from the top, the four-state reset check, the slice through global placement with the flow checks and the floorplan check, and the early constraint checks of the slice (placed), the sequencer (netlist) and the top (netlist, with the partitions as black boxes) |
| `make bench` | Lock, design rules and the bench at every level |
| `make coverage` | Line and branch coverage of the bench |
| `make reset-check` | Four-state simulation (Icarus) of every level through both resets |
| `make model` | The two Murphi models (about 7 minutes) |
| `make place-top` | Synthesis, floorplan, scan, power grid and placement of every level |
| `make finish-slice`, `make finish-seq`, `make finish-top` | A level to its routed layout and GDS (the repair stage after routing runs on the levels in `REPAIR_LEVELS`, by default the slice and the top, and routes every net of a level in `REROUTE_LEVELS` again; the threshold-voltage swaps run on the levels in `VT_LEVELS`, by default all three, and the top's partition clock trim after them; the hold repair stage, timed as sign-off times, runs last on the levels in `HOLD_LEVELS`, by default the slice and the sequencer, for one round, and runs again, up to four times, where the detailed router finds no access to a pin) |
| `make views-top` | The top's own LEF and Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | Every level to GDS, with LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin orders, the integration notes and the flat timing and clock tree reports in `build/handoff` |
| `make pin-orders` | Each level's pins in order along each edge, from its routed layout, checked against its abstract |
| `make pin-order-doc PIN_ORDER_RUNS=...`, `make port-slack-doc PORT_SLACK_RUNS=...` | The generated blocks of doc/integration.rst: the pin listings, and the port slack tables from the flat run's functional reports |
| `make signoff` | Every level rebuilt through `make handoff` and signed off, the two partitions side by side while the top is built (with the reset check and the partitions' scan shift after them), then the top, then the rest of the project's own checks below (flat timing and the clock tree read from the hand-off's run, and the top's placed floorplan by `make check-floorplan-top`); 4 h 38 min from a fresh clone with `-j2 FLOW_CORES=7` (run 023), before the partitions' sign-off moved ahead of the top's build |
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
