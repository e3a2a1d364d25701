029 Window clear queue and the ack_count sweep read, every level laid out again
===============================================================================

Two directed tests of the bench failed on the frozen RTL, and commit
a7073d0 changes the slice and the sequencer for them. Every level was
then laid out again from a fresh clone, with the flow of run 028.

Full rate with prompt slot reuse
--------------------------------

Single-packet messages on four connections of slice 1 at one a cycle,
with the acknowledgments shuffled over 2 to 28 cycles and each of slots
0 to 63 opened again 2 to 3 cycles after its entry left, ran at 995
descriptors in 1,000 cycles (``test=design_review``,
``prompt_reuse_desc_per_kcycle``; seeds 1 to 5 gave 988 to 995).
``desc_ready`` fell 3 times, for up to 3 cycles, with a descriptor
waiting. Each time a descriptor reopened a slot whose posted message
still had its done bit set. The slot record kept that clear as
clear-pending, and a descriptor that found it waited in the classify
stage for an urgent pick of the clear through pick stages A to C and the
window engine. Clears were picked only after ready and reread picks, so
under full-rate traffic they were often still pending when the slot came
back.

The posted message's clear now leaves the record. It enters a queue of
four entries, each a connection and a 64-bit mask of the bits to clear,
and a clear of a connection that already has an entry is merged into
it. The connection and MSN come from the chain registers of the post, so
the queue adds no read of the records. The window engine starts a queued
clear directly, without a pick, in one read and one write, and takes the
queue ahead of every set. A window read over the ring waits for the
queue too. Only a clear that finds all four entries held by other
connections is kept in its record as before. The same traffic now runs
at 1,000 descriptors in 1,000 cycles.

The fallback to the record is not reached by the bench. A probe with 4
to 16 connections in the slice and seeds 1 and 2 kept full rate in every
run, and the queue never held more than two entries, since clears of two
different connections are at least two cycles apart (a chain post of a
second connection follows a post of its head) and the engine takes an
entry every other cycle. Coverage marks the urgent pick, the record's
clear pick and the record's clear as uncovered, and the top's mutant draw
keeps one survivor there (below).

ack_count read during the count RAM sweep
-----------------------------------------

Row 127 of the count RAM was left at 3 in every lane, the core was reset
for 32 to 43 cycles, and a ring read of ``ack_count[127]`` entered the
ring 0 to 7 cycles after release. It reached the count RAM during the
sweep, before row 127 was swept, and all 8 tries read status 00 and
0x0303030303030303 (``test=core_reset``, ``sweep_read_stale`` 8). The
read took the count RAM's read port during the sweep, which holds back
only the acknowledgment input. A read made during the sweep now returns
0, which every row holds when the sweep ends because no acknowledgment
or reread is taken before then. All 8 tries read 0.

Bench, coverage and mutants
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Commit a7073d0
   * - ``prompt_reuse_desc_per_kcycle``
     - 995
     - 1000
   * - ``sweep_read_stale``
     - 8 of 8
     - 0 of 8
   * - ``stride2_cqe_per_kcycle``, ``random_cqe_per_kcycle``
     - 997, 1000
     - 1000, 998
   * - Line and branch coverage
     - 99.5%, 98.5%
     - 98.9%, 97.6%
   * - Mutants caught, all and control (the top's draw)
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The random-slot pattern keeps no bank rule and carries no rate promise.
The new survivor of the draw makes the descriptor stage's copy of a
record's clear-pending flag ignore the clear that completes it
(``rtl/cqe_slice.sv``, the ``cleared`` term of ``slot_fix``). It can
only show when a clear stays in a record, which no test reaches. The
other survivors are those of run 016. A clean-clone ``.ci/run`` with an
empty HOME passed on commit 053ecff in about 21 minutes, with the top's
early constraint check on its netlist and the partitions as black boxes.

Layout
------

The run was made in a clone of the repository with its ``build`` a link
to an empty folder, at the thread counts of run 026, in two steps. The
partitions were built from commit a7073d0, and the clone was then moved
on to commit 94378c4, whose changes after a7073d0 touch the bench, the
documents and ``make signoff``'s order, not the flow::

    make -j2 views-slice views-seq FLOW_CORES=7
    git pull; make -j2 signoff FLOW_CORES=7 SIGNOFF_CORES=8 SIGNOFF_PARTITION_CORES=7

The first step ran from 16:47 to 20:27 UTC on 2026-12-27, beside a CI
run and the bench. ``make signoff`` found every stage of the partitions
up to date, merged their GDS again and signed them off while it built
the top.

The slice's synthesized logic grew by 3.4% (9,773.5 um2 in 67,327 cells,
was 9,455.8 um2 in 64,817), which puts its start utilization at 55.5%
against the 54% target, inside the floorplan check's 2% band. The
sequencer's grew by 10 um2. The repair stage of the slice read setup
-31.1 ps and TNS -3,150.7 ps at SS before its change, on the record
flags of every bank, and -14.8 ps and -222.9 ps after it; the swap stage
left -14.8 ps and -91.6 ps in the flow's timing. ``cqe_slice_route_029.png``
is the slice's final report image, scaled as ``cqe_slice_route.png``
was.

Partitions at sign-off
----------------------

::

    SIGNOFF OPEN cqe_slice (not signed off): 25 passed; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL cqe_seq (not signed off): 23 passed; failed: clocks, electrical; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026 (frozen RTL)
     - Run 029
   * - Slice setup at SS
     - -8.7 ps on 4 (``ctx_ready``, ``post_ready``)
     - -4.7 ps on 8 (``scan_in[1]``), output setup -14.4 ps on 2
       (``scan_out[1]``)
   * - Slice hold at FF
     - +0.8 ps
     - +0.6 ps
   * - Slice drop (VDD / VSS), clock slew at TT
     - 0.39% / 0.41%, 49.6 ps
     - 0.50% / 0.48%, 46.6 ps (29.3 mW)
   * - Sequencer setup at SS
     - -1.2 ps on 2 (``cqe_ready``)
     - -4.9 ps on 4 (``cqe_ready``)
   * - Sequencer hold at FF
     - -4.8 ps on 7
     - -9.7 ps on 27 (``ctx_valid[2]``, ``rr_valid[3]``,
       ``post_valid[0]``)
   * - Sequencer clock slew at TT
     - 47.8 ps
     - 85.6 ps on 69 pins (fails)
   * - Sequencer slew at SS
     - passes
     - 0.3487 ns on 3 pins (fails)
   * - Sequencer drop (VDD / VSS), power
     - 0.53% / 0.53%, 31.4 mW
     - 0.53% / 0.53%, 31.4 mW

The slice's functional paths that missed in run 026 now pass. Its misses
are the two ends of scan chain 1: the chain's first flop (bank 15's
``record_open[14]``) and its last (bank 2's head register of connection
14) lie far from their ports, behind four and five repeaters of the port
wire.

The sequencer's two new failures have causes in the flow, found in this
run's logs. The tree stage's port balance found the 72 port registers of
``u_release.g_ctx[3].u_ctx_skid.g_entry[1]`` 22 ps late and moved them
from their leaf buffers to the root buffer of their clock gate's tree, a
``BUFx12`` that then drives all 81 flops of the entry, and their clock
slew is 85.6 ps at TT. The swap stage took ``u_release.cqe_event`` from L
to R for 3.2 ps of hold, and its output, which drives the next scan input
and a buffer, slews 0.3487 ns at SS. The stage counts pins over the slew
limit after a pass but keeps the pass. The hold misses at the ports are
those of run 026 on more endpoints.

Every other check of both partitions passes: DRC, LVS, routing, grid,
macros, placement, equivalence, gate simulation, bench, coverage,
mutants, crossings, power and drop.

The top and the hand-off
------------------------

``make signoff`` built the top from 20:27 to 21:10 and wrote the
hand-off, whose flat timing and clock tree ran from 21:10 to 21:41. The
top's sign-off was started at 21:10 beside the hand-off, with the
command that ``make signoff`` gives it and 8 threads, in a folder of its
own (``build/signoff/top029``), and ``make signoff`` was stopped at
21:42, before its own top sign-off, so that the two would not run side
by side. The top's scan shift, drop with spread partition currents,
floorplan check and level figures were run by their make targets in the
clone after the hand-off had begun. The top's swap stage read setup
+30.2 ps and hold +8.8 ps in the flow's timing.

::

    SIGNOFF OPEN cqe_top (not signed off): 27 passed; open: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The top passes every check of its own: setup +30.3 ps at SS
(``desc_data[7]`` into ``u_dist``), output setup +32.0 ps, hold
+10.1 ps at FF, drop 1.81% on VDD and 1.79% on VSS at ``u_slice3``
with each partition's power from its own run (151 mW), clock slew
50.3 ps at TT, LVS, and DRC in 52 minutes. ``levels`` reads the slice's
run as OPEN and the sequencer's as FAIL. ``cqe_top_route_029.png`` is
the top's final report image.

The project's own checks
------------------------

* Flat timing (hand-off): fails. Setup -1.1 ps at SS in the functional
  mode, from ``scan_in[14]`` into ``u_slice3``'s first chain flop (the
  chain end that misses in the slice's own run). Hold -1.5 ps at FF in
  the functional mode and -5.7 ps in shift, from ``cqe_ready`` into the
  sequencer's ``cqe_event`` and ``out_valid`` registers. Shift at SS
  passes. Every driver is annotated but 3,547 in the named classes.
* Clock tree (hand-off): passes, 588.2 ps insertion and 80.9 ps spread
  at SS, 390.5 ps and 51.0 ps at FF; the slice alone 422.7 ps and
  64.6 ps, the sequencer alone 278.0 ps and 67.1 ps at SS.
* Four-state reset check: ``RESET CHECK PASS`` on every level.
* Scan shift: ``SCAN SHIFT PASS`` at every level.
* Drop with each partition's current spread over its pins: passes,
  0.82% on VDD and 1.33% on VSS at a supply pin of ``u_seq``, 151.0 mW
  in all (29.32 mW a slice and 31.41 mW for the sequencer from their
  sign-off runs, 2.32 mW of top cells).
* Level figures: pass, utilization 66.7% (slice), 61.8% (sequencer) and
  82.1% (top), SLVT share 17.7%, 10.9% and 8.9%, channels 11.664 um.
* The top's floorplan check on its placed database: passes.

What was not done
-----------------

The run is not one ``make signoff`` from start to end: the partitions
were built by an earlier call, the clone moved between the two calls,
and the top's sign-off and the last checks were run outside
``make signoff``, as above. No stage was run by hand outside the make
targets. In the flow's timing the slice's worst paths after routing end
at the record flags that a post clears, in every bank (open, acked,
chain, mark-pending and clear-pending), and the post's clear request now
also gates every record's clear-pending flag and loads the clear queue.
A gate of the record's flag by the queue's state alone would take the
request, an OR across the 16 banks, off those paths. That is an RTL
change and needs another layout, so it was not tried. The sequencer's
two new failures were not worked on.
