025 Port registers on the routed tree, and top buffers on the east edge
=======================================================================

Every partition miss of run 024 ended on a port register: the slice's
``context_show_second`` and ``post_show_second`` (setup from
``ctx_ready`` and ``post_ready``), the sequencer's ``u_fifo.show_first``
(setup from ``cqe_ready``) and its ``ctx_valid`` skid flops (hold). The
tree step puts port registers within 15 ps of the clock's mean arrival
on placement estimates, and nothing looked at them again once routed.
This run adds a stage that does, on the routed layout's own extracted
wires, and gives the top a strip of rows east of the sequencer for the
east ports' buffers.

Commands (scripts of commits 4f6fd75 and 86f5217), in the working build
of run 024, after the stage had run alone on each partition through
ORFS's ``run`` target while it was written::

    make views-seq FLOW_CORES=6
    signoff run signoff/cqe_seq.toml -j 6
    make views-top FLOW_CORES=8
    signoff run signoff/cqe_slice.toml -j 6
    signoff run signoff/cqe_top.toml -j 8
    make handoff
    make reset-check scan-sim-slice scan-sim-seq scan-sim-top ir-spread level-figures SCAN_STAGE=6_final
    signoff run signoff/cqe_slice.toml -j 7
    signoff run signoff/cqe_seq.toml -j 7
    signoff run signoff/cqe_top.toml -j 8 --only power,ir,levels --out build/signoff/cqe_top_levels

The last three ran after the hand-off had written the partitions' GDS
again (see the top's sign-off below).

What the misses were
--------------------

Run 024 read the slice's misses as a leaf 50 ps early. Most of that is
the derate, not the tree. A setup check counts the launch reference's
late arrival (5% over its nominal) against the capturing register's early
one (5% under), with no common path to credit, since the launch is a port.
At 370 ps of insertion that is about 37 ps. On the routed layout the
slice's capturing registers sat 7 ps before the mean at SS, inside the
tree step's tolerance; their paths are 134 ps long behind SLVT cells and
the budget leaves them 125.

The sequencer's misses are different:

* ``ctx_valid`` into the skid flops: the registers sat 11 to 13 ps after
  the mean at SS and 20 to 22 ps after it at FF, on register-tree leaves
  whose input wires (59 to 63 ps at SS, 56 ps at FF) barely scale with
  the corner, while the launch reference sits on a gated tree whose
  delay is mostly cells. Hold missed by up to 14.3 ps at FF with setup
  at +2 ps at SS.
* ``cqe_ready`` into ``show_first``: its registers sat up to 22 ps before
  the mean. ``cqe_ready`` reaches more than 64 registers, so the tree
  step's choice of port registers, which leaves such ports out as test
  or static controls, never balanced them.

The stage
---------

flow/lib/port_eco.tcl runs on each partition after its repair stage (the
slice, from ``5_4_eco.odb``) or after routing (the sequencer, from
``5_3_fillcell.odb``), writes ``5_4_port.odb`` and ``5_4_port.rpt``, and
the swap stage then starts from it. It extracts the layout in a session of
its own and reads the constraints again on the routed tree, then:

1. Takes the registers at every endpoint that misses setup at SS or hold
   at FF on a path from an input port (data pins only) and balances
   them with the tree step's own procedure and tolerance
   (``balance_port_registers`` in flow/lib/port_clock.tcl): a register
   more than 15 ps off the mean moves to a net of its own branch within
   40 um that is nearer the mean at every corner, or goes behind a delay
   buffer where it is early at every corner.
2. Where a register still misses setup from a port, puts it behind a
   delay buffer of its own, sized among the tree step's nine masters on
   the extracted wires and estimates for the new ones, keeping the size
   with the best setup over the paths into and out of the group while
   hold at its pins keeps its slack (or 0 ps) and every register stays
   within 25 ps of the mean at every corner (the clocks check allows
   30 ps).
3. With ``PORT_SCAN_HOLD_MARGIN`` (the sequencer: 10 ps), puts a hold
   cell on the scan input of each register clocked later in step 2
   whose hold at FF is under the margin.
4. Legalizes the new cells alone, routes the changed nets globally and
   in detail with the other wires held, except those with a pin on a cell
   within 3 um of a cell on a changed net, fills, and times the result
   on its extracted wires. Each new delay buffer then takes the flavour
   (R, L or SL, one outline) that is best on the routed wires.

Two things had to be found before the change routed:

* A new router session held the routed clock nets to their double-
  spacing rule against every cell pin that they meet, and reported 1,427
  spacing violations on the sequencer's gated clock nets with no net
  changed (a test with two clock nets routed again). The stage takes the
  rule off first; the layout's own rules, which sign-off checks, hold.
* With every kept wire held, the sequencer's change stayed at 12 to 31
  violations over five passes. Freeing the wires around the change let
  it route clean in two.

The sequencer
-------------

The stage's log and report (``5_4_port.log``, ``5_4_port.rpt``, flow
timing on the extracted wires, ps)::

    balance: clk mean slow 225.8, fast 136.9 ps, 14 port registers moved, 1 delay buffers, worst offset before 21.9 ps
    skew: 1 registers on clknet_leaf_5_clk_regs behind clkdelay_port_3 as BUFx3_ASAP7_75t_R, setup -13.9 to 4.7 ps
    skew: 3 registers on clknet_leaf_8_clk_regs behind clkdelay_port_4 as BUFx4_ASAP7_75t_SL, setup -10.3 to 1.7 ps
    skew: 1 registers on clknet_leaf_23_clk_regs behind clkdelay_port_5 as BUFx2_ASAP7_75t_SL, setup -7.3 to 4.0 ps
    scan hold: 4 hold cells
    Nets to route in detail: 22; 5852 nets near the change free, 17917 held; double-spacing rule taken off 144 nets

The 14 registers that moved are the ``ctx_valid`` and ``post_valid`` skid
flops and ``rr_full[2]``, 5 to 13 ps late at SS and 15 to 22 ps late at
FF, onto ``clknet_leaf_35_clk_regs`` and ``clknet_leaf_8_clk_regs``,
within 5 ps of the mean at both corners. ``show_first[5]`` and ``[7]``,
21 ps early, went behind one delay buffer. The router took 22 nets in
two passes to no violation. The stage's figures (setup at SS includes
the ``scan_en`` paths, which the layout flow times and sign-off does not):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - routed layout of run 024, before the swaps
     - -14.0 / -148.2
     - -14.3 / -129.5
   * - after the balance and the delay buffers, routed
     - -9.4 / -129.3
     - -9.6 / -74.3
   * - after the swaps
     - -9.3 / -43.1
     - -7.8 / -46.1

Without the scan-input hold cells, a first run of the stage left the
scan path from ``show_first[2]`` into ``show_first[4]``, now clocked
later, 8.5 ps short of hold at FF in both modes at sign-off, and 1.7 ps
short at SS. With them that path has 18.6 ps at FF in the stage.

Sign-off of the sequencer (``signoff run signoff/cqe_seq.toml -j 6``)::

    SIGNOFF OPEN cqe_seq (not signed off): 26 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    setup/func/SS  -0.001204 ns, cqe_ready to u_release.u_fifo.show_first[2]$_SDFFCE_PN1P_/D; 2 of 10386 endpoints miss, by 0.001802 ns in all
    hold/func/FF   -0.004782 ns, ctx_valid[2] to u_release.g_ctx[2].u_ctx_skid.write_pointer$_SDFFE_PN0P_/D; 7 of 10381 endpoints miss, by 0.01885 ns in all

The shift mode's hold item repeats the functional one. Every other item
passes: DRC, LVS, routing, grid, macros, equivalence, gate simulation,
crossings, clocks (register spread 48.9 ps, clock slew 47.8 ps at TT),
electrical, the drop (0.53%) and the power (31.4 mW).

What is left is the window of the two ports. ``cqe_ready`` into
``show_first``, and ``show_first`` out to ``cqe_data``, are both near
the limit: a later clock for ``show_first`` gains on the first and loses
on the second, so the delay buffer sizes stop short. The ``ctx_valid``
paths into the skid flops are 155 ps long at SS and 53 ps at FF, with a
hold cell in them from the tree step. At the mean, setup takes all but a
few picoseconds of the budget, and hold at FF needs a few more.

The slice
---------

On the slice (from ``5_4_eco.odb``) the stage moved no register: its
registers that miss from ``ctx_ready`` and ``post_ready`` were within
6.3 ps of the mean. Step 2 put four of them behind three delay buffers
of their own, sized on the extracted wires::

    skew: 2 registers on clknet_leaf_278_clk_regs behind clkdelay_port_18 as BUFx6f_ASAP7_75t_SL, setup -8.1 to 2.4 ps
    skew: 1 registers on clknet_leaf_259_clk_regs behind clkdelay_port_19 as BUFx3_ASAP7_75t_SL, setup -3.0 to 8.3 ps
    skew: 1 registers on clknet_leaf_260_clk_regs behind clkdelay_port_20 as BUFx6f_ASAP7_75t_SL, setup -2.3 to 6.8 ps

That change did not route. The router found no access to
``g_bank[3].u_bank/g_head[14].value[6]$_DFF_P_/SE`` (DRT-1231), a flop
that the change does not touch, in each of three tries. Routing that
flop's five nets again, as the repair stage does, first met 35,219
violations in its first pass (with a full global route that gave the
freed wires new guides), and, without it, left 1,001 nets unrouted
(FLW 993, ``ODB-0232 Net ... is not routed``). The flow therefore leaves
the slice out of the stage (``PORT_ECO_LEVELS = seq`` in flow/flow.mk),
and the slice is run 024's layout. Its final stage wrote the merged GDS
again, so it was signed off again::

    SIGNOFF OPEN cqe_slice (not signed off): 26 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    setup/func/SS  -0.008714 ns, ctx_ready to context_show_second[3]$_SDFF_PN0_/D; 4 of 28838 endpoints miss, by 0.0167 ns in all

the same figures as run 024.

The top's east strip
--------------------

The sequencer filled the top's core to its east edge, so the 168 east
ports met its pins with no cell of the top between (``port_buffers``,
runs 020 to 024), and flat hold missed at those ports. The top's core now
reaches 1.944 µm (36 sites) past the sequencer into the 2.16 µm east
margin. The die, the partitions' places and every pin stay where they
were. The partitions' row halo (5.9 µm, which clears the plain channels)
cuts the strip, so flow/cqe_top/tapcell_post.tcl makes its 1,075 rows
again after the stock cut, each with a tap cell at both ends, and the
flow buffers the ports (``DONT_BUFFER_PORTS`` off). Two attempts that
did not serve: a core up to the die edge put the rails and straps on the
edge, where the grid made supply pins on M1, M2, M6 and M8 and the
floorplan check failed; and an instance halo with its east side at zero
came out mirrored, since odb orders a box's corners.

The trunk step and the floorplan check leave the strip out: the trunk
first started in the strip and crossed the sequencer on M6 and M7, and
global routing overflowed on two trunk nets. The floorplan check's
position item now asks for 1.0 to 2.2 µm of rows east of the sequencer;
on run 024's top it fails (``FAIL position u_seq a full-height strip at
the east edge, 0.00 um of port buffer rows east of it``).

The top of this run, built from synthesis on the partitions' new views:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - placement
     - 195 input and 139 output buffers (``BUFx2``); every east port
       that switches buffered in the strip
   * - clock tree
     - setup +8.4 ps at SS, hold +10.0 ps at FF (placement parasitics),
       617 hold buffers (release run 023: 1, since the flow keeps hold
       repair off port nets wired straight to a partition, and the east
       ports were)
   * - global and detailed route
     - no overflow (8.4% of the resources used), no router violation
   * - repair stage (every net routed again)
     - slew pins over 0.32 ns at SS 37 to 8, setup -23.1 to -17.8 ps,
       hold at FF -10.8 to +0.1 ps
   * - swaps
     - setup -17.8 to +4.2 ps, slew pins 8 to 7; the clock trim found no
       hold miss to take up

Run 024's record read its last slew pin, ``u_seq/post_data[6]``, as a
wire that the sequencer's own output drives. That was wrong: the pin is
an input of the sequencer, driven by a ``BUFx3`` of the top (``place3399``)
in the middle strip, 162 µm away across the plain channel. In this run's
top that pin is under the limit, and the seven pins over it are inputs
of the distributor's slice buffers (``u_dist.g_slice[1]`` and ``[3]``,
``tail_data``) and the gates beside them, the worst ``_5262_/A2`` at
0.3356 ns at SS.

Flat timing and the clock tree
------------------------------

The hand-off's run of ``make flat-timing`` (``reports/flat/summary.rpt``)::

    session         setup_wns    setup_tns   hold_wns     hold_tns  unconstrained  parasitics  result
    func_slow            -0.3         -0.3       13.0          0.0              0           0  FAIL setup WNS -0.3 ps
    func_fast           155.4          0.0       -8.4        -52.1              0           0  FAIL hold WNS -8.4 ps
    shift_slow          583.2          0.0       13.0          0.0           2301           0  PASS
    shift_fast          781.5          0.0      -11.0       -130.9           2301           0  FAIL hold WNS -11.0 ps

Every driver has parasitics but 3,417 in the named classes (run 024:
3,459). Against run 024:

* Setup at SS went from -35.1 to -0.3 ps. The path of run 024,
  ``scan_in[12]`` into ``u_slice3``'s chain, now has a top buffer near
  the slice's pin. What is left is ``u_slice1``'s scan chain end to the
  top's ``scan_out[6]``, through four of the slice's repeaters and the
  top's wire. A transition limit of 100 ps on the partitions' input pins,
  in the top's SDC for the layout flow, was written for run 024's miss
  and did not read: OpenSTA's ``set_max_transition`` takes no pins
  (``STA-0100 unsupported object type Pin``), so it was left out.
* Hold at FF went from -18.6 to -8.4 ps (func) and from -21.1 to
  -11.0 ps (shift). The three worst paths that the reports list in each
  mode are ``desc_data`` into ``u_dist.held_data`` (-8.4, -7.5 and
  -5.2 ps in func), whose clock comes through the distributor's clock
  gate 62 ps after the flat run's launch reference, a sequencer flop; the
  reports do not list the other endpoints under the TNS of -52.1 ps. The
  sequencer's east ports, the worst in run 024, now have a top buffer
  each. The top's own sign-off times ``desc_data`` from the top's own
  registers' mean and passes.

Clock tree across the levels (``reports/clock/summary.rpt``), 12 of 12
sessions passing::

    session                 clk_insertion  clk_spread  ring_clk_insertion  result
    flat_func_slow                  588.0        77.7               394.1  PASS
    flat_func_fast                  408.7        74.4               279.2  PASS
    cqe_slice_func_slow             403.0        60.2               203.9  PASS
    cqe_seq_func_slow               257.7        50.1               127.4  PASS

Insertion at SS rose from 575.3 to 588.0 ps, 7 ps under the 595 ps
limit, and the spread from 66.9 to 77.7 ps. The sequencer's own insertion
rose by 12 ps with its delay buffers, and the top was built again.

Sign-off of the top
-------------------

``signoff run signoff/cqe_top.toml -j 8``, on the partitions' sign-off
runs of this run::

    SIGNOFF OPEN cqe_top (not signed off): 27 passed; open: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

    cqe_top    slew/func/SS   7 pins over; worst _5262_/A2 0.3356 ns (at most 0.32), u_dist.g_slice[3].u_buffer.tail_data[114]$_DFF_P_/D 0.3352 ns
    cqe_top    slew/func/TT   4 pins over; worst _5262_/A2 0.3251 ns
    cqe_top    slew/func/FF   3 pins over; worst _5262_/A2 0.3212 ns
    cqe_top    levels         cqe_slice: no run of its own has judged this GDS; cqe_seq: the same
    cqe_top    record         runs/signoff.csv has no row for the level

The top's slack passes at every corner and mode: setup +4.2 ps at SS,
hold +0.6 ps at FF. ``port_buffers`` passes: every port that switches
has a top buffer. The 148 ``cqe_data`` bits that the sequencer ties to 0
still meet its pins straight; port buffering skips constant outputs, and
the check asks for a buffer at each port that switches. The shift-mode
slew items repeat the functional ones. DRC passed with no violation, LVS
and the routing check pass, and the worst clock slew is 41.1 ps.

The ``levels`` items do not read the partitions' verdicts. ``make
handoff`` ran after the partitions' sign-off, and ORFS's final stage
merges a level's GDS again at each call (its merge step has the phony
prerequisite ``check-klayout``), so the top saw GDS files that no
partition run had judged. For the same reason the top's power and drop
items passed on the top's own cells alone (2.2 mW, 0.35%), with none of
the partitions' power. ``make signoff`` writes the hand-off before any
sign-off, so it does not meet this. The partitions were signed off again
on the hand-off's GDS files, and the top's ``levels``, ``power`` and
``ir`` checks run again with them::

    signoff run signoff/cqe_top.toml -j 8 --only power,ir,levels --out build/signoff/cqe_top_levels

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    OPEN  levels       0 of 2 items passed
            fail cqe_slice: build/signoff/cqe_slice/report.json says OPEN
            fail cqe_seq: build/signoff/cqe_seq/report.json says OPEN
    SIGNOFF PARTIAL cqe_top (not signed off): 2 passed; open: levels; not run: ...

With each partition's power from its own run, the block draws 146.7 mW,
and the top's drop is 1.74% on VDD and 1.73% on VSS (limit 2%), at
``u_slice3``, as in run 024. The partitions' second runs gave the same
verdicts and failing items as their first.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset check (``make reset-check``)
     - RESET CHECK PASS at every level
   * - Scan shift on the routed netlists (``make scan-sim-LEVEL``)
     - 0 of 4 chains failed (slice), 0 of 4 (sequencer), 0 of 2 (the
       top's own chains)
   * - Drop with each partition's current spread over its pins
       (``make ir-spread``)
     - PASS: the top's grid 0.81% on VDD and 1.32% on VSS, the worst at
       a sequencer supply pin; with each partition's own drop, 1.86% at
       worst (the sequencer, VSS); 146.8 mW in all
   * - Flat timing (the hand-off's run)
     - miss: setup -0.3 ps at SS, hold -8.4 ps at FF, -11.0 ps in shift
       at FF (above)
   * - Clock tree across the levels (the hand-off's run)
     - pass, 12 of 12 sessions: 588.0 ps and 77.7 ps at SS, 408.7 ps
       and 74.4 ps at FF
   * - Level figures (``make level-figures``)
     - PASS: utilization 64.5%, 61.5% and 82.0%, SLVT 18.6%, 11.0% and
       9.0% (slice, sequencer, top), every plain channel 11.664 µm

Every level reads OPEN, so none was run with ``--record``.

Against run 024
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 025
   * - Slice setup at SS / hold at FF (sign-off)
     - -8.7 ps on 4 / met (0.8 ps)
     - the same layout and figures
   * - Sequencer setup at SS / hold at FF (sign-off)
     - -14.1 ps on 6 / -12.2 ps on 16
     - -1.2 ps on 2 / -4.8 ps on 7
   * - Top setup at SS / hold at FF (sign-off)
     - met (1.2 ps) / met (2.0 ps)
     - met (+4.2 ps) / met (+0.6 ps)
   * - Top ports without a top buffer
     - 168
     - none that switches
   * - Top slew over 0.32 ns at SS
     - 1 pin, 0.3321 ns
     - 7 pins, 0.3356 ns at worst
   * - Flat setup at SS / hold at FF / hold in shift at FF
     - -35.1 / -18.6 / -21.1 ps
     - -0.3 / -8.4 / -11.0 ps
   * - Clock insertion and spread at SS across the levels
     - 575.3 / 66.9 ps
     - 588.0 / 77.7 ps

What was not run
----------------

``make signoff`` was not run from a fresh clone of the final commit. The
stages ran one by one in the working build of run 024 (``make views-seq``,
``make views-top``, ``make handoff``, each level's ``signoff run``, and
the checks by their make targets). The sequencer's port stage ran in the
flow at 6 threads after the same script had run by hand at 7; the flow's
run is the one signed off. The slice's stage script was changed after its
last try only in the scan-hold step, which the slice does not enable. Each
``make`` writes the slice's merged GDS again, so the slice's sign-off
report names a GDS that a later ``make handoff`` wrote again.

Next
----

* The slice: route its port change with every net routed again, as its
  repair stage does, or keep the new cells off the flops beside them, so
  that the router keeps its access to their pins.
* The sequencer: faster logic on the ``ctx_valid`` and ``show_first``
  paths by sizing on the routed layout; the port windows are a few
  picoseconds short.
* The top's slew: a wire-length bound for the distributor's nets in the
  top's repair stage.
* Flat hold at ``desc_data``: a hold margin at the top's west ports for
  the whole block's mean clock arrival, which is later than the top's own
  registers' mean. Flat setup at ``scan_out[6]``: 0.3 ps.
* A transition bound at the partitions' input pins in the top's repair:
  OpenSTA's ``set_max_transition`` takes no pins, so it has to be the
  flow's own step.
* ``make signoff`` from a fresh clone of the current commit.

flow/lib/port_eco.tcl repeats the repair stage's procedure for a router
access failure (flow/lib/eco.tcl); sharing it means changing the repair
stage's script, which repeats the slice's 47-minute repair, so it waits
for the next change to that stage. Within flow/lib/port_eco.tcl, the
choice of a register at a failing endpoint from a port is written twice
(steps 1 and 2); it was left so, since the stage's layout was made with
the script as it stands.
