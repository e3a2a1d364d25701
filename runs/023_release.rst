023 Release run: make signoff from a fresh clone
================================================

This is the release run of Bamburgh-CQE 1.0. It builds every level from
a fresh clone of commit c0f6a85 with an empty build folder, writes the
hand-off and signs off every level, then runs the project's own checks,
all through one ``make signoff``. The flow scripts are those of run 022
(commits 4d6c54e to 6d2f1df); c0f6a85 changes only how ``make signoff``
orders its sign-off runs: the two partitions side by side, then the top,
with flat timing and the clock tree read from the hand-off's run on the
same layouts instead of measuring them twice.

Command, in the clone, with its ``build`` a link to an empty folder::

    make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7

The clone was made on 2026-12-26 and the run started at 06:19:43 UTC.
Stage ends, from the files' times (UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - ``cqe_seq`` placed, tree built, routed, final, views
     - 06:23, 06:25, 07:16, 07:17, 07:18
   * - ``cqe_slice`` placed, tree built
     - 06:32, 06:42
   * - ``cqe_slice`` repair stage (every net routed again), final, views
     - 08:17, 08:21, 08:24
   * - ``cqe_top`` placed, tree built, routed and repaired, final, views
     - 08:28, 08:30, 09:02, 09:04, 09:04
   * - Hand-off: flat timing, clock tree
     - 09:17, 09:27
   * - Sign-off of ``cqe_slice`` and ``cqe_seq`` side by side, then ``cqe_top``
     - 09:37 (``cqe_seq``), 09:48 (``cqe_slice``), 10:34 (``cqe_top``)
   * - Reset check, scan shift, spread drop, level figures; run ended
     - 10:42, 10:53, 10:58, 10:58; 10:58:12

Every level's netlist (``6_final.v``) and layout (``6_final.def``) came
out the same, byte for byte, as those of run 022, which was built in a
working build through the same scripts at 8 threads for the slice and the
top and 7 for the sequencer. The GDS files differ in their bytes, and
KLayout's ``strmcmp`` finds no difference between their layouts. The
figures below therefore equal run 022's, apart from the top's power and
drop (see `Against the README`_), and the sign-off runs of this release
replace run 022's, which had to be repeated in part
(runs/022_tree_balance.rst).

Verdicts
--------

The sign-off command's last lines::

    SIGNOFF OPEN cqe_slice (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN cqe_seq (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN cqe_top (not signed off): 25 passed; open: slack, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The items that are not passed::

    cqe_slice  setup/func/SS  -0.024245 ns, forward_slot[1]$_DFF_P_/QN to f2_tags_read[11]$_DFF_P_/D; 6 of 28838 endpoints miss, by 0.05599 ns in all
    cqe_slice  hold/func/FF   -0.002205 ns, in_data[3] to g_in_entry[0].value[3]$_DFF_P_/D; 9 of 28833 endpoints miss, by 0.006897 ns in all
    cqe_seq    setup/func/SS  -0.014103 ns, cqe_ready to u_release.u_fifo.show_first[8]$_SDFFCE_PN1P_/D; 12 of 10386 endpoints miss, by 0.0738 ns in all
    cqe_seq    hold/func/FF   -0.013058 ns, ctx_valid[2] to u_release.g_ctx[2].u_ctx_skid.write_pointer$_SDFFE_PN0P_/D; 23 of 10381 endpoints miss, by 0.1023 ns in all
    cqe_top    setup/func/SS  -0.023886 ns, desc_data[3] to u_dist.g_slice[1].u_buffer.out_data[3]$_DFF_P_/D; 10 of 4101 endpoints miss, by 0.1492 ns in all
    cqe_top    slew/func/SS   9 pins over; worst place3106/A 0.3655 ns (at most 0.32), place3080/A 0.3619 ns
    cqe_top    slew/func/TT   3 pins over; worst place3582/A 0.3303 ns (at most 0.32), place3106/A 0.3285 ns
    cqe_top    port_buffers   168 ports meet logic with no buffer or pad between: cqe_data[0], cqe_data[100] and 166 more
    cqe_top    levels         build/signoff/cqe_slice/report.json says OPEN; build/signoff/cqe_seq/report.json says OPEN
    every      record         runs/signoff.csv has no row for the level

The shift-mode items repeat the functional ones (hold at FF in the
slice and the sequencer, slew at the top). ``lock`` is not applicable in
the clone, which has no source of the locked limits beside it; the
copies in signoff/ are those that the working tree's runs compare and
pass. The top's drop passes at 1.74% on VDD (12.2 mV, at ``u_slice3``)
and 1.73% on VSS with 146.5 mW in all, the partitions' power taken from
their own runs of this release; its hold passes at every corner (2.0 ps
at worst) and its output setup and hold pass. DRC passed at every level
(the top's took 45 minutes). The top's routing check finds 0 of 7,754
signal nets open, no rule violation and no short, and LVS passes, so
the router reached every pin of the four slice copies in R0 and MX.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset check (``make reset-check``)
     - RESET CHECK PASS, 6 runs on 3 levels, 0 failed
   * - Scan shift on the routed netlists (``make scan-sim-LEVEL``)
     - 0 of 4 chains failed (slice, 14,045 scan flops), 0 of 4
       (sequencer, 4,934), 0 of 2 (the top's own chains, 1,437)
   * - Drop with each partition's current spread over its pins
       (``make ir-spread``)
     - PASS: the top's grid 0.84% on VDD (5.90 mV) and 1.33% on VSS
       (9.33 mV), the worst at a sequencer supply pin; with each
       partition's own drop, 1.87% at worst (the sequencer, VSS);
       146.7 mW in all
   * - Flat timing (the hand-off's run)
     - miss: setup -24.2 ps at SS, hold -18.3 ps at FF, -21.6 ps in shift
       at FF and -7.4 ps at SS; every driver annotated but the 3,452 of
       the named classes
   * - Clock tree across the levels (the hand-off's run)
     - pass, 12 of 12 sessions: 580.9 ps and 87.7 ps at SS, 405.6 ps
       and 85.0 ps at FF
   * - Level figures (``make level-figures``)
     - PASS: utilization 64.5%, 61.5% and 82.3%, SLVT 18.6%, 11.0% and
       10.3% (slice, sequencer, top), every plain channel 11.664 µm

``make signoff`` ended with ``signoff: failed: flat-timing`` and exit 2
after 4 hours 38 minutes (its largest process peaked at 17.6 GB of
resident memory). It took the three OPEN verdicts for passes, since the sign-off
command exits 0 on SIGNOFF OPEN; commit 68751bf makes the target judge
each level by its ``SIGNOFF PASS`` line, and with it this run would have
listed ``cqe_slice cqe_seq cqe_top flat-timing``.

Against the README
------------------

Every figure of the README's targets table that names run 022 or run
023 was compared with this run's reports: the three sign-off reports
(every figure of each equals run 022's but the top's power and drop,
which run 022 read in a separate run of those checks, and the top's
``levels`` items, which now read the partitions' OPEN verdicts where run
022's first top run found their GDS unjudged), the flat timing
and clock tree summaries, the level figures, the scan and reset checks
and the spread drop. They agree line by line, and the table now names
this run. Figures that name earlier runs (the placed slack of runs 013 to
015, the mutant draws of runs 013 and 016, the cell count at synthesis
of run 020) were not measured again by this run, apart from the mutant
draw of each level's sign-off, which passes.

Hand-off
--------

``make handoff``, a step of ``make signoff``, wrote ``build/handoff`` (988 MB):
for each of ``cqe_slice``, ``cqe_seq`` and ``cqe_top`` the GDS, the
netlist, the LEF, a Liberty view at slow, typical and fast (each written
in a session of its own, from an SDC without a driving cell on the clock),
a SPEF file for each of the three corners (one extraction deck, so the
same extraction), the SDC of both modes and the pin listing; the
integration guide; and the flat timing and clock tree reports. The views
are distinct by corner, for example the sequencer's ``cqe_valid`` output
rises 316.3 ps after its clock at slow, 240.0 ps at typical and 198.2 ps
at fast at the smallest load and slew.

Excerpt of the top's pin listing (``cqe_top.pins.txt``)::

    Die 417.150 x 294.570 um in the level's own frame
    488 signal and 2 supply pins, 490 in cqe_top.lef
    north: no pins
    east: 292 pins
      wack_valid       M4     121.452
      wack_data[0:31]  M4     121.836 .. 129.132
      cqe_valid        M4     165.180
      cqe_data[0:255]  M4     165.372 .. 195.036
    south: 66 pins
      clk              M5     2.700
      ring_out[0:7]    M5     398.124 .. 404.556

Flat timing (``reports/flat/summary.rpt``)::

    session         setup_wns    setup_tns   hold_wns     hold_tns  unconstrained  parasitics  result
    func_slow           -24.2       -275.6       -7.4        -35.6              0           0  FAIL
    func_fast           191.1          0.0      -18.3      -1344.5              0           0  FAIL
    shift_slow          548.4          0.0      -11.6       -160.0           2301           0  FAIL
    shift_fast          750.5          0.0      -21.6      -1894.8           2301           0  FAIL

The 2,301 unconstrained endpoints of the shift sessions are the clock
gates' SE pins, which ``test_mode`` holds in shift. Every driver has
parasitics but 3,452 in the named classes of scripts/timing/README.md.

Clock tree across the levels (``reports/clock/summary.rpt``), 12 of 12
sessions passing::

    session                 clk_insertion  clk_spread  ring_clk_insertion  result
    flat_func_slow                  580.9        87.7               370.4  PASS
    flat_func_fast                  405.6        85.0               263.7  PASS
    cqe_slice_func_slow             403.0        60.2               203.9  PASS
    cqe_seq_func_slow               245.7        38.5               123.2  PASS

Port slack in the four placements
---------------------------------

The port groups of the flat run were added to scripts/timing/flat_timing.tcl
(commit 8c92e4b) while this run went on, so the hand-off's flat reports
lack them. The two functional sessions of that script were then run alone
on this run's layouts (``sta``, one thread each, with the partitions' SPEF
copies of ``sessions.sh``); their other sections equal the hand-off's.
``make port-slack-doc PORT_SLACK_RUNS='the release run 023'`` wrote their
tables into doc/integration.rst, Ports in the four placements. In short:

* The slice abstract holds in its four placements. The worst setup slack
  at SS through a slice port group is 9.8 ps (``u_slice3``'s
  ``scan_out``), and 333.8 ps or more outside the scan ports. The worst
  hold slack at FF through a slice port group is 6.7 ps (``u_slice2``'s
  ``in_ready`` into ``u_dist``).
* The longest top wiring of a slice-to-sequencer crossing is 262.6 ps
  (``u_slice0``'s context port), against the 470 ps share; the west
  column (slices 0 and 2) carries 148 to 263 ps, the east column 8 to
  37 ps.
* The top's wiring from ``u_slice3``'s ``scan_out`` takes 360.0 ps
  against its share of 353 ps; the block's port still meets its budget
  at the top's sign-off. The slice's own scan ports meet their share by
  1.3 ps (``scan_in[2]``) and 12.2 ps (``scan_out[1]``) at SS, read by
  a timing session of the project's own on the database and SPEF of
  the slice's sign-off in run 022 (the same layout), so no entry of
  their own with less time inside would fit.
* The block's ports miss hold at FF: ``scan_in`` -18.3 ps, ``wack_*``
  -16.6 ps, ``cqe_ready`` -16.4 ps, ``desc_*`` -12.1 ps, ``ring_in``
  -1.9 ps; ``desc_*`` misses setup at SS by 22.2 ps.

Open rows and their attempts
----------------------------

Each open row lists the runs that made an attempt at it; each attempt is
recorded in its run. Not every row has had three attempts at its present
cause: the slice's setup path through the placement repair's split
buffer first appeared in run 022, and the top's ``desc_data`` path in
run 021. The release goes on from these layouts, which are the best
routed ones of the project: run 022's, repeated here.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure in this run
     - What limits it
     - Attempts
   * - ``cqe_slice:slack``
     - setup -24.2 ps at SS on 6 endpoints, hold -2.2 ps at FF on 9
     - ``forward_slot`` into ``f2_tags_read`` through a 20-load ``BUFx2``
       of the placement repair's net split (187 ps of slew); the repair
       stage read -10.0 ps on its own estimate before every net was
       routed again
     - record banks (014, 017), two copies of each output register
       (018), the frozen outline with port registers at the mean arrival
       (020), the repair stage after routing (021), wide nets split at
       placement and every net routed again (022)
   * - ``cqe_seq:slack``
     - setup -14.1 ps at SS on 12 endpoints, hold -13.1 ps at FF on 23
     - ``cqe_ready`` into the output FIFO's select registers; the
       register tree's leaf of the ``ctx_valid`` skid buffers, wire-bound
       and 41 ps late at FF; the repair stage stops on a stale global
       route of this layout (RSZ-0074)
     - port hold cells shrunk (012), the output register in two copies
       (013), the repair stage after routing (021), port registers and
       the register tree balanced at every corner (022)
   * - ``cqe_top:slack``
     - setup -23.9 ps at SS on 10 endpoints
     - ``desc_data`` into ``u_dist``'s slice buffers through three hold
       cells behind the port, one of them the repair stage's
     - registers balanced to the partitions' flops (019), the frozen
       outline (020), a transition limit on every pin (021), the trunk
       stopped at each partition pin and the repair stage (022)
   * - ``cqe_top:electrical``
     - slew over 0.32 ns on 9 pins at SS and 3 at TT (worst 0.3655 ns);
       168 east ports with no buffer of the top
     - long top wires after every net is routed again; the sequencer
       fills the core to the east edge, where the top has no row
     - a transition limit on every pin (021), the repair stage after
       routing (021, 022)
   * - ``cqe_top:levels``
     - the slice's and the sequencer's runs are OPEN
     - the rows above
     -
   * - ``flat_timing``
     - setup -24.2 ps at SS; hold -18.3 ps at FF (func), -21.6 ps in
       shift, -7.4 ps at SS
     - the slice's own path; top ports into the sequencer's register tree
     - the transition limit on every top pin (021), port registers and the
       tree balanced at every corner, the top's trunk stopped at each
       partition pin (022)
   * - ``cqe_*:record``
     - no level is clean enough to record
     -
     -

Left for a later closure run: a second repair round after the repair
stage's routing, judged on the new wires (the slice's and the top's
setup went back from -10.0 and +16.7 ps on the stage's estimate); a fix
of the stale global route that stops the sequencer's repair stage; a
buffer distance for the sequencer's register tree; minimum delays at
the block's input ports in the constraints of the NIC, or hold cells at
the top, for the flat hold misses; and the top's scan budget, whose 588
ps outside leave no room for skew.
