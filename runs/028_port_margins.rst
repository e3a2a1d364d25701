028 Port margins in the top's swap stage, and the sequencer's port windows
=========================================================================

Trials on the working build of runs 025 and 027 (the slice of run 024,
the sequencer of run 025, the top of run 027), on 2026-12-27: the top's
swap stage with margins on its port paths, which closes flat timing and
lands, and two ways of mending the sequencer's port hold, which do not
land. None of it is a fresh-clone run.

Commands, each stage through ORFS's ``run`` target in the level's own
work folder with the variables that flow/flow.mk passes, at 4 threads::

    # top: swap stage on run 027's repaired layout, then trim and finish
    make -C $FLOW_HOME DESIGN_CONFIG=flow/cqe_top/config.mk WORK_HOME=build/flow/cqe_top NUM_CORES=4 \
      run RUN_SCRIPT=flow/lib/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt VT_SOURCE=5_4_eco.odb \
      VT_PORT_SETUP_MARGIN=25 VT_PORT_HOLD_MARGIN=8
    ... run RUN_SCRIPT=flow/lib/tap_trim.tcl RUN_LOG_NAME_STEM=5_6_tap
    ... clean_finish finish
    signoff run signoff/cqe_top.toml -j 3 --only electrical,slack --out build/signoff/top028
    signoff run signoff/cqe_top.toml -j 8 --out build/signoff/top028_full
    make flat-timing
    make clock-tree SEQ_RESULTS=<copy of run 025's sequencer results>
    make scan-sim-top SCAN_STAGE=6_final

Flat timing and the top's own run
---------------------------------

Run 027's flat timing failed setup at ``scan_out[14]`` (-13.2 ps at SS)
and hold at ``desc_data[70]`` into ``u_dist.held_data[70]`` (-0.8 ps at
FF, -3.3 ps in shift), while the top's own sign-off passed both paths
(+4.9 and +0.3 ps). The two runs were compared on those paths.

``scan_out[14]`` (SS, functional mode). The top's run takes the slice's
scan output from its view: ``u_slice3/scan_out[2]`` at 751.1 ps and the
top's first buffer, ``place3178``, switching at 798.1 ps. Flat timing
follows the slice's own wires: its last repeater switches at 744.6 ps
and drives 36.0 ps of wire across the slice's edge (109 ps of slew at
``place3178/A``), so that ``place3178`` switches at 820.8 ps, 22.7 ps
later than in the top's run. The capture side differs by 5 ps the other
way. The path then runs through the top's strip of port buffers, three
BUFx4 in R (173 ps at SS), which the swap stage left alone since the
top's own run passed it.

``desc_data[70]`` (FF). The top's run counts the input from its own
reference register, ``u_dist.g_slice[3].u_buffer.tail_data[38]``, which
shares the top's trunk with ``u_dist``'s registers. Flat timing's
reference register, nearest the whole block's mean arrival, is a slice
flop (``u_slice1/g_bank[3].u_bank/g_head[10].value[5]`` in the
functional mode), and shares less of the tree with the capture. The
top's hold slack on the path, +0.3 ps, read 1.1 ps less in flat timing
(3.6 ps less in shift). The same way, flat setup on ``desc_data`` into
``u_dist``'s slice buffers was 1.3 ps against the top's 6.4 ps.

The fix gives the top's swap stage (flow/lib/vt_swap.tcl) margins on its
port paths, the paths that start at an input port or end at an output
port: VT_PORT_SETUP_MARGIN and VT_PORT_HOLD_MARGIN, 25 ps and 8 ps for
the top in flow/flow.mk, over the stage's targets (5 ps setup, 10 ps
hold), with the same margins in the guard that keeps the other check
of a swapped cell. Endpoints of other paths are taken as before, below
zero, so the slice and the sequencer, with no margins, swap exactly as
in run 025. The stage's settings are part of its inputs' digest
(``.vt_settings`` in the level's results), so that a change of margin
runs the stage again.

The stage's report, on run 027's repaired top:

.. list-table::
   :header-rows: 1

   * - Swap stage of the top
     - Run 027
     - Run 028
   * - Setup WNS / TNS at SS after the stage
     - +4.9 / 0 ps
     - +31.0 / 0 ps
   * - Hold WNS at FF after the stage
     - +0.4 ps
     - +1.2 ps
   * - Swaps
     - not recorded
     - 186: 37 faster (among them ``scan_out_14__drive_repeat2`` and ``3``, R to L, 15.1 and 15.5 ps each), 149 slower (``input107``, L to R, +3.9 ps of hold at ``desc_data[70]``)

Sign-off of that top, ``--only electrical,slack``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    figures: period_ns=1.176 setup_slack_ns=0.031037 hold_slack_ns=0.00056

``make flat-timing`` with this top and the partitions of runs 024 and
025 (build/exp028 holds the reports):

.. list-table::
   :header-rows: 1

   * - Session
     - Run 027
     - Run 028
   * - func, slow: setup WNS
     - -13.2 ps (``scan_out[14]``)
     - +1.1 ps (``u_seq``, ``read_slice[1]`` to ``lookup_data[21]``)
   * - func, fast: hold WNS
     - -0.8 ps
     - +0.6 ps (``u_dist.g_slice[0].u_buffer.full`` to ``out_data[66]``)
   * - shift, fast: hold WNS
     - -3.3 ps
     - +0.6 ps
   * - shift, slow
     - passes
     - passes (setup +556.1 ps, hold +13.0 ps)
   * - result
     - 1 of 4 sessions pass
     - 4 of 4 pass

``scan_out[14]`` now has 15.8 ps of setup in flat timing, and
``desc_*`` into the top 27.6 ps. Every driver is annotated but the 3,417
of the named classes, as before. The pending row ``flat_timing`` goes.
The worst flat setup path now lies inside the sequencer (1.1 ps, as in
the sequencer's own sign-off of run 025) and the worst flat hold path
inside the top (0.6 ps; the top's own sign-off reads +0.56 ps): both
pass, with little to spare.

A whole sign-off run of that top (``signoff run signoff/cqe_top.toml -j
8``, 05:08 to 06:06 UTC, with the partitions of runs 024 and 025)::

    SIGNOFF OPEN cqe_top (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults
    PASS  lvs          7 of 7 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 3450 s

Every check of the top passes but ``levels``, which is open on the
slice's and the sequencer's own runs, and ``record``. On the same three
layouts, ``make clock-tree`` passes with the figures of run 027 (580.0
ps insertion and 83.6 ps spread at SS, 399.0 and 63.6 ps at FF; a swap
changes no clock net), ``make level-figures`` passes (SLVT share 8.6% at
the top, 18.6% slice, 11.0% sequencer), and ``make scan-sim-top
SCAN_STAGE=6_final`` shifts through every chain of the top (SCAN SHIFT
PASS).

``make ir-spread`` passes too: 0.81% on VDD and 1.32% on VSS at the
top with each partition's current spread over its supply pins, 1.86% at
worst with the sequencer's own drop, 146.8 mW in all (2.36 mW in the
top's own cells), as in run 025.

Sequencer: endpoints below the target in the swap stage
--------------------------------------------------------

The swap stage took only endpoints below zero, while its targets are 10
ps of setup and hold on the sequencer. A trial took every endpoint below
its target instead (771 swaps on the sequencer's layout of run 025,
against 32 before). Sign-off of that sequencer::

    setup/func/SS  passes
    hold/func/FF   -0.00632 ns, ctx_valid[2] to u_release.g_ctx[2].u_ctx_skid.write_pointer$_SDFFE_PN0P_/D; 10 of 10381 endpoints miss, by 0.03171 ns in all

Setup passes (run 025: -1.2 ps on 2 endpoints), and every hold endpoint
from a port reads 1.5 ps worse: the reference register that sign-off
picks nearest the mean arrival is now
``u_release.g_bank[0].u_queue.g_entry[0].stored_data[11]`` instead of
``u_release.u_fifo.show_first[5]``, and the port budgets count from it.
The trial does not land, and the swap stage keeps its selection below
zero for levels without port margins.

Sequencer: hold cells at the port registers, with wider windows
----------------------------------------------------------------

Timed as sign-off does (one corner loaded, sign-off's SPEF), the write
pointer of ``ctx_valid[2]`` has two paths from its port: the hold path
through ``input444``, an AOI21 in R (``_25744_``), an OR3 in R
(``_25745_``) and an inverter in R, and the setup path through
``input444``, an AND3 in SL, a hold buffer ``hold8738`` (BUFx2 in R) and
the same OR3 and inverter. The R cells are slow at SS against FF: the OR3
takes 46.9 ps at SS and 10.9 ps at FF, the inverter 15.7 and 4.7 ps, the
hold buffer 33.4 ps at SS. A faster flavour on them gains several times
more setup at SS than it costs hold at FF, more than a delay cell costs
(four to five times, on these registers), so the window can be widened
first and then filled with a hold cell.

A trial stage did that on the routed port balance of run 025, timed on
its own extracted wires (flow/lib/port_eco.tcl in a mode that balances
nothing, as a stage of its own after the port balance; the script is
kept in the working build, build/exp028, and does not land): each port
data input below 0 ps of hold at FF in the stage's timing, 20 on the
sequencer, gets a hold cell of its own sized toward 5 ps while setup
keeps 10 ps; where setup stops the cell short, faster flavours on the
endpoint's worst setup and hold paths widen the window (a swap stays
where setup gains at least three times what hold loses) and the cell is
sized again, the swaps going back where the register ends no better. In
the stage's timing, which reads these registers below sign-off (the
write pointer: setup -1.0 ps and hold -9.6 ps, against +4.4 and -4.8 ps
at sign-off; ``rr_full[1]``: hold -8.6 ps against -2.3 ps), the write
pointer's window
went from -10.6 ps (setup plus hold) to +22.5 ps with the hold buffer in
SL, the OR3 in SL and the inverter in L, and its hold cell (BUFx2 in R)
left it at setup +10.8 ps and hold -2.0 ps; 17 cells in all.

The stage did not run through. After its detailed route (0 violations),
four nets on ``rr_full[1]``'s paths (``_11263_``, ``net1012``,
``net715``, ``net8571``) read as unrouted. Each touches the AOI21
``_24499_``, which the widening swapped to L and took back, or the
buffer ``input716``, which it tried and took back at once. Routing them
again from a new global route, with their wires taken off, left them so
in two runs (07:20 and 08:31 UTC). An earlier form also left
the port net ``rr_valid[1]`` unrouted, where the widening had swapped a
cell on the port's net; cells on a port's net were then left out of the
widening. No sign-off of this trial was reached, and the stage does not
land: flow/lib/port_eco.tcl stays as in run 025. The write pointer's
window, and the flavour ratios that widen it, stand as the next step.

What lands
----------

Commit 6fd6cd5: the port margins of the swap stage (flow/lib/vt_swap.tcl,
and VT_PORT_SETUP_MARGIN_top and VT_PORT_HOLD_MARGIN_top in
flow/flow.mk), and the stage's settings in its inputs' digest. The
pending row ``flat_timing`` goes. The trials on the sequencer do not
land; their scripts stay in the working build. Every figure above is on
the working build's layouts, built stage by stage with the committed
scripts; no fresh-clone run of the commit has been made.
