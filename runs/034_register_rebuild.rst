034 A fresh build with the register step, and why it refused forward_slot[3]
============================================================================

Run 033 was stopped before its sign-offs ended and its build folder was
lost. This run builds every level again from a fresh clone with the
hold stage's register step (commits 0f118b7 and 99c5f6e), to sign off
the layouts that the committed flow writes.

Command, in a clone of commit 7805da7 with its ``build`` a link to an
empty folder, from 03:54 UTC on 30 December::

    make views-slice FLOW_CORES=10
    make views-seq FLOW_CORES=5
    make -j2 signoff SIGNOFF_RECORD=1 FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7

the first two side by side, the third once both had ended. The clone
took commit 028ea1e (the root Makefile alone) by ``git pull`` before
``make signoff`` started.

The stages
----------

The slice reached global routing at 04:28, its repair stage ran from
about 05:52 to 06:55 and its threshold-voltage swaps ended at 07:10. Its
layout before the hold stage repeats run 030's: setup +1.09 ps at SS,
hold -3.95 ps at FF on 9 endpoints, 85 under the 3 ps target. The
sequencer ended at 07:54 (its detailed routing took 42 minutes for the
first pass at 5 threads); its hold stage's round table equals run 032's
line for line: setup +0.71 ps and hold -5.50 ps before, +0.69 ps and
+0.47 ps after, 35 delay cells and 71 swaps, no register changed.

The slice's hold stage met the router's pin access failure
(DRT-1231, at ``g_entry[14].map_value[51]/SE``) on its first attempt,
about 30 minutes in; the second attempt, with that instance's nets
routed again, routed the round's 139 nets clean in 1,162 s. Its round
made 31 swaps and 4 delay cells, and the register step changed three
registers (figures are the stage's expectations):

* ``context_second_valid``: SDFHx1 L to SDFHx4 L, hold -1.6 to +1.7 ps,
  setup 7.1 ps, with one buffer of its path (``hold_eco_015184``) from R
  to L for setup;
* the first flop of chain 0, ``g_bank[0].u_bank/g_record[9].value[3]``:
  SDFHx1 L to SDFHx3 SL, hold -0.8 to -0.6 ps;
* input entry 1 (``g_in_entry[1].value[93]``): SDFHx1 R to SDFHx4 L,
  hold -0.6 to +2.4 ps.

``forward_slot[3]`` got neither a delay cell (5.6 ps short of the target
within the setup floor) nor another register, and the stage expected 38
endpoints short of the target after the round.

Why the register at forward_slot[3] stayed
------------------------------------------

Sessions set up as sign-off times a level (one corner loaded, the
extracted wires, the level's own constraints) on the slice's
``5_5_vt.odb`` read ``forward_slot[3]``'s register as SDFHx1 SL, clocked
through ``clkbuf_leaf_216`` (SL buffers, 263.8 ps at FF), with hold
-2.56 ps at FF and setup +12.05 ps at SS. Each drive and flavour of the
register, put in its place, kept the sum of the two at about 9.5 ps; the
4-drive L variant read hold +3.29 ps and setup +5.97 ps.

A copy of the hold stage with a line logged for each variant, run on a
copy of the slice's folder, showed the step's own estimates for the same
variants: hold -8.9 to -15 ps from a start of -1.45 ps, setup 28 to 44
ps, so every variant was refused as a loss of hold. The step took a
variant's effect from this session's slack, with both corners loaded and
the rest on extracted wires; for ``context_second_valid`` the estimates
were close to the one-corner figures, for ``forward_slot[3]`` they were
wrong by about 12 ps of hold. Commit 0d90df4 makes the step measure each
variant one corner a figure, on estimated wires before and after the
change (run 035).

Outcome
-------

The session ended about ten minutes after the slice's hold stage had
routed its round (08:31), before any level was signed off, and the build
folder was lost with the machine. This record has no sign-off line and
no picture. From the stage's expectations above, the slice would still
have missed hold at ``forward_slot[3]`` (about -1.5 ps) and at the first
flop of chain 0 (about -0.6 ps).
