# Top drop with spread partition currents

The sign-off run hands each partition's current to PSM as one instance. PSM ties all of that instance's supply pin shapes to a single node through links of 1 mOhm and feeds the current in at the middle of each shape, so the drop report shows one node per partition at its centre, and the M6 to M7 vias next to that centre carry the most current. The layout feeds each partition along the whole length of its M6 pins instead. `make ir-spread` solves the top's static drop on VDD and VSS again with each partition's current spread along its pins, and adds each partition's own drop at the place where the top delivers it.

## Running

From the project root, through the Makefile or with `make -f scripts/ir/ir.mk ir-spread`. The target needs the final database, SDC and SPEF of the top and of both partitions, the partitions' typical Liberty views, signoff/cqe_top.toml and, unless the own drops are given, the partitions' sign-off reports. It writes report.rpt and a log of each session under build/ir_dev/, and exits non-zero with a FAIL line when a limit is missed or an input is missing or does not parse.

| Variable | Default | Use |
|---|---|---|
| `IR_FLOW` | build/flow | flow work folder; `IR_TOP_RESULTS`, `IR_SLICE_RESULTS` and `IR_SEQ_RESULTS` name each level's results folder under it |
| `IR_CONFIG` | signoff/cqe_top.toml | bump points, from `[power]` `sources.VDD` and `sources.VSS` |
| `IR_FINAL_PRE` | flow/cqe_top/final_pre.tcl | M8 and M9 resistance, on top of the platform's setRC.tcl |
| `IR_MODEL` | spread | `spread`, or `concentrated` for one node per partition as in sign-off |
| `IR_SPREAD` | uniform | `uniform` (power by pin length) or `layout` (power of the cells under each stretch of pin) |
| `IR_SINK_PITCH_UM` | 1.35 | largest distance between two current sinks along a pin |
| `IR_PARTITION_POWER` | signoff | `signoff` (`power_mw` of its sign-off report) or `layout` (report_power in the partition's own session) |
| `IR_SLICE_OWN_DROP_PCT`, `IR_SEQ_OWN_DROP_PCT` | empty, empty | drop of each partition's own grid on both rails; empty reads the level's sign-off report |
| `IR_TOP_LIMIT_PCT`, `IR_TOTAL_LIMIT_PCT` | 2, 3 | limit of the top's grid and of the top plus a partition |
| `IR_OUT`, `IR_POWER_OUT` | build/ir_dev, IR_OUT/power | reports; partition power files, shared between runs |
| `IR_THREADS`, `IR_TIMEOUT` | 2, 3600 | threads and time limit of each session |

For example, the sign-off model on the sign-off powers:

    make -f scripts/ir/ir.mk ir-spread IR_MODEL=concentrated IR_PARTITION_POWER=signoff IR_OUT=build/ir_dev/concentrated

## Method

Each partition gets a session of its own (partition_power.tcl) on its 6_final.odb, 6_final.sdc and 6_final.spef with the typical Liberty of the L, R and SL cells and of its SRAMs, and `report_power` with OpenSTA's default activity, as the flow's final report runs it. The session also writes a map of where that power sits along the supply pins: each cell's power is spread over its box, split between the pin rows whose half pitch band the box covers, and along each row in bins of `IR_MAP_BIN_UM`. A partition without a given own drop also solves its own grid with every supply pin as an ideal source, which serves when its sign-off report is missing or was made on another layout. The session is skipped while its files are newer than the layout and the script.

The top session (spread_drop.tcl) reads the top's 6_final.odb, SDC and SPEF with the typical Liberty, takes the top's own cells from OpenSTA with the default activity, and refuses an abstract that carries power in Liberty, since PSM would add it to the partition's figure. It sets the metal resistance as the flow's final report does and writes the bump points as zero size sources at 0.7 V on VDD and 0 V on VSS. A point that does not lie on a shape of its own rail on the rail's top layer fails the run, since PSM would feed the nearest node of any shape instead.

In the spread model the session disconnects each partition from VDD and VSS, copies its pin shapes into the top as wires of the same net, so the metal that the M7 vias land on stays, and places a small sink cell on the pin at least every `IR_SINK_PITCH_UM`. Each sink takes a share of the partition's power, by length or from the map. The sink cells are read from a LEF file written on the fly, because masters made straight in odb crash the timing network. PSM then solves each rail from the bump points. The run fails on any PSM warning, a rail PSM does not report as connected, a total power that differs from the sum of the inputs, or a sink missing from the voltage file.

The report gives the worst drop of each rail with its place, and for each partition the worst and mean drop over its sinks, its own drop and their sum. The top's limit applies to the worst drop of either rail, the total limit to each partition's sum.

## Known limits

- The default activity of `report_power` is far above the workload: 72.7 mW for the slice against 28.2 mW in its sign-off run, 35.1 mW against 31.4 mW for the sequencer. The drop scales with it. `IR_PARTITION_POWER=signoff` uses the sign-off figures, checked against the digest of the layout they were made on.
- The own drop is taken at the power of its own sign-off run (0.39% and 0.41% for the slice, 0.53% for the sequencer, run 020) and is not rescaled to the power used at the top, except when it comes from the partition session's own solve.
- The pins stand alone in the spread model: the partition's grid below M6, which would share current between rows, is left out, and the own drop is added at each partition's worst point rather than solved with the top's voltages at its pins.
- The map puts each cell's power on the rows above it. A macro's current reaches the rows through the partition's grid, which may spread it further.
- A source of zero size feeds the grid at the one M9 node nearest the point. The sign-off run reads the same points but how it shapes the bumps is not known here; with the sign-off powers, the concentrated model gives 3.86% on VDD and 3.35% on VSS against sign-off's 4.06% and 3.67% on the run 019 layouts.
