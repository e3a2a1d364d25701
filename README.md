# Bamburgh-CQE

Bamburgh-CQE is the multipath completion queue engine of one port of a 400G RDMA NIC, in ASAP7 at 850 MHz. Packet descriptors arrive out of order over several paths on the west edge, write acknowledgments arrive on the east edge, and a 256-bit completion entry leaves on the east edge once all of a message's packets have arrived, all of its writes are acknowledged and every earlier message on its connection has posted. The block is built as three levels: four copies of the hardened tracker slice `cqe_slice`, the hardened sequencer `cqe_seq`, and the top `cqe_top` with the distributor, 17 SRAM macros in all.

<img src="runs/cqe_top_route.png" alt="Routed top" width="480">

*The routed top of the release run 023, the flow's final report image: slices 0 and 1 (R0) above the middle strip of top logic, slices 2 and 3 (MX) below it, the sequencer along the east edge and the west strip with the distributor, under the top's M7 to M9 power grid, whose M8 and M9 straps cover most of the picture.*

## Release 1.0

Release 1.0 is the layout of the release run 023 (runs/023_release.rst): one `make signoff` from a fresh clone of commit c0f6a85 with an empty build folder, at pinned thread counts, on 2026-12-26 from 06:19 to 10:58 UTC (4 h 38 min, `make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7`). Commits up to f106678 change only measurement reports, how `make signoff` reads each level's verdict, and documents. doc/integration.rst describes this release. The sign-off command read OPEN at every level of it.

## State of the current commit

The design is **not signed off**. The partitions were laid out again in run 035 (runs/035_register_measure.rst), from a fresh clone with an empty build folder, with the flow of commit 0d90df4; commits after it change no stage's result. The sequencer reads SIGNOFF PASS on its layout. The slice reads SIGNOFF OPEN on `slack` and `record` alone: hold -2.25 ps at FF on one endpoint in both modes, `scan_in[0]` into the first flop of scan chain 0. The top has not been built on partitions that went through the hold repair stage, so neither the top's sign-off nor flat timing, the clock tree check across the hierarchy, the top's scan shift or the top's drop has run on them. No run of `make signoff` at the current flow has ended.

Each level's last finished layout, and what ran on it:

| Level | Last finished layout | Sign-off command | Project's own checks |
|---|---|---|---|
| `cqe_slice` | run 035: commit 028ea1e with the flow of commit 0d90df4 | SIGNOFF OPEN on `slack` and `record` (`signoff run signoff/cqe_slice.toml`): setup +1.47 ps at SS, hold -2.25 ps at FF on 1 endpoint in both modes; the other 25 checks pass | scan shift through its 4 chains passes |
| `cqe_seq` | run 035, as the slice | SIGNOFF PASS (`signoff run signoff/cqe_seq.toml`): setup +0.69 ps at SS, hold +0.47 ps at FF in both modes, the figures recorded in runs/signoff.csv | scan shift through its 4 chains passes |
| `cqe_top` | run 030: commit 3e50903, on that run's partitions, which had no hold repair stage | SIGNOFF OPEN on `levels` and `record`: setup +31.2 ps at SS, output setup +34.5 ps, hold +6.9 ps at FF, drop 1.76%, clock slew 48.3 ps, LVS and DRC pass | flat timing fails on hold (-3.1 ps at FF in the functional mode and -8.3 ps in shift, on 3 endpoints from `wack_data` into the sequencer's write acknowledgment skid; setup +0.4 ps); the clock tree passes (579.3 ps insertion and 74.1 ps spread at SS); scan shift of the top's own 2 chains, the top's drop with spread partition currents (0.81% on VDD, 1.32% on VSS), the level figures and the top's floorplan check pass |

The four-state reset check (`make reset-check`) simulates the RTL and passes in every landing's `make ci`.

The hold repair stage (flow/lib/hold_eco.tcl, `HOLD_LEVELS`) runs last on the final layout of both partitions, one round, timed as sign-off times it: slower threshold flavours, smaller drives and delay cells on the paths of the endpoints under 3 ps of hold at FF (21 ps from `wack_valid` and `wack_data`, which flat timing reads tighter), within a setup floor at SS; then, at an endpoint still expected under 0 ps, the drive or flavour of its own register that gains it most hold, each variant measured one corner a figure. Every script of the flow's ECO stages runs in it; none is kept outside it.

The open rows of `signoff/pending`:

| Row | Latest figure | What limits it |
|---|---|---|
| `cqe_slice:slack` | hold -2.25 ps at FF on 1 endpoint; setup +1.47 ps at SS (run 035) | `scan_in[0]` into the first flop of chain 0, with 8.6 ps of setup at SS against the hold stage's 5 ps floor on scan input paths; the register that the port delays count from moved with the stage's register changes, which cost the path 1.2 ps |
| `cqe_top:levels` | the slice's run is OPEN; the top has not been built on partitions with the hold repair stage | the row above |
| `flat_timing` | hold -3.1 ps at FF (func) and -8.3 ps (shift) on 3 endpoints; setup +0.4 ps (run 030, on partitions without the hold repair stage) | `wack_data` into the sequencer's write acknowledgment skid; run 035's sequencer keeps at least 21 ps of hold there on its own, but flat timing has not run on it |
| `cqe_slice:record`, `cqe_top:record` | not clean enough to record; the sequencer's figures are recorded (run 032, equal in run 035) | the rows above |

Runs 026 to 028 describe layouts of the frozen RTL, run 029 that of commit a7073d0, and runs 030 to 035 that of commit 23cda46's RTL.

## RTL freeze

The RTL was frozen at commit 773183a. Later changes need a reason from a report, a review finding or a failing test. Commit a7073d0 changes the slice and the sequencer for two failing tests (doc/design_review.rst, rows V1 and V2): the slice keeps window clears in a queue apart from the slot records, and the sequencer answers a read of `ack_count` during the count RAM sweep with 0. Commit 23cda46 takes the last window work out of the slot records: no post is made while the queue is full, so no clear stays in a record and no descriptor waits for one. Synthesized areas of commit 23cda46 (flow synthesis before scan insertion, buffers included, run 030): `cqe_slice` 9,464.0 um2 in 67,265 cells and 3 SRAMs, `cqe_seq` 2,674.1 um2 in 16,497 cells and 5 SRAMs; commit a7073d0 gave 9,773.5 um2 in 67,327 cells for the slice (run 029). The frozen RTL gave 9,455.8 um2 in 64,817 cells and 2,664.0 um2 in 16,495 cells; `cqe_top` has 677.2 um2 in 4,537 cells of its own. At 54% (slice) and 52% (sequencer) starting utilization, with 12 um channels and a ratio of 1.4:1, these give a die of about 414.9 x 296.3 um. The layout keeps the slices' 475 rows and is 417.15 x 294.57 um (122,880 um2, 1.42:1), within the goal of 123,000 um2. The derivation is in doc/plan.rst, RTL freeze.

The first plan sized the block at about 112,000 placed cells: slice about 20,000, sequencer about 22,000 and top about 10,000 of its own. Synthesis of the frozen RTL corrects them to about 60,000 (slice, whose 256 slot records and running heads are registers), 16,500 (sequencer) and 4,500 (top), about 280,300 cells in all before scan, tree and repair buffers (doc/plan.rst, Planned sizes). The slice's cell limit is twice its corrected size, 120,000.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Descriptors per 1,000 cycles (workload) | 1,000 | 1,000 | `make bench`, run `test=workload` |
| Entries per 1,000 cycles (workload) | 1,000 | 1,000 | same |
| Head latency, acknowledgment to entry | at most 14 cycles | 12 cycles | run `test=latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 with commit 23cda46; sequencer's own draw 28 of 30 / 19 of 20 (run 013) | `make mutants`, runs/030_clear_stall.rst |
| Line and branch coverage of the bench | at least 90% | 99.5% and 98.5% with commit 23cda46 | `make coverage` |
| Descriptors per 1,000 cycles, slots reopened as their entries leave | 1,000 | 1,000 | run `test=design_review`, `prompt_reuse_desc_per_kcycle` |
| Ring read of `ack_count` during the count RAM sweep | 0 | 0 in 8 of 8 tries | run `test=core_reset`, `sweep_read_stale` |
| No control output unknown after reset | none | none, at every level | `make reset-check` |
| Protocol model | no violation | none in 7 configurations | `make model`, doc/model_check.rst |
| Slice placed setup WNS at SS | no worse than -59 ps | -19.3 ps, scan controls free (16 banks, outline of run 008) | runs/014_slice_record_banks.rst |
| Sequencer placed setup WNS at SS | no worse than -59 ps | -1.1 ps, scan controls free (outline of run 008) | runs/013_sequencer_output_register.rst |
| Top placed setup WNS at SS (partition views) | no worse than -59 ps | -16.6 ps, the same with the scan controls held (partitions' tree-stage views, outline of run 015) | runs/015_top_floorplan.rst |
| Sequencer routed setup / hold (sign-off) | 0 / 0 | +0.69 ps at SS / +0.47 ps at FF (met, run 035, as in run 032) | runs/035_register_measure.rst |
| Sequencer static IR drop | at most 1.0% (its share of 3%) | 0.53% | run 035 |
| Sequencer DRC and router violations | none | 0 and 0 | run 035 |
| Sequencer clock slew at TT | at most 60 ps | 49.0 ps | run 035 |
| Sequencer slew | at most 0.32 ns | 0.2999 ns at worst (SS) | run 035 |
| Slice routed | overflow 0, no router violation | 0 and 0 | run 035 |
| Slice routed setup / hold (sign-off) | 0 / 0 | +1.47 ps at SS / -2.25 ps at FF on 1 endpoint, `scan_in[0]` into the first flop of chain 0 (open, run 035) | runs/035_register_measure.rst |
| Slice static IR drop, DRC, LVS, slew, clock slew | at most 1.0%, none, clean, 0.32 ns, 60 ps | 0.45%, 0, clean, none over (0.3163 ns at worst), 57.3 ps | run 035 |
| Clock insertion and spread of each partition alone | at most 595 ps and 100 ps | slice 414.6 ps and 66.2 ps, sequencer 261.3 ps and 54.2 ps at SS (run 030; not run on run 035's partitions) | `make clock-tree`, run 030 |
| Scan shift through every chain, routed levels | every chain passes | slice 4 of 4 and sequencer 4 of 4 (run 035); the top's own 2 of 2 (run 030) | `make scan-sim-LEVEL SCAN_STAGE=6_final` |
| Top routed on the final partition views | overflow 0, no router violation | 0 and 0, and 0 after the repair stage routed every net again; sign-off setup +31.2 ps at SS, hold +6.9 ps at FF, and every check of the top's own passes, with `levels` and `record` open (run 030, on partitions without the hold repair stage; not built on run 035's) | runs/030_clear_stall.rst |
| Slice cells at synthesis | at most 180,000 (1.5 x 120,000), buffers and ties aside | 67,265 in all with commit 23cda46 | run 030 |
| Start utilization, slice and sequencer | 54% and 52% | slice 54.0%, sequencer 51.7% with commit 23cda46; the floorplan check allows 2% either way | doc/plan.rst, RTL freeze, run 030 |
| Outline | about 1.4:1, channels at most 12 um, die at most 123,000 um2 | 417.15 x 294.57 um (122,880 um2, 1.42:1), channels 11.664 um by `make level-figures` | runs 020 to 023 |
| Insertion across the hierarchy | at most 595 ps, spread at most 100 ps | 579.3 ps and 74.1 ps at SS, 398.9 ps and 69.3 ps at FF (run 030; not run on run 035's partitions) | `make clock-tree`, run 030 |
| Flat timing across the levels | setup and hold 0 | fails on hold: -3.1 ps at FF (func) and -8.3 ps (shift) on 3 endpoints from `wack_data` into the sequencer's write acknowledgment skid; setup +0.4 ps at SS (run 030; not run on run 035's partitions) | `make flat-timing`, run 030 |
| Top static IR drop | at most 2% | 0.81% on VDD and 1.32% on VSS with each partition's current spread over its pins, 148.1 mW; the top's sign-off `ir` passes (1.76%) (run 030) | `make ir-spread`, runs/030_clear_stall.rst |
| Slice abstract in its four placements (flat timing, by port group) | every group met | run 024: missed at `u_slice3`'s `scan_in` (-35.1 ps at SS, 264 ps of slew at its pin); in run 025 flat setup misses only at `u_slice1`'s `scan_out` (-0.3 ps, TNS -0.3 ps); the port group table was not written for run 025 (run 023: every group met, 9.8 ps and 6.7 ps) | doc/integration.rst (run 023), runs/025_port_balance.rst |
| SLVT share | at most 35% | 16.1% slice, 11.4% sequencer, 8.4% top (run 030; not run on run 035's partitions) | `make level-figures`, run 030 |

Directed tests for the races that the bench did not reach were added in runs 009 and 016. The case `completed_twice` (`test=cases`) opens one MSN in two slots of a slice, completes both ahead of the head and reads `window_errors` as 1, so a slice whose window error count never counts fails it. Two mutants of the top's draw survive, and run 016 gives the reason why neither can show at a port: a ready flag that a post does not clear (a ready record is always picked before it can post) and the gate enable of `d1_same_slot` in the slice. The sequencer's own draw leaves one control survivor in its bank queue (run 013).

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
| `make finish-slice`, `make finish-seq`, `make finish-top` | A level to its routed layout and GDS (the repair stage after routing runs on the levels in `REPAIR_LEVELS`, by default the slice and the top, and routes every net of a level in `REROUTE_LEVELS` again; the threshold-voltage swaps run on the levels in `VT_LEVELS`, by default all three, and the top's partition clock trim after them; the hold repair stage, timed as sign-off times, runs last on the levels in `HOLD_LEVELS`, by default the slice and the sequencer, for one round, and runs again, up to four times, where the detailed router finds no access to a pin; a build folder's first run of it routes again the nets of the pins listed in `flow/hold_access`) |
| `make views-top` | The top's own LEF and Liberty at SS, TT and FF, each corner in a session of its own |
| `make handoff` | Every level to GDS, with LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin orders, the integration notes and the flat timing and clock tree reports in `build/handoff` |
| `make pin-orders` | Each level's pins in order along each edge, from its routed layout, checked against its abstract |
| `make pin-order-doc PIN_ORDER_RUNS=...`, `make port-slack-doc PORT_SLACK_RUNS=...` | The generated blocks of doc/integration.rst: the pin listings, and the port slack tables from the flat run's functional reports |
| `make signoff` | Every level rebuilt and signed off: the two partitions' sign-offs while the top is built (side by side, or one after the other with `SIGNOFF_RECORD=1`, which also writes each level's figures to runs/signoff.csv), then the reset check and the partitions' scan shift; once the top's views are written, the top's sign-off beside `make handoff` (with flat timing and the clock tree), the top's scan shift and drop, the level figures and the top's placed floorplan check. It fails unless every level reads SIGNOFF PASS and every check passes. No run of it at the current flow has ended: run 035's partitions took 5 h 24 min from a fresh clone (`make views-slice FLOW_CORES=10` beside `make views-seq FLOW_CORES=5`), and run 030's top 2 h 16 min more to the end of its sign-off |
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
| `runs/` | Run table, run records, layout pictures and `signoff.csv`, the figures that `signoff run ... --record` wrote for the sequencer in run 032 |
