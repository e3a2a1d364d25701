030 No window work in the slot records, chains ended at their ports, every level laid out again
================================================================================================

Run 029 left three things open that a new layout could settle: a slot
record could still hold a window clear, and so a descriptor, when the
clear queue was full; both ends of the slice's scan chain 1 lay far from
their ports; and two flow stages gave the sequencer a clock slew and a
slew failure. Commits 23cda46 (RTL), 22ee018 (flow) and 3e50903 (scan
stitch) change them, and every level was laid out again from a fresh
clone.

No window clear left in a slot record
-------------------------------------

In run 029 a posted message's clear went into the slice's four-entry
clear queue, and only a clear that found all four entries held by other
connections stayed in its slot record, where a descriptor that reopened
the slot waited for it through an urgent pick. Now no post is made while
all four entries are held, so every clear finds room. The record's
clear-pending flag, the urgent pick, the record's clear pick and the
descriptor's wait are gone, and so is the post's clear request as a term
of every record flag's next value. That request was an OR across the 16
banks, and the slice's worst paths after routing in run 029 ended at
those flags.

Clears of different connections come at most every other cycle, since a
post of another connection can only follow a post that is not a chain
post, and the engine takes an entry every other cycle. The queue grows
only while a mark already picked holds the engine (up to four cycles) or
a ring write of ``conn_state`` holds the window port (one cycle). No test
fills it, so the wait for a full queue is not exercised.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit a7073d0 (run 029)
     - Commit 23cda46
   * - ``prompt_reuse_desc_per_kcycle``
     - 1000
     - 1000
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Line and branch coverage
     - 98.9%, 97.6%
     - 99.5%, 98.5%
   * - Mutants caught, all and control (the top's draw)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The survivors of the top's draw are again the two of run 016: a ready
flag that a post does not clear and the gate enable of ``d1_same_slot``.

Scan chain ends
---------------

The stitch orders a level's scan flops in a serpentine over bands of
rows and cuts the order into chains. A chain cut from the middle of the
order began and ended in rows far from the ports. Each chain is now
turned and started at the point of its order that puts its first flop
nearest its ``scan_in`` port and its last nearest its ``scan_out`` port,
which joins the order's two old ends by one link between flops. A port
path has the port's budget, 235 ps inside the slice in ``func``, and a
link a whole cycle. On the slice's globally placed database:

.. list-table::
   :header-rows: 1

   * - Chain
     - Run 029: first / last flop from its port
     - Run 030
   * - 0
     - 12.5 um / 161.8 um
     - 8.6 um / 8.6 um
   * - 1
     - 165.6 um / 214.2 um
     - 34.9 um / 36.9 um
   * - 2
     - 210.3 um / 212.1 um
     - 75.8 um / 71.5 um
   * - 3 (``ring_clk``)
     - 113.1 um / 192.4 um
     - 118.3 um / 115.3 um

The chains' flop-to-flop wire, by Manhattan distance at global
placement, is 29.6, 24.5, 28.7 and 0.5 mm (run 029: 21.2, 19.8, 25.3 and
0.6 mm on a different placement).

The sequencer's clock slew and slew
-----------------------------------

The tree stage's port balance hangs a port register that arrives more
than 15 ps from the mean on a nearer net of its branch. In run 029 it
moved 72 registers of one skid entry onto the root buffer of their
gate's tree, a BUFx12 that then drove 81 sinks with 85.6 ps of clock
slew at TT. The balance now counts the sinks of each net as registers
move. A buffer's net that moved registers take over 40 sinks is split
onto copies of that buffer, driven from its input and placed at the
centre of their registers, 40 at most on each; a clock gate's net takes
them up to 40 sinks. On run 029's placed sequencer the stage made 12
copies for six nets of 46 to 80 sinks and still moved all 390 port
registers.

The swap stage took the sequencer's ``cqe_event`` register from L to R
for hold in run 029, which left its output at 0.3487 ns of slew against
0.32 ns. A swap is now kept only if no pin more is over its slew limit
(``sta::max_slew_violation_count``). On run 029's routed sequencer the
stage then left 0 pins over the limit instead of 3, with the same setup
(-5.8 ps) and hold (-9.0 ps) in the flow's timing.

Layout
------

The run was made in a clone of the repository with its ``build`` a link
to an empty folder. The partitions were built from commit 3e50903, the
slice with 10 threads and the sequencer with 5 beside it, so that the
slice, the longer of the two, had more of the machine::

    make views-slice FLOW_CORES=10
    make views-seq FLOW_CORES=5
    make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7

The partitions ran from 23:05 to 01:08 UTC on 2026-12-27 and 28, after
a first start at commit 22ee018 two minutes earlier that was stopped in
synthesis to take the scan stitch change. ``make signoff`` found every stage of the
partitions up to date, merged their GDS again and signed them off while
it built the top.

The slice's synthesized logic shrank by 3.2% (9,464.0 um2 in 67,265
cells, was 9,773.5 um2 in 67,327), which puts its start utilization at
54.0% against the 54% target. Its flow ran faster than in run 029: the
tree stage ended at setup -14.8 ps and TNS -457.7 ps at SS (run 029:
-23.5 ps and -2,982.2 ps), and the repair stage went from -56.7 ps and
TNS -571.8 ps before its change to -2.0 ps and -3.8 ps after it (run
029: -31.1 ps and -3,150.7 ps to -14.8 ps and -222.9 ps). The swap
stage left setup +0.5 ps at SS and hold -6.0 ps at FF in the flow's
timing. On this placement the sequencer's tree stage moved 26 port
registers and put 6 delay buffers in, and no net came over 40 sinks, so
the split made no copy here; it was seen to work only on run 029's
placement, above. The port balance on the routed tree moved 20
registers, and the swap stage left setup +0.8 ps and hold -7.3 ps with
no pin over the slew limit. ``cqe_slice_route_030.png`` is the slice's
final report image, scaled to 420 pixels wide as
``cqe_slice_route_029.png`` was (``convert final_all.webp.png -resize
420x -colors 256``).

Partitions at sign-off
----------------------

::

    SIGNOFF OPEN cqe_slice (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN cqe_seq (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The first sign-off of the sequencer in ``make signoff`` read FAIL on
``clocks`` and ``electrical`` only because their pending rows of run 029
had nothing left failing under them. The rows were taken out (commit
dde6798, the pending file alone), and both partitions were signed off
again in the clone with the command that ``make signoff`` gives them,
into the same folders, before the top's sign-off began. The lines above
are from those second runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 030
   * - Slice setup at SS
     - -4.7 ps on 8 (``scan_in[1]``), output setup -14.4 ps on 2
       (``scan_out[1]``)
     - +1.1 ps (``post_ready``), output setup +7.1 ps
   * - Slice hold at FF
     - +0.6 ps
     - -4.0 ps on 9 (``ctx_ready``, ``in_data[104]``, ``fwd_data[3]``,
       ``in_data[127]``, ``scan_in[0]``)
   * - Slice drop (VDD / VSS), clock slew at TT, power
     - 0.50% / 0.48%, 46.6 ps, 29.3 mW
     - 0.45% / 0.45%, 57.3 ps, 28.6 mW
   * - Sequencer setup at SS
     - -4.9 ps on 4 (``cqe_ready``)
     - +0.7 ps (``post_valid[2]``), output setup +9.6 ps
   * - Sequencer hold at FF
     - -9.7 ps on 27
     - -5.5 ps on 5 (``ctx_valid[3]``, ``post_valid[2]``,
       ``wack_valid``, ``rr_valid[3]``)
   * - Sequencer clock slew at TT
     - 85.6 ps on 69 pins (fails)
     - 49.0 ps
   * - Sequencer slew at SS
     - 0.3487 ns on 3 pins (fails)
     - 0.3058 ns
   * - Sequencer drop (VDD / VSS), power
     - 0.53% / 0.53%, 31.4 mW
     - 0.53% / 0.53%, 31.3 mW

Both partitions now miss only hold at input ports, by at most 5.5 ps, on
registers whose clock arrives later than the mean that the port delays
count from; setup passes at every level of both. The slice's chain 0 now
starts 8.6 um from ``scan_in[0]``, and that short path misses hold by
1.0 ps. Every other check of both partitions passes: DRC, LVS, routing,
grid, macros, placement, equivalence, gate simulation, bench, coverage,
mutants, crossings, power, drop, clocks and electrical.

The top and the hand-off
------------------------

``make signoff`` built the top from 01:08 to 02:10 and wrote the
hand-off, whose flat timing and clock tree ended at 02:34, and signed
off the top from 02:34 to 03:24 (DRC took 50 minutes). The top's repair
stage went from setup -10.6 ps and hold -6.2 ps to setup +31.0 ps after
its swaps, and its partition clock trim took hold at FF from -4.1 ps to
+3.3 ps in the flow's timing. Global routing of every level ended
without overflow, and detailed routing and the repair stages without a
violation.

::

    SIGNOFF OPEN cqe_top (not signed off): 27 passed; open: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The top passes every check of its own: setup +31.2 ps at SS
(``desc_data[85]`` into ``u_dist``), output setup +34.5 ps, hold
+6.9 ps at FF (``wack_data[25]`` to the sequencer's pin), drop 1.76% on
VDD and 1.75% on VSS at ``u_slice3`` with each partition's power from
its own run (148 mW), clock slew 48.3 ps at TT, LVS and DRC. ``levels``
reads both partitions' runs as OPEN. ``cqe_top_route_030.png`` is the
top's final report image, scaled to 480 pixels wide as
``cqe_top_route_029.png`` was.

The project's own checks
------------------------

* Flat timing (hand-off): fails on hold. Hold -3.1 ps at FF in the
  functional mode and -8.3 ps in shift, on 3 endpoints, from
  ``wack_data[25]``, ``[7]`` and ``[26]`` into the sequencer's write
  acknowledgment skid entry 1. Setup passes, +0.4 ps at SS, and the
  chain end at ``scan_in[14]`` that missed in run 029 passes. Every
  driver is annotated but 3,698 in the named classes.
* Clock tree (hand-off): passes, 579.3 ps insertion and 74.1 ps spread
  at SS, 398.9 ps and 69.3 ps at FF; the slice alone 414.6 ps and
  66.2 ps, the sequencer alone 261.3 ps and 54.2 ps at SS.
* Four-state reset check: ``RESET CHECK PASS`` on every level.
* Scan shift: ``SCAN SHIFT PASS`` at every level.
* Drop with each partition's current spread over its pins: passes,
  0.81% on VDD and 1.32% on VSS at a supply pin of ``u_seq``, 148.1 mW
  in all (28.63 mW a slice and 31.29 mW for the sequencer from their
  sign-off runs, 2.31 mW of top cells).
* Level figures: pass, utilization 64.6% (slice), 61.9% (sequencer) and
  82.1% (top), SLVT share 16.1%, 11.4% and 8.4%, channels 11.664 um.
* The top's floorplan check on its placed database: passes.

``make signoff`` ended with ``signoff: failed: cqe_slice cqe_seq cqe_top
flat-timing`` and exit status 2, since no level reads SIGNOFF PASS and
flat timing misses hold.

A clean-clone ``.ci/run`` with an empty HOME passed on commit dde6798,
which holds every RTL, flow and stitch change of this run, and again on
commit b39dc11 with this record (about 29 minutes).

What was not done
-----------------

The run is one ``make signoff`` after the two partition builds, in one
clone at one commit's flow; the second sign-off of both partitions,
after the pending file changed, was run by hand with the command that
``make signoff`` gives them, as above. The remaining misses are all hold
at partition input ports, by 3.1 ps to 8.3 ps: registers that a port
feeds are clocked later than the mean arrival from which the port delays
count, and the paths into them are the ones whose setup was repaired
first. No hold repair was tried on the final layouts. A hold cell in
front of each endpoint still missing, placed and routed as a scripted
stage on the final layout and timed on its extracted wires, is the next
step; it changes the partitions' views, so the top would be signed off
again after it. The slice's clock slew (57.3 ps at TT against 60) and
slew (0.3171 ns against 0.32) pass with little margin.

A trial of the repair stage on this run's routed sequencer (flow/lib/eco.tcl
with the changed nets alone routed again, in a copy of its build
folder) did not move the worst hold endpoint in its own timing (-27.5
ps with the stage's 10 ps margin, on ``rr_full[3]``) and was stopped
during its detailed routing; the sequencer stays out of the repair
stage.
