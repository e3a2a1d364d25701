031 A hold repair stage on the final layouts of the partitions
==============================================================

Run 030 met setup at every level and flat but missed hold at partition
input ports: the slice by 4.0 ps on 9 endpoints, the sequencer by 5.5 ps
on 5, and flat timing by 3.1 ps (``func``) and 8.3 ps (``shift``) on 3
``wack_data`` endpoints inside the sequencer. No stage mended hold on the
final layouts. This run adds one (flow/lib/hold_eco.tcl, results
``5_6_hold.odb``) to the slice and the sequencer and lays out every level
again from a fresh clone.

The stage
---------

The flow's own sessions load both corners, and there a port's delays
count from the register nearest the mean clock arrival at both corners.
Sign-off loads one corner a session and takes its reference register at
that corner. On the slice of run 030 the registers behind its input
ports hang on the ungated branch of the tree, all SL buffers, while the
registers near the mean sit behind clock gates in R. Against the mean,
the port registers' clock came about 35 ps late at FF and 32 ps early at
SS, so the flow saw hold met where sign-off did not.

The stage therefore times the routed layout as sign-off does: the wires
extracted as the repair stage extracts them, then one session a corner
and mode (fast ``func``, fast ``shift``, slow ``func``), side by side,
each with that corner's Liberty alone and the level's own constraints
(flow/lib/hold_timing.tcl). On run 030's sequencer these sessions read
sign-off's figures exactly: hold -5.50 ps at FF and setup +0.71 ps at
SS. Each endpoint under 3 ps of hold at FF then gets, from the endpoint
back along its worst path:

1. slower threshold flavours (SL to L to R), which keep every wire;
2. smaller drives of the same cells on their own origins;
3. a delay cell (BUFx2 in SL, L or R, then HB1 to HB4) at the input on
   the path with the most setup, the fastest that reaches the target,
   else the one that gains the most.

Each change must leave every input of the changed cell with at least 5
ps of setup at SS, or 2 ps where the pin's worst setup path starts at a
functional input port (flat timing read those paths with 200 ps or more
to spare in run 030, but the scan inputs with 0.4 ps), and put no pin
more over its slew or capacitance limit. New cells are placed among
locked cells, and only their nets and the nets of moved or resized cells
are routed again. The stage times the new layout again and repeats, two
rounds at most, and reports sign-off's figures of each round in
``5_6_hold.rpt``. The sequencer's inputs from the top's own ports
(``wack_valid``, ``wack_data``, ``cqe_ready``) take an 18 ps margin on
the target, since flat timing read ``wack_data[25]`` 15.7 ps tighter
than the sequencer alone (``shift``: +7.4 ps alone, -8.3 ps flat).

Trials on run 030's layouts
---------------------------

The stage was first run on run 030's routed partitions, in copies of
their build folders:

* Sequencer, delay cells only and no port margin: sign-off's timing of
  the second round read hold +1.36 ps at FF (was -5.50 ps) and setup
  +1.52 ps at SS (was +0.71 ps), with 9 cells; their nets routed in 10
  minutes without a violation.
* Sequencer, with the 18 ps margin on the top's ports: the first round
  made 92 swaps and put 35 cells in, and expected 40 endpoints to stay
  short of their targets. The entry 1 data bits of the write
  acknowledgment skid reached 18 to 20 ps alone, but its write pointer
  only about +4.0 ps and ``entry_valid[1]`` about +9.3 ps. The trial was
  cut off while routing that round.
* Slice, with a setup floor of 5 ps everywhere: the first round started
  at hold -3.95 ps (9 endpoints under 0, 85 under 3 ps) and setup
  +1.09 ps, and made 7 swaps and 6 cells. The paths into the input
  entries, ``context_second_valid`` (hold -4.0 ps with 12.1 ps of setup),
  ``forward_slot[3]`` and chain 0's first flop stayed short: a BUFx2 in
  SL took 19.7 ps of setup at SS for 9 ps of hold at FF. The 2 ps floor
  on functional port paths and the smaller drives (commit a35156b) come
  from this trial. The trial with the 2 ps floor was cut off in its
  timing.

The trials also found two faults of the stage's first version, fixed
before this run: after a swap the estimator refused every delay cell
(EST-0104) until the extracted wires were read again, and two timing
sessions of the slice wrote their run-time Liberty copy under one name.

Layout
------

Every stage before the new one gave the layouts of run 030 again: the
slice's swap stage printed the same figures, and the sequencer's stage
started from sign-off's figures of run 030 (setup +0.71 ps, hold -5.50
ps).

The stage's first round, then each level's stop:

.. list-table::
   :header-rows: 1

   * - Level
     - Round 1 at the start (sign-off's timing)
     - Changes of round 1
     - Detailed route of round 1
   * - ``cqe_slice``
     - setup +1.09 ps, hold -3.95 ps (9 endpoints under 0, 85 under 3 ps)
     - 31 swaps (5 cells resized), 4 delay cells; 9 cells placed or moved,
       94 nets to route
     - DRT-1231 at ``g_entry[14].map_value[51]$_DFF_P_/SE`` in the first
       pass, about 120 um from every change
   * - ``cqe_seq``
     - setup +0.71 ps, hold -5.50 ps (5 under 0, 80 under their targets)
     - 99 swaps (7 cells resized), 35 delay cells; 42 cells placed or
       moved, 206 nets to route
     - DRT-1231 at ``u_release.u_fifo.g_copy[1].held[21]$_DFF_P_/SE`` in
       the third pass, with 6 violations left

Both pins are the scan enables of flops that no change touched. The
stage's retry, which the repair stage uses too, routed the nets of each
such flop again and then every net without a wire from scratch. The
failed call had taken the wires off the whole layout: the retry's global
route gave 853,614 guides on the slice and 242,876 on the sequencer,
against 851,295 and 243,091 in the flow's own full routes.

* Sequencer: the retry's detailed route took 2,951 s and left 6
  violations, and the stage stopped there (FLW-0969).
* Slice: the retry took an hour and routed clean, but the whole level was
  routed again. Sign-off's timing of the next round read setup -23.04 ps
  (was +1.09 ps) and hold -3.54 ps. Round 2 made 12 swaps and 6 delay
  cells, and its 744 nets routed clean in 1,567 s. The layout written
  read:

  .. code-block:: text

     round    setup_ss  hold_func hold_shift       <0  <target  cells  swaps
     1            1.09      -3.95      -3.95        9       85      -      -
     2          -23.04      -3.54      -3.54        8      117      4     31
     3          -23.04      -3.67      -3.67        7       83     10     43

  The run went on to the slice's views, which nothing used.

Result
------

No level reached sign-off, and no figure of run 030 changed. The run was
stopped before the top. Commit 3ef362f changes the stage: where the
router finds no pin access, the stage lists the pin and stops, and
flow.mk runs it again from its source, routing the nets of the listed
pins' instances again from scratch in each round. Run 032 goes on from
this run's build folder.

What was not done
-----------------

* No sign-off run, no flat timing and no own checks on this run's
  layouts.
* The cause of the router's failure at an untouched flop's scan enable
  was not found. Both flops hang on gated clock nets with a non-default
  rule, which the stage leaves free to move, while it holds all other
  kept wires; that link is a guess that no trial has tested.
