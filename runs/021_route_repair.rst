021 Repair after routing, top wires into partition pins, clock balance
======================================================================

This run takes the open rows of run 020 at three causes: the repair
stage after routing, the top's wires into partition pins, and the
balance of the partitions' clocks at the top. The sequencer is repaired
after routing and signed off again, and the top is built again from
synthesis on the sequencer's new views and signed off. The slice keeps
its layout of run 020, since its repair did not route clean; its
sign-off of run 020 stands.

Commands (commits bbfcd37 to 9561d77; the repair stage of each
partition was started directly on its work folder, then recorded as
done, with the same script that the flow runs)::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/cqe_seq/config.mk WORK_HOME=build/flow/cqe_seq \
      NUM_CORES=4 DONT_USE_CELLS='...' run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
    make -C $FLOW_HOME DESIGN_CONFIG=flow/cqe_slice/config.mk WORK_HOME=build/flow/cqe_slice \
      NUM_CORES=8 ... run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco    (failed, see below)
    make finish-seq -o route-seq FLOW_CORES=8
    make views-seq -o finish-seq FLOW_CORES=8
    make finish-top -o abstract-slice -o abstract-seq -o views-slice -o views-seq FLOW_CORES=8
    signoff run signoff/cqe_seq.toml -j 4 --out build/signoff/cqe_seq
    signoff run signoff/cqe_top.toml -j 8 --out build/signoff/cqe_top
    make flat-timing MEASURE_JOBS=2
    make clock-tree MEASURE_JOBS=3
    make scan-sim-seq scan-sim-top SCAN_STAGE=6_final
    make level-figures

Top wires into partition pins
-----------------------------

Flat timing of run 020 read 820 ps of slew at the end of the top wire
from ``scan_in[4]`` into ``u_slice1``, and missed setup there by 98.7
ps. The top's own sign-off passed its slew check. The partitions' timing
views give their input pins no transition limit, so neither the top's
repair nor its sign-off looked at the end of a top wire on a partition
pin. Read with a limit of 320 ps on the whole design, the routed top of
run 020 had 544 partition pins over it, the worst ``u_seq/ctx_data[0]``
at 848 ps: slice outputs wired straight across the middle strip to the
sequencer.

The top's SDC now sets ``set_max_transition 320 [current_design]``, the
cells' own limit, in both modes (doc/constraints.rst). A trial top on
the views of run 020 (build/top021) had, after routing and extraction
by the flow, 7 pins over 320 ps, the worst 418 ps, and its worst setup at
SS was -9.4 ps, with the scan output of run 020 no longer among the
worst paths.

Repair after routing
--------------------

flow/lib/eco.tcl had four faults, found in this run:

* The stage read ``SKIP_ANTENNA_REPAIR_POST_DRT`` as a number, which the
  flow leaves empty in its ``run`` target; the slice's first repair
  stopped with a Tcl error after 26 minutes of routing.
* After the router's access failure (DRT-1231), the stage routed again
  after an incremental global route only, which guides the reconnected
  nets alone: over 1,000 nets of the sequencer were left unguided and
  unrouted. It now routes globally from scratch, as after the first
  edit.
* Hold repair on shared nets took six of the top's endpoints 14 to 22 ps
  below zero at SS. The stage now repairs setup once more on such a
  loss, before it compares the failing endpoints.
* It repaired no setup. It now repairs setup before hold.

A delay cell now goes on the worst hold path at the cell input with the
most setup slack, which is the endpoint only where no pin upstream has
more. On the sequencer that moved 9 of 41 cells upstream.

OpenROAD's ``source`` reads a script command by command, so a script
edited while a run reads it is run half old and half new. One slice
repair was lost to that. The scripts are left alone while a run is on.

Sequencer
~~~~~~~~~

The repair routed clean (0 violations, 63 minutes at 4 threads with one
access failure, 10.6 GB), changing 374 instances and 1,933 nets. Its
own report (build/flow/cqe_seq/reports/.../5_4_eco.rpt)::

                                   before        after
    slow slew_violators                  14.0          1.0
    slow worst_slew_ps                  351.1        322.9
    slow setup_wns_ps                   -17.7         -6.6
    slow setup_tns_ps                   -30.8        -37.6
    slow clock_slew_ps                  123.1         36.0
    fast hold_wns_ps                    -24.9        -20.5
    fast hold_tns_ps                   -359.9       -249.1
    fast clock_slew_ps                  114.3         25.5

Hold at FF behind the slice-facing ports stays open, and this run found
its cause. At SS the skid buffers' control flops are clocked at the mean
arrival (``write_pointer`` of ``g_ctx[2]`` at 238.9 ps against the
reference's 243.9 ps), but at FF 52 ps after it (186.4 against 134.1
ps). The tree builder put the sequencer's 469 register sinks on a tree
of their own (``clk_regs``) behind three delay buffers, and that tree's
leaves are wire-bound: its leaf ``clkbuf_leaf_9_clk_regs`` takes 63 ps
at FF, where wire delay does not scale with the corner as the gates do.
No delay cell fits both corners there, since at SS the setup of the same
endpoints is 12 to 20 ps. The next attempt hangs those flops on leaves
of the main tree that arrive at the mean at both corners, or builds the
register tree with leaves of shorter wire.

Slice
~~~~~

The slice's repair changed 671 instances (setup repair took the worst
slack from -56.6 to -18.6 ps at SS on the estimate of its edits, and
281 delay cells left 12 of 300 hold endpoints failing), but detailed
routing ended after 64 passes with 849 violations (272 end-of-line
keep-outs, 156 shorts, 110 spacing, 66 of them on VSS and 57 on VDD), in
51 minutes and 17.3 GB. A trial of run 018's slice with 422 changed
instances had routed clean. The slice keeps its layout of run 020, and
``REPAIR_LEVELS`` leaves it out.

Clock balance at the top
------------------------

The tree step delays each partition until its latest flop meets the
latest of all. Whole delay buffers left the west slices 17.4 ps short in
run 020. A last buffer of the delay cell that comes nearest the target,
passing it by 2 ps at most, or another size of the clock cell itself,
now closes the remainder (flow/cqe_top/clock_lib.tcl). The tree step's
report of this run (SS, no derates)::

    sink                    pin earliest     mean   latest
    u_seq/clk             350.9    538.9             581.2
    u_slice0/clk          213.9    539.1             582.0
    u_slice1/clk          222.0    547.2             590.1
    u_slice2/clk          216.4    541.6             584.5
    u_slice3/clk          222.0    547.2             590.1
    top clk                        553.9    563.8    572.1

Routed, the trunk reaches the east slices later than the placement
estimate says: 30 ps at the east slices and 11 ps at the west ones in
run 020. A step of the repair stage balances the partitions again on the
extracted trunk (flow/cqe_top/eco_clock.tcl). On the trial top it took
the west slices from 573.9 to 608.0 ps against 606.7 ps for the east
ones. Its detailed routing, though, ended after 64 passes with 162
violations, most of them against clock wires that the stage keeps on
their double spacing in the middle strip, so the top runs the repair
stage only if ``REPAIR_LEVELS`` names it. A larger trunk buffer
(``BUFx24_ASAP7_75t_SL``) on each trunk and tap cell lowered the latest
flop by less than 1 ps anywhere: the trunk's delay is in its wire.

Sign-off of the sequencer
-------------------------

The repaired sequencer's whole run took 15 minutes at 4 threads::

    FAIL  clocks       16 of 17 items passed   (only the stale pending row; clock slew now passes)
    OPEN  slack        setup/func/SS: -0.006802 ns, ctx_data[61] to u_release.g_ctx[0].u_ctx_skid.g_entry[0].stored[69]; 7 endpoints
                       hold/func/FF: -0.018676 ns, ctx_valid[3] to u_release.g_ctx[3].u_ctx_skid.write_pointer; 35 endpoints
                       hold/func/TT: -0.004574 ns, the same; 3 endpoints
    OPEN  electrical   slew/func/SS: 1 pin over, _19718_/B 0.3229 ns (at most 0.32)
    PASS  ir           0.526% on VDD, 0.531% on VSS (at most 1%)
    PASS  drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants and the rest

Against run 020, setup went from -17.6 to -6.8 ps, hold at FF from -23.4
to -18.7 ps, clock slew from 122.7 ps to within its limit, and slew from
14 to 19 pins over to one pin 2.9 ps over. The ``cqe_seq:clocks`` row is
gone. Scan shift passes through its 4 chains (1,610, 1,609, 1,609 and 106
flops).

Top
---

The top was built from synthesis on the sequencer's new views and the
slice's views of run 020, 20 minutes at 8 threads. The tree step's
balance is the one shown above. With the transition limit, placement
repair buffered 546 slew violations with 1,342 buffers, and global
routing's repair 70 more. Detailed routing ended with no violation.
Scan shift passes through the top's own 2 chains.

Sign-off of the top, 43 minutes at 8 threads, DRC 43 of them::

    PASS  drc          3 of 3 items passed, 2573 s
    PASS  ir           1.7347% on VDD, 1.7259% on VSS (at most 2%)
    PASS  clocks, lvs, routing, goals (die area), equiv, gatesim and the rest
    OPEN  slack        setup/func/SS: -0.001011 ns, desc_data[122] to u_dist.g_slice[1].u_buffer.out_data[122]
                       output_setup/func/SS: -0.012122 ns, u_slice1/scan_out[0] to scan_out[4]
                       hold: passes at SS, TT and FF in both modes
    OPEN  electrical   slew/func/SS: 8 pins over, place3650/A 0.4363 ns, place3562/A 0.3777 ns
                       port_buffers: 171 east ports, as in run 020
    OPEN  levels       the slice's run of 020 and the sequencer's of this run

Output setup went from -24.9 to -12.1 ps, and hold at FF from -8.8 ps to
passing. With the transition limit on every pin, the top's own slew
check now reads the wires into partition pins too: 8 pins over at SS
after routing, where run 020 read none and flat timing read 820 ps.

The sequencer's run above ended FAIL only on its stale ``clocks``
pending row; the top's ``levels`` item read that report. Run again with
the row gone (same command, 15 minutes), it ends SIGNOFF OPEN: 25
passed, open on slack, electrical and record.

Flat timing and the clock tree
------------------------------

``make flat-timing`` (11 minutes, 2 sessions at a time)::

    session         setup_wns    setup_tns   hold_wns     hold_tns  result
    func_slow           -56.6      -9096.9      -14.5        -18.1  FAIL
    func_fast           111.1          0.0      -19.5       -594.3  FAIL
    shift_slow          550.2          0.0      -23.6       -201.1  FAIL
    shift_fast          745.0          0.0      -26.3      -1540.6  FAIL

The setup miss of 98.7 ps on ``scan_in[4]`` is gone. The worst setup is
now the slice's own ``record_chain`` path in each copy, as in the slice's
own run. Hold misses by 19.5 ps at FF (23.5 in run 020), the worst from
``wack_valid`` into the sequencer's skid ``write_pointer``, on the
register tree that the sequencer's section above explains. Every driver
is annotated except 3,501 in the two named classes.

``make clock-tree``::

    session                 clk_insertion  clk_spread  ring_clk_insertion  result
    flat_func_slow                  636.4       103.7               376.0  FAIL
    flat_func_fast                  454.1       108.6               278.8  FAIL

    level        sinks     min_ps     max_ps  spread_ps   (SS)
    cqe_top       1335      579.0      604.0       25.0
    u_seq         4838      567.2      621.2       54.0
    u_slice0     13946      532.7      602.9       70.1
    u_slice1     13946      566.2      636.4       70.1

The tree step had the east slices' pins 8 ps after the west ones'. Read
on the flow's extracted top (SS, no derates), the pins see the edge at
217.4 ps (``u_slice0``) and 250.8 ps (``u_slice1``), against 213.9 and
222.0 ps estimated: the routed trunk along the middle strip is slower
than its M7 estimate, and its last buffer and the east taps drive 42
and 28 fF. So the east slices stay 33 ps late and insertion grew from
620.9 to 636.4 ps. Balancing on the routed trunk works on the trial
(above), but needs a repair stage that routes clean on the top.

``make level-figures`` passes: SLVT 18.4% (slice), 10.5% (sequencer),
9.6% (top), channels 11.664 µm.
