035 The register step measured one corner a figure
===================================================

Run 034 found that the hold stage's register step misjudged the
variants of the register at the slice's ``forward_slot[3]``. Commit
0d90df4 makes the step measure each variant at the fast corner for hold
and the slow corner for setup, on estimated wires before and after each
change. This run builds both partitions again from a fresh clone with
it, and signs them off.

Command, in a clone of commit 028ea1e with its ``build`` a link to an
empty folder, from 06:33 UTC on 1 January 2027, side by side::

    make views-slice FLOW_CORES=10
    make views-seq FLOW_CORES=5

The clone took commit 0d90df4 (``flow/lib/hold_eco.tcl`` alone) by
``git pull`` at 06:50, while both levels were in synthesis and placement;
no stage but the hold stage reads that file.

The stages
----------

Times are those of each stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - cqe_slice
     - cqe_seq
   * - placement ends
     - 07:01
     - 06:44
   * - clock tree ends
     - 07:13
     - 06:48
   * - global routing ends
     - 07:36
     - 07:00
   * - detailed routing ends
     - 08:32
     - 09:06 (5 threads)
   * - repair stage (slice) or port balance (sequencer) ends
     - 09:39
     - 09:32
   * - threshold-voltage swaps end
     - 09:49
     - 09:34
   * - hold stage ends
     - 11:47 (two runs)
     - 10:16
   * - views written
     - 11:57
     - 10:22

Both layouts before the hold stage repeat those of runs 030 and 034: the
slice at setup +1.09 ps and hold -3.95 ps (9 endpoints under 0, 85
under the 3 ps target), the sequencer at +0.71 ps and -5.50 ps. The
sequencer's hold stage repeats runs 032 and 034: 71 swaps and 35 delay
cells, no endpoint left under 0 ps for the register step, setup +0.69
ps and hold +0.47 ps.

The slice's hold stage met the router's pin access failure at
``g_entry[14].map_value[51]/SE`` on its first run again, 43 minutes in,
as in run 034, and ran again with that instance's nets routed from
scratch. Its round made 31 swaps to slower flavours or smaller drives,
4 delay cells, and the register step changed three registers and one
buffer. The step's log, each variant's expected hold at FF and setup at
SS (``5_6_hold.log``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Register before
     - Expected before (hold / setup, ps)
     - Variant taken
     - Expected after
   * - ``context_second_valid``
     - SDFHx1 L
     - -1.6 / 2.6
     - SDFHx4 L, with ``hold_eco_015184`` from R to L
     - +1.7 / 7.6
   * - ``forward_slot[3]``
     - SDFHx1 SL
     - -2.6 / 12.1
     - SDFHx4 L
     - +3.1 / 6.1
   * - first flop of chain 0 (``g_bank[0].u_bank/g_record[9].value[3]``, SI)
     - SDFHx1 L
     - -1.0 / 8.6
     - none: SDFHx4 L (+0.6 / 2.5) and SDFHx4 SL (+0.5 / 3.3) take setup
       under the 5 ps floor of the ``scan_in`` paths
     - -1.0 / 8.6
   * - input entry 1 (``g_in_entry[1].value[93]``)
     - SDFHx1 R
     - -0.6 / 16.9
     - SDFHx4 L
     - +2.3 / 15.2

For ``forward_slot[3]`` the step now expects +3.1 ps of hold and 6.1 ps
of setup with the 4-drive L variant, where the one-corner sessions of
run 034 read +3.29 ps and 5.97 ps on the same layout. In run 034 the
step had expected -8.9 to -15 ps for its variants and taken none.

The stage's own timing of the layout that it wrote, one corner and one
mode a session as sign-off times it (``5_6_hold.rpt``)::

    round    setup_ss  hold_func hold_shift       <0  <target  cells  swaps
    1            1.09      -3.95      -3.95        9       85      -      -
    2            1.46      -2.25      -2.25        1       54      4     35

``context_second_valid``, ``forward_slot[3]`` and input entry 1 now
meet hold; the nearest to 0 ps of the rest is ``post_ready`` into
``post_second_valid`` at +0.21 ps. The one endpoint left is the first
flop of chain 0, from ``scan_in[0]``, which the round did not change:
-1.02 ps before it and -2.25 ps after it. The register that the port
delays count from, the one nearest the mean clock arrival, moved with
the round's changes from ``g_bank[14].u_bank/g_record[2].value[11]`` to
``d1_map[55]``, which moves the start of every path from a port; this
one lost 1.2 ps with no change on it. Its setup at SS is 8.6 ps, against
the 5 ps floor that the stage keeps on ``scan_in`` paths, since flat
timing read those with 0.4 ps to spare in run 030.

``cqe_slice_route_035.png`` is the slice's final report image, scaled
to 420 pixels wide as before (``convert final_all.webp.png -resize 420x
-colors 256``). The sequencer's equals ``cqe_seq_route_032.png`` pixel
for pixel (``compare -metric AE`` reads 0), so it has no new one.

Sign-off
--------

The sequencer was signed off as soon as its views were written, from
10:35, by ``signoff run signoff/cqe_seq.toml -j 5`` with its output in a
folder of its own::

    SIGNOFF PASS cqe_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Setup +0.69 ps at SS and hold +0.47 ps at FF, the figures recorded in
``runs/signoff.csv`` from run 032, so ``record`` passes. Scan shift
through its four chains passes on the routed netlist (``make
scan-sim-seq SCAN_STAGE=6_final``).

The slice was signed off as soon as its views were written, from
11:57, by ``signoff run signoff/cqe_slice.toml -j 10`` with its output
in a folder of its own::

    SIGNOFF OPEN cqe_slice (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

``slack`` reads hold -2.249 ps at FF in both modes, ``scan_in[0]`` to
the first flop of chain 0, 1 of 29,009 endpoints; setup +1.47 ps at SS.
``record`` is open under its pending row. Every other check passes:
drop 0.45%, clock slew 57.3 ps, slew 0.3163 ns at worst, DRC and router
violations 0, LVS, equivalence, gate simulation, bench, coverage and
mutants. Scan shift through its four chains passes on the routed netlist
(``make scan-sim-slice SCAN_STAGE=6_final``), and the four-state reset
check of the RTL (``make reset-check``) passes on every level.

What was not run
----------------

The top was not built on these partitions before this record was
written: ``make views-top FLOW_CORES=7`` started at 11:57 beside the
slice's sign-off, at a lower priority, and was stopped with the session
after its global routing. So neither the top's sign-off nor flat timing,
the clock tree check across the hierarchy, the top's scan shift and
drop, the level figures or the top's floorplan check has run on run
035's partitions, and ``make signoff`` itself was not run: its checks of
the partitions were run one by one as above. The partitions' sign-offs
ran without ``--record``; the sequencer's figures equal those recorded
in run 032.
