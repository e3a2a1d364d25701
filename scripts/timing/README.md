# Measurements across the levels

The sign-off command judges each level on its own. The scripts here measure what only shows across the levels: setup and hold of the whole hierarchy read flat, the clock tree from the top's `clk` port to every flop and SRAM clock pin, and the layout figures that the floorplan rests on. Each target exits non-zero where a limit is missed or a session is incomplete, and writes its reports under build/measure/.

## Running

You run the targets from the project root, through the Makefile or with `make -f scripts/measure.mk TARGET`. They read the routed results of every level, so you need each level's netlist, SPEF and database first.

| Target | Sessions | Reports |
|---|---|---|
| `flat-timing` | func and shift, each at slow and fast | build/measure/flat/ |
| `clock-tree` | the same four for the flat hierarchy, `cqe_slice` alone and `cqe_seq` alone | build/measure/clock/ |
| `level-figures` | one session over the three databases | build/measure/levels/ |

Each session writes NAME.rpt and NAME.log, and each target writes summary.rpt with one row a session. A row reads PASS, FAIL with the missed figures, or ERROR where a session stopped or a report section is missing.

| Variable | Default | Use |
|---|---|---|
| `TOP_RESULTS`, `SLICE_RESULTS`, `SEQ_RESULTS` | build/flow/LEVEL/results/asap7/LEVEL/base | results folder of each level |
| `MEASURE_STAGE` | 6_final | name of the .v, .spef and .odb files read |
| `MEASURE_CONSTRAINTS` | constraints | folder of the SDC files |
| `MEASURE_JOBS` | 2 | sessions at a time, one thread each, at most 4 |
| `MEASURE_MEMORY_GB` | 16 | virtual memory limit of a session |
| `MEASURE_TIMEOUT` | 3600 | time limit of a session in seconds |
| `CLOCK_SCOPES` | flat cqe_slice cqe_seq | clock tree runs, for example `cqe_seq` alone while the others are not routed |
| `INSERTION_LIMIT_PS` | 595 | clock insertion delay |
| `SPREAD_LIMIT_PS` | 100 | spread of `clk` arrivals |
| `SLVT_LIMIT_PCT` | 35 | SLVT share of each level |
| `CHANNEL_LIMIT_UM` | 12 | width of a plain channel between partitions |

For example, to check the sequencer's tree on its own:

    make -f scripts/measure.mk clock-tree CLOCK_SCOPES=cqe_seq

## Flat timing

A session reads the ASAP7 Liberty of one corner (SS for slow, FF for fast, in the L, R and SL flavours, with the SRAMs' typical view at both), the netlists of all three levels linked at `cqe_top`, the top's SPEF and each partition's SPEF under its instance path, and constraints/cqe_top.MODE.sdc with `::clock_tree_built` set. The report gives WNS, TNS and the count of violating endpoints for setup and hold, the unconstrained endpoints, the parasitic annotation and the three worst paths of each path group. Instance paths such as `u_slice2/` show where a path crosses between levels. A session fails where setup or hold WNS is negative, or where the parasitics are incomplete as described below.

The functional sessions also list, in the section `partition ports`, the worst path through each group of ports: the block's own ports by name, each slice's ports by interface and direction, and the sequencer's also by the slice that a packed bit belongs to. The slow session gives setup and the fast one hold, the checks that the port budgets are judged by. Each row gives the group's pin count, the worst slack, the endpoint, and the delay of the top's wiring on that path: from the last pin inside the sending partition (or the block's input port, or a top register) to the first pin inside the receiving one (or the block's output port, or a top register), the top's repeaters included. A group with no constrained path reads `none`. The shift sessions state that the section was not measured in their mode. Each group takes about 3 s, which adds about 6 minutes to each functional session.

### Parasitics across the levels

The top's SPEF is read first. Each partition's SPEF is then read under its instance path, and OpenSTA joins the wire of every partition port net to the top's net on the same port. Read in the other order, the top's file would replace the partition side of those nets.

Under an instance path, OpenSTA drops the coupling caps at a partition's port nodes, while it grounds every other coupling cap. Before the sessions start, sessions.sh therefore copies each partition SPEF with ground caps in place of the coupling caps at a net's own ports (ground_port_coupling.awk), and the sessions read these copies from the spef folder of the run. On the routed views at the time of writing, this restored 1.6 fF over 152 ports of `cqe_slice` and 27.7 fF over 406 ports of `cqe_seq`, up to 3.2 fF on `ctx_ready[1]`. Without the copies, 496 of the 1,631 boundary nets were short of wire. The same copies serve the flat clock tree sessions.

Any warning from the SPEF reader stops a session. After timing, `report_parasitic_annotation -report_unannotated` is parsed line by line, and each unannotated driver is put in one of two classes that carry no wire:

| Class | Driver | Why it has no parasitics |
|---|---|---|
| `unconnected` | output pin without a net, such as the `clkload*` cells that CTS leaves as dummy loads | there is no wire to extract |
| `no_load` | output on a net without a load, such as `rd_out[31:24]` of the slice's `u_conn.u_macro` | the router leaves the net unrouted, so the SPEF has no entry |

The parasitics section counts each class by level, and the "unannotated drivers" section lists every driver of each class. The session fails on any unannotated driver outside these classes, on any partially annotated driver, and on any boundary net whose wire in the timer differs from the sum of the totals of the top's net and of each partition port net on it in the original SPEF files. The summary gives the sum of these faults in its parasitics column.

## Clock tree

The insertion delay of a sink is the arrival of its active clock edge, propagated from the clock port, with the SDC's derates removed. The limits cover the tree's own delay, and on-chip variation is left to the path budgets. The flat run measures from the top's `clk` and `ring_clk` ports and lists each level's sinks in a row of their own, so the `cqe_top` row gives the top's registers alone. The runs of a partition alone read its own netlist, SPEF and SDC and measure from its own clock ports.

`clk` is judged on insertion and on spread (latest minus earliest sink). `ring_clk` is judged on insertion only. A sink that no clock reaches, or that two clocks reach, fails the run.

The SDCs set no transition limit on clock paths, so clock slew is not measured here. A run fails if any SDC in the constraints folder sets `set_max_transition -clock_path`, so that such a limit cannot go unchecked.

## Level figures

Utilization counts standard cells with taps, without fill and decap, plus macros (the partitions, at the top), over the core area. It is reported next to the planned starting figure and is not judged. The SLVT share counts the `*_ASAP7_75t_SL` cells among all standard cells without taps, fill and decap. At the top, each gap between two partitions that face each other is measured. A gap without placement rows is a plain channel and is judged against the channel limit. A gap with rows, such as the middle strip, is reported as a strip and not judged.

## Known limits

In shift, OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register unclocked. Both timing scripts therefore release `test_mode` from case analysis in shift. `test_mode` drives only the clock gates' SE pins, so the only change is that the gates' enables are checked as in func.

A flat session of the placed levels took 7 to 10 GB and 3 to 11 minutes. With an unbuffered clock net at the top, as in a placed top without a tree, a session ran out of memory at 14 GB.

The boundary check covers the nets at partition ports only. A net inside one level relies on the reader's warnings and on the annotation report. The check matches SPEF names to ports after dropping their escapes, so a port named with an escaped bracket would meet the bus bit of the same name.

The copies of the partition SPEFs take about as much disk as the originals while a run lasts, and sessions.sh removes them when it ends.
