# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_route.png" alt="Routed top" width="480">

*The routed top of the release run 023, the flow's final report image: slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge and the west strip with the distributor, under the top's M7 to M9 power grid, whose M8 and M9 straps cover most of the picture.*

## Release 1.0

Release 1.0 is the layout of the release run 023 (runs/023_release.rst): one `make signoff` from a fresh clone of commit c0f6a85 with an empty build folder, at pinned thread counts, on 2026-12-26 from 06:19 to 10:58 UTC (4 h 38 min, `make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7`). Commits up to f106678 change only measurement reports, how `make signoff` reads each level's verdict, and documents. doc/integration.rst describes this release. The sign-off command read OPEN at every level of it.

## State of the current commit (run 029)

Commit a7073d0 changes the RTL of the slice and the sequencer for two failing tests (doc/design_review.rst, rows V1 and V2): a descriptor that reopened a slot whose window clear was still pending waited for it, which cost full rate with prompt slot reuse (995 descriptors in 1,000 cycles), and a ring read of `ack_count` during the count RAM sweep after a core reset returned the counts from before the reset. Every level was laid out again with the flow of run 028.

Run 029 (runs/029_clear_queue.rst) built the partitions from a fresh clone of commit a7073d0 with an empty build folder (`make -j2 views-slice views-seq FLOW_CORES=7`), moved the clone on to commit 94378c4, which changes only the bench, the documents and the order of `make signoff`, and ran `make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7` there, which found the partitions up to date, signed them off and checked them while it built the top, and wrote the hand-off. The top's sign-off was started beside the hand-off with the same command and 8 threads, and `make signoff` was stopped before its own top sign-off; the top's scan shift, drop, floorplan check and level figures were run by their make targets in the same clone. Commits after 94378c4 change only the records, the pending file and the documents. The verdicts:

```
SIGNOFF OPEN cqe_slice (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF FAIL cqe_seq (not signed off): 23 passed; failed: clocks, electrical; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF OPEN cqe_top (not signed off): 27 passed; open: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
```

The top passes every check of its own: setup +30.3 ps at SS, hold +10.1 ps at FF, drop 1.81% and 1.79% with each partition's power from its own run (151 mW), clock slew 50.3 ps, LVS and DRC. The slice passes every check but slack (setup -4.7 ps at SS and output setup -14.4 ps, both at the ends of scan chain 1; hold +0.6 ps), and its functional paths that missed in run 026 now pass. The sequencer misses setup by 4.9 ps and hold by 9.7 ps at its ports, and fails its clock slew (85.6 ps at TT on 69 pins) and its slew (0.3487 ns on 3 pins), which run 026 passed; the causes of both, found in the flow's logs, are in the pending rows below. Every other check of every level passes (DRC, LVS, routing, grid, macros, placement, equivalence, gate simulation, bench, coverage, mutants, crossings, power and drop).

The project's own checks on run 029: flat timing fails (setup -1.1 ps at SS from `scan_in[14]` into `u_slice3`'s chain, hold -1.5 ps at FF from `cqe_ready` into the sequencer's output registers, -5.7 ps in shift), the clock tree passes (588.2 ps insertion and 80.9 ps spread at SS, 390.5 ps and 51.0 ps at FF); the four-state reset check, scan shift through every chain of every level and the top's drop with spread partition currents (0.82% on VDD, 1.33% on VSS, 151.0 mW) pass, as do the level figures (utilization 66.7%, 61.8% and 82.1%, SLVT share 17.7%, 10.9% and 8.9%, channels 11.664 um) and the top's floorplan check (`make check-floorplan-top` on its placed database).

The design is **not signed off**. The open rows of `signoff/pending`, each with the attempts made at it, are:

| Row | Figure in run 029 | What limits it |
|---|---|---|
| `cqe_slice:slack` | setup -4.7 ps at SS on 8 endpoints, output setup -14.4 ps on 2; hold +0.6 ps | both ends of scan chain 1 lie far from their ports, behind four and five repeaters; the functional paths that missed in run 026 pass |
| `cqe_seq:slack` | setup -4.9 ps at SS on 4 endpoints, hold -9.7 ps at FF on 27 | the `cqe_ready`, `ctx_valid`, `rr_valid` and `post_valid` port windows, as in run 026 |
| `cqe_seq:clocks` | clock slew 85.6 ps at TT on 69 pins | the tree stage's port balance moved 72 port registers of one skid entry onto the root buffer of their gate's tree |
| `cqe_seq:electrical` | slew 0.3487 ns at SS on 3 pins of one net | the swap stage took a flop from L to R for hold and kept the pass with the pin over the limit |
| `cqe_top:levels` | the slice's run is OPEN and the sequencer's FAILS | the rows above |
| `flat_timing` | setup -1.1 ps at SS, hold -1.5 ps at FF (func) and -5.7 ps (shift) | the slice's chain end at `scan_in[14]` and the sequencer's `cqe_ready` window, as in the rows above |
| `cqe_*:record` | no level is clean enough to record | |

Runs 026 to 028 describe layouts of the frozen RTL. There the slice missed setup by 8.7 ps on `ctx_ready` and `post_ready`, the sequencer missed setup by 1.2 ps and hold by 4.8 ps at its ports and passed its clock slew (47.8 ps) and slew, and with the top of run 028 flat timing passed. Commits up to 6fd6cd5 built that flow: threshold-voltage swaps on the routed layout of every level and a clock trim of the partitions on the top (run 024), the sequencer's port balance on its routed tree (flow/lib/port_eco.tcl) and a strip of rows for the top's east port buffers (run 025), a wire-length bound in the top's repair stage (run 027) and margins on the top's port paths in its swap stage (run 028).

## RTL freeze

The RTL was frozen at commit 773183a. Later changes need a reason from a report, a review finding or a failing test. Commit a7073d0 changes the slice and the sequencer for two failing tests (doc/design_review.rst, rows V1 and V2): the slice keeps window clears in a queue apart from the slot records, and the sequencer answers a read of `ack_count` during the count RAM sweep with 0. Synthesized areas of that commit (flow synthesis before scan insertion, buffers included, run 029): `cqe_slice` 9,773.5 um2 in 67,327 cells and 3 SRAMs, `cqe_seq` 2,674.1 um2 in 16,497 cells and 5 SRAMs. The frozen RTL gave 9,455.8 um2 in 64,817 cells and 2,664.0 um2 in 16,495 cells; `cqe_top` has 677.2 um2 in 4,537 cells of its own. At 54% (slice) and 52% (sequencer) starting utilization, with 12 um channels and a ratio of 1.4:1, these give a die of about 414.9 x 296.3 um. The layout keeps the slices' 475 rows and is 417.15 x 294.57 um (122,880 um2, 1.42:1), within the goal of 123,000 um2. The derivation is in doc/plan.rst, RTL freeze.

The first plan sized the block at about 112,000 placed cells: slice about 20,000, sequencer about 22,000 and top about 10,000 of its own. Synthesis of the frozen RTL corrects them to about 60,000 (slice, whose 256 slot records and running heads are registers), 16,500 (sequencer) and 4,500 (top), about 280,300 cells in all before scan, tree and repair buffers (doc/plan.rst, Planned sizes). The slice's cell limit is twice its corrected size, 120,000.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Descriptors per 1,000 cycles (workload) | 1,000 | 1,000 | `make bench`, run `test=workload` |
| Entries per 1,000 cycles (workload) | 1,000 | 1,000 | same |
| Head latency, acknowledgment to entry | at most 14 cycles | 12 cycles | run `test=latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 with the clear queue of commit a7073d0 (29 of 30 / 19 of 20 on the frozen RTL, 26 of 30 / 18 of 20 before the tests of run 016); sequencer's own draw 28 of 30 / 19 of 20 (run 013) | `make mutants`, runs/016_bank_mutant_tests.rst, runs/029_clear_queue.rst |
| Line and branch coverage of the bench | at least 90% | 98.9% and 97.6% (99.5% and 98.5% on the frozen RTL) | `make coverage` |
| Descriptors per 1,000 cycles, slots reopened as their entries leave | 1,000 | 1,000 (995 on the frozen RTL) | run `test=design_review`, `prompt_reuse_desc_per_kcycle` |
| Ring read of `ack_count` during the count RAM sweep | 0 | 0 in 8 of 8 tries (the row's old count in 8 of 8 on the frozen RTL) | run `test=core_reset`, `sweep_read_stale` |
| No control output unknown after reset | none | none, at every level | `make reset-check` |
| Protocol model | no violation | none in 7 configurations | `make model`, doc/model_check.rst |
| Slice placed setup WNS at SS | no worse than -59 ps | -19.3 ps, scan controls free (16 banks, outline of run 008) | runs/014_slice_record_banks.rst |
| Sequencer placed setup WNS at SS | no worse than -59 ps | -1.1 ps, scan controls free (outline of run 008) | runs/013_sequencer_output_register.rst |
| Top placed setup WNS at SS (partition views) | no worse than -59 ps | -16.6 ps, the same with the scan controls held (partitions' tree-stage views, outline of run 015) | runs/015_top_floorplan.rst |
| Sequencer routed setup / hold (sign-off) | 0 / 0 | -4.9 ps at SS on 4 endpoints / -9.7 ps at FF on 27 (open); on the frozen RTL -1.2 ps on 2 / -4.8 ps on 7 (runs 025 and 026) | runs/029_clear_queue.rst, runs/026_fresh_clone.rst |
| Sequencer static IR drop | at most 1.0% (its share of 3%) | 0.53% | runs 026 and 029 |
| Sequencer DRC and router violations | none | 0 and 0 | runs 026 and 029 |
| Sequencer clock slew at TT | at most 60 ps | 85.6 ps on 69 pins (fails; 47.8 ps in run 026) | run 029 |
| Sequencer slew | at most 0.32 ns | 0.3487 ns on 3 pins (fails; passed in run 026) | run 029 |
| Slice routed | overflow 0, no router violation | 0 and 0, and 0 after the repair stage routed every net again | run 023 |
| Slice routed setup / hold (sign-off) | 0 / 0 | -4.7 ps at SS on 8 endpoints and output setup -14.4 ps on 2, both at scan chain 1's ends (open) / met (0.6 ps at FF); on the frozen RTL -8.7 ps on 4 / 0.8 ps (runs 024 to 026) | runs/029_clear_queue.rst, runs/024_vt_swap.rst |
| Slice static IR drop, DRC, LVS, slew, clock slew | at most 1.0%, none, clean, 0.32 ns, 60 ps | 0.50%, 0, clean, none over, 46.6 ps | run 029 |
| Clock insertion and spread of each partition alone | at most 595 ps and 100 ps | slice 422.7 ps and 64.6 ps, sequencer 278.0 ps and 67.1 ps at SS | `make clock-tree`, run 029 |
| Scan shift through every chain, routed levels | every chain passes | slice 4 of 4, sequencer 4 of 4 and the top's own 2 of 2 (run 029) | `make scan-sim-LEVEL SCAN_STAGE=6_final` |
| Top routed on the final partition views | overflow 0, no router violation | 0 and 0, and 0 after the repair stage routed every net again; sign-off setup +30.3 ps at SS, hold +10.1 ps at FF, and every check of the top's own passes, with `levels` and `record` open (run 029); with the frozen RTL, setup +31.0 ps and hold +0.56 ps (run 028) | runs/028_port_margins.rst, runs/029_clear_queue.rst |
| Slice cells at synthesis | at most 180,000 (1.5 x 120,000), buffers and ties aside | 67,327 in all with commit a7073d0 (64,817 in all and 60,806 besides buffers and ties with the frozen RTL, run 020) | run 029 |
| Start utilization, slice and sequencer | 54% and 52% | slice 55.5%, sequencer 51.7% with commit a7073d0 (53.96% and 51.6% with the frozen RTL); the floorplan check allows 2% either way | doc/plan.rst, RTL freeze, run 029 |
| Outline | about 1.4:1, channels at most 12 um, die at most 123,000 um2 | 417.15 x 294.57 um (122,880 um2, 1.42:1), channels 11.664 um by `make level-figures` | runs 020 to 023 |
| Insertion across the hierarchy | at most 595 ps, spread at most 100 ps | 588.2 ps and 80.9 ps at SS, 390.5 ps and 51.0 ps at FF (run 029); 580.0 ps and 83.6 ps at SS with the frozen RTL and the top of run 028 | `make clock-tree`, runs 028 and 029 |
| Flat timing across the levels | setup and hold 0 | run 029 fails: setup -1.1 ps at SS from `scan_in[14]` into `u_slice3`'s first chain flop, hold -1.5 ps at FF (func) and -5.7 ps (shift) from `cqe_ready` into the sequencer's output registers; shift at SS passes; every driver annotated but 3,547 in the named classes. With the frozen RTL and the top of run 028 it passed (setup +1.1 ps, hold +0.6 ps) | `make flat-timing`, runs 028 and 029 |
| Top static IR drop | at most 2% | 0.82% on VDD and 1.33% on VSS with each partition's current spread over its pins, 151.0 mW (run 029; 0.81% and 1.32%, 146.8 mW with the frozen RTL in run 028); the top's sign-off `ir` passes in run 029 | `make ir-spread`, runs/028_port_margins.rst, runs/029_clear_queue.rst |
| Slice abstract in its four placements (flat timing, by port group) | every group met | run 024: missed at `u_slice3`'s `scan_in` (-35.1 ps at SS, 264 ps of slew at its pin); in run 025 flat setup misses only at `u_slice1`'s `scan_out` (-0.3 ps, TNS -0.3 ps); the port group table was not written for run 025 (run 023: every group met, 9.8 ps and 6.7 ps) | doc/integration.rst (run 023), runs/025_port_balance.rst |
| SLVT share | at most 35% | 17.7% slice, 10.9% sequencer, 8.9% top (run 029) | `make level-figures`, run 029 |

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
| `make finish-slice`, `make finish-seq`, `make finish-top` | A level to its routed layout and GDS (the repair stage after routing runs on the levels in `REPAIR_LEVELS`, by default the slice and the top, and routes every net of a level in `REROUTE_LEVELS` again; the threshold-voltage swaps run on the levels in `VT_LEVELS`, by default all three, and the top's partition clock trim after them) |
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
