033 A fresh build with register variants in the hold stage
==========================================================

Run 032 signed off the sequencer on layouts that were put in place by
hand, and left the slice 1.8 ps short of hold at FF on four input port
paths whose setup at SS left no room for a delay cell. The top and flat
timing had not been run on those partitions. This run builds every level
from a fresh clone with an empty build folder, reads the cause of the
slice's window, adds a step to the hold stage that changes the register
at the end of such a path, and signs off every level with the project's
own checks.

Command, in a clone of commit 29ca5ab with its ``build`` a link to an
empty folder, from 07:47 UTC on 29 December::

    make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7

The clone took commits 0f118b7, 99c5f6e and 9e26d9b by ``git pull`` while
it ran, as described below; no stage before the hold stage reads a file
that they change.

The window at the slice's input ports
-------------------------------------

A hold path from an input port starts at the input delay, which counts
from the clock pin of the register nearest the mean clock arrival (the
reference that ``at_mean_arrival`` picks, ``g_bank[12].u_bank/
g_record[12].value[13]`` here), and ends at a port register. With the
5% derates that sign-off requires, the reference's arrival is taken
early and the port register's late, and the timer gives no
reconvergence credit for the clock path that they share: its report
reads ``clock reconvergence pessimism 0.00``. The slice's global-routing
estimates at FF, one corner in the session and the functional mode
(``ctx_ready`` into ``context_second_valid``): the reference at 226.7
ps, the port register at 259.9 ps, 9 ps apart before derating and 24 ps
more after it; at SS the same derates cost about 38 ps of setup. The
port registers' own arrivals sit within 15 ps of the mean at both
corners after the tree and after global routing (the port balance at
the tree stage, 632 registers; worst difference between the corners'
offsets 8.5 ps), so the window is the derated clock paths, not a branch
that drifts between corners.

Two changes at the tree were tried on this build's slice and dropped:

* Clock gates in the SL flavour ahead of the tree builder, so that gated
  and ungated branches are of one flavour: run to the tree stage (4
  threads); the register tree came at -13.4 ps (SS) and -14.0 ps (FF)
  from the mean, against -9.6 ps and -9.6 ps with the R gates, and the
  port registers' worst corner difference was 8.4 ps against 7.9 ps. No
  gain to pay a rebuild for.
* The separate register tree hung on the output of the clock's root
  buffer instead of the clock port, so that the reference and the port
  registers share that buffer (a what-if on the global-routing
  database, with 0 to 2 of its 5 delay buffers taken out): the reconvergence
  credit stayed 0.00 ps. The timer gives none between an input delay's
  reference pin and the capturing register.

What remains at the register itself is its hold time, which differs by
cell: in the Liberty tables' middle entries the 4-drive SDFH in the L
flavour holds 5.8 ps less than the 1-drive one at FF (D pin -0.78 ps
against 5.0 ps), for 0.6 ps less setup at SS.

The register step
-----------------

Commit 0f118b7 adds ``swap_register`` to the hold stage: after the delay
cells of a round, each endpoint still short tries every drive and
flavour of its register's cell and keeps the one that gains the most
hold where the register's inputs keep the setup floor and its outputs
lose neither setup nor hold; where the variant takes the endpoint's own
setup under its floor, faster flavours on the hold path may give it
back. A wider register is legalized with the new cells. On the slice's
global-routing database, with every other cell locked, ``context_second_valid``
went from SDFHx1 L to SDFHx4 L with +6.3 ps of hold and the same setup,
and legalized.

The clone took that commit before the sequencer's hold stage. There the
step changed 33 registers of the write acknowledgment skid that were
short only of the 21 ps target of the ``wack_data`` ports (their hold
+12 to +21 ps), and the stage's own sign-off timing of the result read
setup -1.52 ps and hold -1.93 ps (at ``ctx_valid[3]`` and
``ctx_valid[2]`` into their skids), where run 032's first round had read
+0.69 ps and +0.47 ps: the wider flops load their clock leaves, and the
reference register moved from a release queue flop to a context skid
flop. Commit 99c5f6e runs the step only where an endpoint is still
expected under 0 ps after the delay cells. The sequencer's stage was run
again with it (``make views-seq FLOW_CORES=7`` in the same folder): 71
swaps and 35 delay cells, no register changed, as in run 032.

Commit 9e26d9b runs the top's own checks beside its sign-off and adds
``SIGNOFF_RECORD=1``. The first ``make signoff`` was stopped for it
while the slice's repair stage was routing; that stage's process ran on
to its end and wrote ``5_4_eco.odb``, and ``make -j2 signoff
SIGNOFF_RECORD=1 FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7``
then went on from it.

Outcome
-------

The run was stopped before its sign-offs ended, and its build folder
was lost with the build machine, so this record has no sign-off line and
no picture. The figures above are those read while it ran: the window
analysis on the slice's global-routing database, the trials at the tree
stage, and the sequencer's hold stage before and after commit 99c5f6e.
Run 034 built every level again from a fresh clone.
