032 The hold repair stage again, on run 031's layouts
====================================================

Run 031's hold repair stage stopped in both partitions where the detailed
router found no access to a flop's scan enable (DRT-1231). This run
starts from run 031's build folder, in which every stage before the hold
stage was up to date: the partitions' layouts before the stage are run
030's. It runs the stage again on both partitions
(``make views-slice HOLD_LEVELS='slice seq' FLOW_CORES=10`` beside
``make views-seq HOLD_LEVELS='slice seq' FLOW_CORES=5``) and fixes the
stage at each fault it met, in six commits.

Faults met and fixed
--------------------

1. Commit 3ef362f. The failed router call takes the wires off every net,
   so the stage now lists the pin and stops, and flow.mk runs it again
   from its source; each round then routes the nets of the listed pins'
   instances again from scratch. The rounds repeat exactly: both
   partitions met the same failure at the same pins as in run 031, and
   their second runs routed clean. The sequencer's first round (211 nets)
   routed in 1,265 s and the slice's (99 nets) in 1,264 s.

2. Commit f96299b. The sequencer's second round tried 37 delay cells,
   kept none, and made 5 swaps. A round of swaps alone skipped routing,
   but each cell tried and taken out again had left its net without
   wires: 145 nets were unrouted, among them ``wack_valid`` and
   ``post_valid[2]``, and sign-off's timing of that layout read hold
   -8.39 ps (``post_valid[2]`` into its skid entry, -9.0 ps against the
   round before; ``wack_event`` -22.7 ps). The stage then routed again
   where a net's pins or wires differed from the start of the round (see
   item 5).
   The same commit takes ``cqe_ready`` out of the sequencer's margin
   ports: its paths started with 0.75 ps of setup at SS, and the swaps
   that the 18 ps margin asked for on the release FIFO's paths took them
   to -2.59 ps after the first round.

3. Commit 466a8e1. The slice's second round tried swaps and took each
   back, kept none, and its first delay cell then failed with EST-0104.
   The stage now reads the extracted wires again before its delay cells
   in every round.

4. Commit d5107a6. The list of pins without router access stays in the
   build folder, so that a later run of the stage routes their nets
   again from the start.

5. Commit 89b4172. In the next run the sequencer's second round again
   kept no cell and made 3 swaps; the nets' pins and wires matched the
   start of the round, but ending the global router's incremental pass
   took the wires off 93 nets, and sign-off's timing read hold -8.37 ps
   where the round before had read +0.47 ps. The stage now routes again
   after every round.

6. Commit b92f3b3. The slice's second round, with the fix of commit
   89b4172 not yet made but taken by that round all the same (it kept one
   delay cell, so it routed), routed 409 nets again for one cell and left
   the slice worse than its first round: setup -0.66 ps and hold -2.78 ps.
   The stage now runs one round, and on the slice and the sequencer by
   default.

The stage's rounds
------------------

Sign-off's timing of each layout, from the stage's own sessions
(``5_6_hold.rpt``; setup at SS in ``func``, hold at FF, in ps):

.. code-block:: text

   level      round  setup_ss  hold_func  hold_shift  <0  <target  cells  swaps
   cqe_slice  1          1.09      -3.95       -3.95   9       85      -      -
   cqe_slice  2          1.45      -1.78       -1.78   4       52      4     31
   cqe_slice  3         -0.66      -2.78       -2.78   5       39      5     31
   cqe_seq    1          0.71      -5.50       -5.50   5       65      -      -
   cqe_seq    2          0.69       0.47        0.47   0       35     35     71

Row 1 is the layout before the stage (run 030's), row 2 the layout after
the first round. The slice's row 3 is the second round's, which the stage
no longer makes. The sequencer's second round was stopped while routing,
once its first round had met both targets.

* Slice, first round: 31 swaps (5 cells resized, such as the input buffer
  of ``ctx_ready``, BUFx6f to BUFx4f) and 4 delay cells; 9 cells placed
  or moved and 99 nets routed in 1,245 s without a violation. Still
  under 0 after it: ``forward_slot[3]`` (-1.78 ps, from ``fwd_data[3]``),
  ``context_second_valid`` (-1.61 ps, from ``ctx_ready``), chain 0's first
  flop (-1.02 ps, from ``scan_in[0]``) and ``g_in_entry[1].value[93]``
  (-0.61 ps, from ``in_data[121]``). Each had less setup at SS than the
  smallest delay cell takes: the stage's session put
  ``context_second_valid`` at 1.6 ps and ``forward_slot[3]`` at 3.0 ps.
* Sequencer, first round: 71 swaps (5 resized) and 35 delay cells: 28 on
  the write acknowledgment skid's entry 1 data bits for the 18 ps margin
  of ``wack_data``, and one each at the miss endpoints of run 030
  (``ctx_valid[3]`` into its skid's ``entry_valid[0]`` and write pointer,
  ``post_valid[2]`` into its skid's ``in_ready``, ``wack_valid`` into its
  skid's write pointer, ``rr_full[3]``), ``rr_full[2]`` and a ring
  frame register; 40 cells placed or moved and 189 nets routed
  in 1,450 s without a violation. Its worst hold is 0.47 ps at
  ``post_valid[2]`` into its skid's write pointer, whose setup is 1.01 ps.

The layouts signed off are the first round's (``5_6_hold_1.odb`` of
each partition), which the stage with one round writes: the stage had
already written them in these runs, with the stage of commits d5107a6
(slice) and 89b4172 (sequencer), whose first rounds do what commit
b92f3b3's does. They were copied in place of the stage's result, and the
stage's input record in the build folder brought up to date, by hand,
rather than run once more; each partition's first round gave the same
figures in both of its runs with these settings.

Sign-off
--------

``make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8
SIGNOFF_PARTITION_CORES=7`` in the same build folder found both
partitions up to date, finished them, wrote their views and signed them
off side by side from about 19:10 UTC. The sequencer's run read FAIL only
because the pending row of its slack had nothing left under it (commit
d8d28ac takes the row out), and the sequencer was signed off again with
the same command.

::

    SIGNOFF OPEN cqe_slice (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN cqe_seq (not signed off): 26 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cqe_seq: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

* Slice: setup +1.5 ps at SS; hold -1.8 ps at FF in both modes on 4 of
  29,009 endpoints (5.0 ps in all), the four named above, as the stage's
  own timing read them. Every other check passes.
* Sequencer: setup +0.7 ps at SS; hold +0.5 ps at FF in both modes
  (``post_valid[2]`` into its skid's write pointer). In its second run
  every check passed but ``record``, for which the project had no
  recorded figures.

The sequencer being clean but for its record, the pending row of the
records was split to name the slice and the top alone (commit b56597b),
and a third run, ``signoff run signoff/cqe_seq.toml -j 7 --record``,
wrote its 30 figures to ``runs/signoff.csv`` and read SIGNOFF PASS, the
last line above: the sequencer is signed off.

``make signoff`` then ran the project's own checks of the partitions
while it built the top: the four-state reset check passed (6 runs on 3
levels), and scan shift through every chain passed on both routed
partitions (slice 4 of 4 chains, 14,133 flops; sequencer 4 of 4, 4,935
flops).

What was not done
-----------------

* The top was being built on the new partition views when this record
  was written; neither the top's sign-off, nor flat timing,
  nor the clock tree check across the hierarchy, nor the top's scan
  shift and drop have been run on these layouts. Whether the 28 delay cells on
  ``wack_data`` mend flat timing's misses of run 030 is not known.
* No stage was run from a fresh clone: the layouts before the stage come
  from run 031's fresh clone, and the stage's result was copied in by
  hand as described above.
* The stage's rounds still meet a moving reference: sign-off's
  reference register for the port delays is the register nearest the
  mean clock arrival, which a round's changes can move to another
  register. The second rounds of both partitions read worse layouts, and
  the stage keeps the last round's layout rather than the best.
* The slice's four misses have less setup at SS than the smallest delay
  cell takes. The window is set by the port registers' clock branch, all
  SL buffers, which against the reference register (behind an R clock
  gate) arrives about 35 ps late at FF and 41 ps early at SS (read on
  run 030's slice, ``ctx_ready`` into ``context_second_valid``). No
  change to that branch was tried.
