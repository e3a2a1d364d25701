Runs
====

Each row is a run that decided something. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps uncertainty. Up to the
clock tree it is on placement parasitics and ideal clocks, and the top's
figures rest on the partitions' timing views as well, so those are
estimates. The routed sequencer's figures are sign-off's, on extracted
parasitics, with hold at the fast corner. Areas are standard cells
without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`001 <001_first_synthesis>`
     - cqe_slice
     - synthesis
     -
     -
     -
     -
     -
     - 10,711
   * - :doc:`001 <001_first_synthesis>`
     - cqe_seq
     - synthesis
     -
     -
     -
     -
     -
     - 2,697
   * - :doc:`002 <002_partition_placement>`
     - cqe_seq
     - placement
     - +1.6
     - 0
     -
     -
     -
     - 2,869
   * - :doc:`002 <002_partition_placement>`
     - cqe_slice
     - placement (repair stopped)
     - -237
     -
     -
     -
     -
     -
   * - :doc:`002 <002_partition_placement>`
     - cqe_slice
     - placement
     - -204.4
     - -812,475
     -
     -
     -
     - 11,348
   * - :doc:`003 <003_three_levels_placed>`
     - cqe_seq
     - placement
     - +3.6
     - 0
     -
     -
     -
     - 2,866
   * - :doc:`003 <003_three_levels_placed>`
     - cqe_slice
     - placement
     - -213.2
     - -371,588
     -
     -
     -
     - 10,875
   * - :doc:`003 <003_three_levels_placed>`
     - cqe_top
     - placement
     - +78.9
     - 0
     -
     -
     -
     - 766
   * - :doc:`004 <004_lookup16_outline>`
     - cqe_slice
     - synthesis
     -
     -
     -
     -
     -
     - 8,806
   * - :doc:`005 <005_first_tree_and_route>`
     - cqe_slice
     - placement (no scan)
     - -298.5
     - -546,972
     -
     -
     -
     - 10,167
   * - :doc:`005 <005_first_tree_and_route>`
     - cqe_seq
     - placement (scan)
     - +0.3
     - 0
     -
     -
     -
     - 3,230
   * - :doc:`005 <005_first_tree_and_route>`
     - cqe_slice
     - placement (pipelined RTL, scan)
     - -51.6
     - -119.7
     -
     -
     -
     - 11,189
   * - :doc:`005 <005_first_tree_and_route>`
     - cqe_slice
     - clock tree (detailed placement failed)
     - -87.3
     -
     -
     -
     -
     -
   * - :doc:`005 <005_first_tree_and_route>`
     - cqe_top
     - placement (scan controls held)
     - +5.7
     - 0
     -
     -
     -
     - 883
   * - :doc:`006 <006_sequencer_signoff>`
     - cqe_seq
     - routed, signed off (FAIL)
     - -22.9
     -
     - -61.2 (FF)
     - 0
     - 0
     - 3,659
   * - :doc:`010 <010_hold_split_routed_sequencer>`
     - cqe_seq
     - routed, signed off (FAIL on a stale pending row; slack open)
     - -40.6
     - -1,017
     - -1.7 (FF)
     - 0
     - 0
     - 3,713
   * - :doc:`010 <010_hold_split_routed_sequencer>`
     - cqe_slice
     - clock tree, global route not converged (finish_slice_020)
     - -215.6
     - -17,266
     - -32.0 (FF)
     - 408,164
     -
     - 12,712
   * - :doc:`011 <011_slice_routing_demand>`
     - cqe_slice
     - global route with congestion allowed, on the placement
     - +0.6
     - 0
     -
     - 165,768 (88.0% of the resource)
     -
     - 11,474
   * - :doc:`011 <011_slice_routing_demand>`
     - cqe_slice
     - the same after the tree and hold repair (exp_bal)
     - -160.5
     -
     - -23.3 (FF)
     - 451,714 (107.3%)
     -
     - 12,717
   * - :doc:`011 <011_slice_routing_demand>`
     - cqe_top
     - placement (clock tree stage failed to legalize)
     - -52.8
     - -62.4
     -
     -
     -
     - 901
   * - :doc:`012 <012_sequencer_port_hold>`
     - cqe_seq
     - routed, signed off (OPEN: slack and record)
     - -24.7
     - -934
     - -0.9 (FF)
     - 0
     - 0
     -
   * - :doc:`013 <013_sequencer_output_register>`
     - cqe_seq
     - routed, signed off (OPEN: slack and record)
     - -17.7
     - -303
     - -3.8 (FF)
     - 0
     - 0
     - 3,680
   * - :doc:`014 <014_slice_record_banks>`
     - cqe_slice
     - placement, 16 banks
     - -19.3
     - -26.3
     -
     - 0 (34.7% of the resource)
     -
     - 10,613
   * - :doc:`014 <014_slice_record_banks>`
     - cqe_slice
     - detailed route, 0 router violations (final report and sign-off not run)
     - -63.9 (global route)
     -
     - -10.2 (FF, global route)
     - 0 (39.7%)
     -
     -
   * - :doc:`015 <015_top_floorplan>`
     - cqe_seq
     - clock tree (port gap centred on the middle strip)
     - -44.9
     - -4,016
     - -21.8 (FF)
     -
     -
     - 3,752
   * - :doc:`015 <015_top_floorplan>`
     - cqe_top
     - global route after the tree (11.664 um channels, partitions' tree-stage views)
     - -27.0
     - -84.2
     - +10.0 (FF)
     - 0
     -
     - 1,023
   * - :doc:`015 <015_top_floorplan>`
     - cqe_top
     - detailed route, 0 router violations, extracted (partitions' tree-stage views)
     - -24.5
     - -29.7
     - -6.3 (FF)
     - 0
     -
     -
   * - :doc:`017 <017_slice_signoff>`
     - cqe_slice
     - routed, signed off (FAIL: size; OPEN: slack, clocks, electrical, record)
     - -36.6
     - -2,455
     - -13.9 (FF)
     - 0
     - 0
     - 11,378
   * - :doc:`018 <018_partitions_final>`
     - cqe_slice
     - routed, signed off (OPEN: size, slack, clocks, electrical, record)
     - -20.2
     - -48
     - -4.6 (FF)
     - 0
     - 0
     - 11,371
   * - :doc:`018 <018_partitions_final>`
     - cqe_seq
     - routed, signed off (OPEN: slack, record)
     - -8.9
     - -26
     - -25.2 (FF)
     - 0
     - 0
     - 3,675
   * - :doc:`019 <019_top_final>`
     - cqe_top
     - routed, signed off (OPEN: slack, electrical, ir, levels, record)
     - -6.8
     - -7
     - -5.2 (FF)
     - 0
     - 0
     - 1,038
   * - :doc:`020 <020_frozen_outline>`
     - cqe_slice
     - routed in the frozen outline, signed off (OPEN: slack, record)
     - -56.6
     - -2,316
     - -6.9 (SS)
     - 0
     - 0
     - 11,366
   * - :doc:`020 <020_frozen_outline>`
     - cqe_seq
     - routed in the frozen outline, signed off (OPEN: slack, clocks, electrical, record)
     - -17.6
     - -30
     - -23.4 (FF)
     - 0
     - 0
     - 3,674
   * - :doc:`020 <020_frozen_outline>`
     - cqe_top
     - routed in the frozen outline, signed off (OPEN: slack, electrical, levels, record)
     - -24.9
     - -25
     - -8.8 (FF)
     - 0
     - 0
     - 1,035
   * - :doc:`021 <021_route_repair>`
     - cqe_seq
     - repaired after routing, signed off (OPEN: slack, electrical, record)
     - -6.8
     - -28
     - -18.7 (FF)
     - 0
     - 0
     - 3,774
   * - :doc:`021 <021_route_repair>`
     - cqe_top
     - rebuilt with a transition limit on every pin, signed off (OPEN: slack, electrical, levels, record)
     - -12.1
     - -13
     - 0
     - 0
     - 0
     - 1,120
   * - :doc:`022 <022_tree_balance>`
     - cqe_slice
     - wide nets split at placement, repaired after routing with every net routed again, signed off (OPEN: slack, record)
     - -24.2
     - -56
     - -2.2 (FF)
     - 0
     - 0
     - 11,561
   * - :doc:`022 <022_tree_balance>`
     - cqe_seq
     - register tree balanced at every corner, routed, signed off (OPEN: slack, record)
     - -14.1
     - -74
     - -13.1 (FF)
     - 0
     - 0
     - 3,704
   * - :doc:`022 <022_tree_balance>`
     - cqe_top
     - trunk stopped at each partition pin, repaired after routing with every net routed again, signed off (OPEN: slack, electrical, levels, record)
     - -23.9
     - -149
     - 0
     - 0
     - 0
     - 1,072
   * - :doc:`023 <023_release>`
     - cqe_slice
     - release run: built from a fresh clone by make signoff, signed off (OPEN: slack, record)
     - -24.2
     - -56
     - -2.2 (FF)
     - 0
     - 0
     - 11,561
   * - :doc:`023 <023_release>`
     - cqe_seq
     - release run: built from a fresh clone by make signoff, signed off (OPEN: slack, record)
     - -14.1
     - -74
     - -13.1 (FF)
     - 0
     - 0
     - 3,704
   * - :doc:`023 <023_release>`
     - cqe_top
     - release run: built from a fresh clone by make signoff, signed off (OPEN: slack, electrical, levels, record)
     - -23.9
     - -149
     - 0
     - 0
     - 0
     - 1,072

The layout pictures (``cqe_slice_place.png``, ``cqe_seq_place.png``,
``cqe_top_place.png``) are drawn by ``make picture-slice`` and its
siblings from the latest placed database of each level. Cells are light
blue, memories and partitions dark blue, soft keep-outs orange and plain
channels red.

:doc:`008 <008_outline_after_pipelining>` derives the outlines again
after the slice was pipelined.

:doc:`007 <007_own_checks_on_bad_inputs>` records how each of the
project's own checks was made to fail once on a bad input.

:doc:`009 <009_mutant_directed_tests>` adds directed tests for the
mutants that survived the bench, and records both draws after them.

:doc:`010 <010_hold_split_routed_sequencer>` moves the partitions' hold
allowance to the top's wiring, routes and signs off the sequencer, and
records why the slice does not route in its outline. The routed
sequencer's picture, ``cqe_seq_route.png``, is the flow's own final
report image (``final_all.webp.png``), copied unchanged.

:doc:`011 <011_slice_routing_demand>` measures the slice's routing demand
by layer and finds it above the resource in either outline, places the
top again on the current views and times it with the scan controls held.
Its overflow figures come from global routing with congestion allowed
and three congestion iterations, so they compare with each other but not
with the capped report sums of run 010.

:doc:`012 <012_sequencer_port_hold>` shrinks the hold cells behind the
sequencer's input ports after global routing, which clears the
``post_data`` paths, and signs the sequencer off again.

:doc:`013 <013_sequencer_output_register>` shows the sequencer's FIFO
words from two copies of the output register behind select registers,
which takes ``cqe_ready`` off 108 load enables, moves the skid buffers'
``in_valid`` behind their next-state logic, selects each bank queue's head
by a one-hot index, and gives the SRAMs' clock pins a buffer of their own
after the tree. ``cqe_seq_route.png`` is now its final layout.

:doc:`014 <014_slice_record_banks>` puts the slice's slot records in 16
banks that decode, compare and select locally, which brings the slice's
routing demand at placement from 88% to 35% of the resource, stitches
the scan chains by clock gate, and routes the slice for the first time.

:doc:`015 <015_top_floorplan>` widens the top's plain channels to
11.664 um and centres the sequencer's port gap on the middle strip, which
clears the top's global routing, and routes the top in detail on the
partitions' tree-stage views. It gives the partitions' clock pins a
trunk of their own, balanced to the clock-tree paths of their views, and
feeds the top's trees from it. ``cqe_top_place.png`` is drawn from this
run's placement.

:doc:`016 <016_bank_mutant_tests>` adds directed tests for the mutants
that survived the top's draw after the slot records moved into banks, and
gives the reasons why the two others cannot be shown at a port.

:doc:`017 <017_slice_signoff>` routes the banked slice again with its
output registers loaded through a mux and signs it off whole in both
modes. ``cqe_slice_route.png`` is the flow's own final report image of
this run, scaled down to 420 pixels and 48 colours with ImageMagick's
``convert``.

:doc:`018 <018_partitions_final>` builds both partitions from the frozen
RTL: the slice with two copies of each output register behind select
registers, the sequencer with the port gap of run 015. It keeps
synchronizer stages together, hangs SRAM clock pins on register leaves
only and writes a typical view of each partition. ``cqe_slice_route.png``
and ``cqe_seq_route.png`` are the flow's final report images of this
run, scaled with ImageMagick's ``convert`` (420 pixels wide and 1,014
high, 48 colours).

:doc:`019 <019_top_final>` builds the top to GDS on the final partition
views, with its registers balanced to the middle of the partitions'
flops and its clock on M6 and M7, signs it off, and measures flat timing,
the clock tree across the levels and the level figures.
``cqe_top_route.png`` is the flow's final report image of this run,
scaled to 480 pixels and 48 colours with ImageMagick's ``convert``.

:doc:`020 <020_frozen_outline>` builds every level again in the outline
of the frozen RTL (die 417.15 x 294.57 µm), with port registers hung on
nets at the mean clock arrival and the top's M8 and M9 straps four
times as dense. It signs off every level, measures flat timing with
every unannotated driver named, the clock tree across the levels, the
level figures and the top's drop with each partition's current spread
over its pins. ``cqe_slice_route.png``, ``cqe_seq_route.png`` and
``cqe_top_route.png`` are the flow's final report images of this run,
scaled with ImageMagick's ``convert`` to 420, 155 and 480 pixels wide
and 48 colours.

:doc:`021 <021_route_repair>` repairs the sequencer after routing,
limits the transition on every pin of the top so that its wires into
partition pins are repaired, balances the partitions' clocks at the top
with a fine step, and finds why the repair stage fails on the slice and
the top and why the sequencer's port hold and the clock spread across
the levels stay open. ``cqe_seq_route.png`` and ``cqe_top_route.png``
are the flow's final report images of this run, scaled with
ImageMagick's ``convert`` to 155 and 480 pixels wide and 48 colours.

   * - :doc:`024 <024_vt_swap>`
     - cqe_slice
     - threshold-voltage swaps on the repaired layout, signed off (OPEN: slack, record)
     - -8.7
     - -17
     - 0.8 (FF)
     - 0
     - 0
     - 11,561
   * - :doc:`024 <024_vt_swap>`
     - cqe_seq
     - threshold-voltage swaps on the routed layout, signed off (OPEN: slack, record)
     - -14.1
     - -46
     - -12.2 (FF)
     - 0
     - 0
     - 3,704
   * - :doc:`024 <024_vt_swap>`
     - cqe_top
     - built again on the new views, repair at 30% slew margin, swaps and the partition clock trim, signed off (OPEN: electrical, levels, record)
     - 1.2
     - 0
     - 2.0 (FF)
     - 0
     - 0
     - 1,101
   * - :doc:`025 <025_port_balance>`
     - cqe_slice
     - port balance on the routed tree tried, its change did not route; run 024's layout signed off again (OPEN: slack, record)
     - -8.7
     - -17
     - 0.8 (FF)
     - 0
     - 0
     - 11,561
   * - :doc:`025 <025_port_balance>`
     - cqe_seq
     - port registers balanced again on the routed tree, delay buffers and scan hold cells, swaps, signed off (OPEN: slack, record)
     - -1.2
     - -2
     - -4.8 (FF)
     - 0
     - 0
     - 3,705
   * - :doc:`025 <025_port_balance>`
     - cqe_top
     - built again on the new views with a strip of port buffers east of the sequencer, repair, swaps, signed off (OPEN: electrical, levels, record)
     - 4.2
     - 0
     - 0.6 (FF)
     - 0
     - 0
     - 1,126
   * - :doc:`026 <026_fresh_clone>`
     - cqe_slice
     - fresh clone of commit 4e01bb7, every stage, signed off (OPEN: slack, record); the layout of runs 024 and 025
     - -8.7
     - -17
     - 0.8 (FF)
     - 0
     - 0
     - 11,561
   * - :doc:`026 <026_fresh_clone>`
     - cqe_seq
     - the same run (OPEN: slack, record); the layout of run 025
     - -1.2
     - -2
     - -4.8 (FF)
     - 0
     - 0
     - 3,705
   * - :doc:`026 <026_fresh_clone>`
     - cqe_top
     - the same run (OPEN: electrical, levels, record)
     - 4.2
     - 0
     - 0.6 (FF)
     - 0
     - 0
     - 1,126
   * - :doc:`027 <027_wire_bound>`
     - cqe_seq
     - hold cells at the port data inputs in the port balance stage, swaps, signed off (OPEN: slack, record); not landed
     - -1.3
     - -2
     - -6.3 (FF)
     - 0
     - 0
     - 3,706
   * - :doc:`027 <027_wire_bound>`
     - cqe_top
     - repair stage with no net over 100 um on run 025's partitions, swaps, trim; sign-off of electrical, slack, LVS, DRC and levels (electrical, slack, LVS and DRC pass; levels OPEN)
     - 4.9
     - 0
     - 0.3 (FF)
     - 0
     - 0
     - 1,208
   * - :doc:`028 <028_port_margins>`
     - cqe_top
     - swap stage with port margins on run 027's repaired top, trim; whole sign-off (OPEN: levels, record); flat timing passes
     - 31.0
     - 0
     - 0.56 (FF)
     - 0
     - 0
     - 1,208
   * - :doc:`028 <028_port_margins>`
     - cqe_seq
     - swap stage taking every endpoint below its target, signed off (OPEN: slack, record); not landed
     - 1.0
     - 0
     - -6.3 (FF)
     - 0
     - 0
     - 3,705
   * - :doc:`028 <028_port_margins>`
     - cqe_seq
     - hold cells at the port data inputs with wider windows, a stage after the port balance; stopped with four nets unrouted, not signed off, not landed
     -
     -
     -
     -
     -
     -
   * - :doc:`029 <029_clear_queue>`
     - cqe_slice
     - clear queue (commit a7073d0), every stage again from a fresh clone; signed off (OPEN: slack, record)
     - -14.4
     - -34.1
     - 0.58 (FF)
     - 0
     - 0
     - 12,095
   * - :doc:`029 <029_clear_queue>`
     - cqe_seq
     - zero answer during the count sweep (commit a7073d0), every stage again; signed off (FAIL: clocks, electrical; OPEN: slack, record)
     - -4.9
     - -16.1
     - -9.7 (FF)
     - 0
     - 0
     - 3,806
   * - :doc:`029 <029_clear_queue>`
     - cqe_top
     - every stage again on run 029's partitions; signed off (OPEN: levels, record); flat timing misses
     - 30.3
     - 0
     - 10.1 (FF)
     - 0
     - 0
     - 1,349
   * - :doc:`030 <030_clear_stall>`
     - cqe_slice
     - no clear in the slot records (commit 23cda46), chains ended at their ports, every stage again from a fresh clone; signed off (OPEN: slack, record)
     - 1.1
     - 0
     - -4.0 (FF)
     - 0
     - 0
     - 11,676
   * - :doc:`030 <030_clear_stall>`
     - cqe_seq
     - split port balance nets, no swap over the slew limit (commit 22ee018), every stage again; signed off (OPEN: slack, record)
     - 0.7
     - 0
     - -5.5 (FF)
     - 0
     - 0
     - 3,810
   * - :doc:`030 <030_clear_stall>`
     - cqe_top
     - every stage again on run 030's partitions; signed off (OPEN: levels, record); flat timing misses hold
     - 31.2
     - 0
     - 6.9 (FF)
     - 0
     - 0
     - 1,350
   * - :doc:`031 <031_hold_stage>`
     - cqe_slice
     - hold repair stage on the final layout (commit a35156b), every stage again from a fresh clone; the stage's retry after DRT-1231 routed the whole level again; not signed off
     - -23.0
     -
     - -3.7 (FF)
     -
     - 0
     -
   * - :doc:`031 <031_hold_stage>`
     - cqe_seq
     - as the slice; the stage stopped with 6 routing violations after its retry; not signed off
     - 0.7
     - 0
     - -5.5 (FF)
     -
     -
     - 3,810
   * - :doc:`032 <032_hold_rerun>`
     - cqe_slice
     - the hold repair stage again on run 031's build folder (commits 3ef362f to b92f3b3), one round; signed off (OPEN: slack, record)
     - 1.5
     - 0
     - -1.8 (FF)
     -
     - 0
     -
   * - :doc:`032 <032_hold_rerun>`
     - cqe_seq
     - as the slice; signed off (PASS, after its figures were recorded)
     - 0.7
     - 0
     - 0.5 (FF)
     -
     - 0
     -
   * - :doc:`033 <033_register_variants>`
     - cqe_seq
     - every level from a fresh clone of commit 29ca5ab, with the hold stage's register step (commits 0f118b7, 99c5f6e); stopped before its sign-offs ended, build folder lost; the hold stage's own sign-off timing
     - 0.69
     -
     - 0.47 (FF)
     -
     -
     -
   * - :doc:`034 <034_register_rebuild>`
     - cqe_slice
     - every level from a fresh clone of commit 7805da7; hold stage routed clean on its second attempt; the session ended before any sign-off, build folder lost; the stage's figures before its round
     - 1.09
     -
     - -3.95 (FF)
     -
     -
     -
   * - :doc:`035 <035_register_measure>`
     - cqe_slice
     - both partitions from a fresh clone of commit 028ea1e with the flow of commit 0d90df4 (the register step measured one corner a figure); signed off (OPEN: slack, record); the top not built
     - 1.47
     - 0
     - -2.25 (FF)
     -
     - 0
     -
   * - :doc:`035 <035_register_measure>`
     - cqe_seq
     - as the slice; signed off (PASS)
     - 0.69
     - 0
     - 0.47 (FF)
     -
     - 0
     -

:doc:`022 <022_tree_balance>` splits nets of more than 20 loads at
placement, balances the port registers and the tree builder's register
tree at every corner, sizes the delay buffers of early port registers,
stops the top's trunk at each partition pin, and routes every net again
in the repair stage of the slice and the top. It builds every level again
and signs each off. ``cqe_slice_route.png``, ``cqe_seq_route.png`` and ``cqe_top_route.png``
are the flow's final report images of this run, scaled with
ImageMagick's ``convert`` to 420, 155 and 480 pixels wide and 48
colours.

:doc:`023 <023_release>` is the release run of Bamburgh-CQE 1.0: one
``make signoff`` from a fresh clone of commit c0f6a85 with an empty build
folder. It builds every level, writes the hand-off, signs off every level
and runs the project's own checks. Its layouts repeat those of run 022
exactly (the same netlists and DEF files). ``cqe_slice_route.png``,
``cqe_seq_route.png`` and ``cqe_top_route.png`` are the flow's final
report images of this run, scaled with ImageMagick's ``convert`` to 420,
155 and 480 pixels wide and 48 colours; their pixels equal those of run
022.

:doc:`024 <024_vt_swap>` adds threshold-voltage swaps on the routed
layout of every level, a slew margin of 30% in the top's repair stage and
a clock trim of the partitions on the top. It starts from the release
run's routed partitions in a working build, builds the top again on their
new views and signs off every level. ``cqe_top_route_024.png`` is the
flow's final report image of its top, scaled with ImageMagick's
``convert`` to 480 pixels wide and 48 colours.

:doc:`025 <025_port_balance>` balances the partitions' port registers
again on the routed tree, with delay buffers of their own where they
still miss setup, and gives the top a strip of rows for the east ports'
buffers inside the same die. The sequencer takes the new stage; the
slice's change did not route and the slice keeps run 024's layout. The
top is built again on the new views. ``cqe_top_route_025.png`` is the
flow's final report image of its top, scaled with ImageMagick's
``convert`` to 480 pixels wide and 48 colours.

:doc:`026 <026_fresh_clone>` is one ``make signoff`` from a fresh clone
of commit 4e01bb7, the flow of run 025, with an empty build folder. Its
partitions' netlists and layouts are byte for byte those of run 025, and
its top's stage figures equal run 025's. It is not a release.

:doc:`027 <027_wire_bound>` bounds the wire length in the top's repair
stage and builds the top's stages after routing again on run 025's
partitions, in the working build; it also tries two ways of mending the
sequencer's hold at its ports, which do not land.
``cqe_top_route_027.png`` is the flow's final report image of that top,
scaled with ImageMagick's ``convert`` to 480 pixels wide and 48 colours.

:doc:`028 <028_port_margins>` gives the top's swap stage margins on its
port paths, on run 027's repaired top in the working build, and flat
timing passes for the first time; it also tries two ways of mending the
sequencer's port hold. A swap keeps every wire, so the picture of run
027 stands for the top.

:doc:`029 <029_clear_queue>` lays out every level again after the RTL
change of commit a7073d0 (a window clear queue in the slice, a zero
answer to a read of ``ack_count`` during the count sweep), with the flow
of run 028, from a fresh clone. ``cqe_slice_route_029.png`` and
``cqe_top_route_029.png`` are the flow's final report images of the
slice and the top, scaled as ``cqe_slice_route.png`` and
``cqe_top_route_027.png`` were.

:doc:`030 <030_clear_stall>` lays out every level again from a fresh
clone after commit 23cda46 takes the last window clear out of the slot
records, commit 22ee018 bounds the sinks that the port balance puts on
one clock net and keeps the swap stage within the slew limit, and commit
3e50903 starts and ends each scan chain at the flops nearest its ports.
``cqe_slice_route_030.png`` and ``cqe_top_route_030.png`` are the flow's
final report images of the slice and the top, scaled as those of run
029 were.

:doc:`031 <031_hold_stage>` adds a hold repair stage on the final
layouts of the partitions, timed as sign-off times them, and lays out
every level again from a fresh clone of commit a35156b. The stages
before it repeat run 030's layouts; the new stage met the router's pin
access failure in both partitions, and the run stopped before the top.
Its figures are the stage's own timing sessions, which read sign-off's
figures on run 030's sequencer; the sequencer's are those before the
stage. It has no picture.

:doc:`032 <032_hold_rerun>` runs the hold repair stage again in run
031's build folder, on run 030's partition layouts, with the fixes of
commits 3ef362f to b92f3b3, and signs off both partitions. The top was
not built on them before this record was written.
``cqe_slice_route_032.png`` and ``cqe_seq_route_032.png`` are the flow's
final report images of both partitions, scaled to 420 and 155 pixels wide
as before (``convert final_all.webp.png -resize 420x -colors 256``, and
155x for the sequencer).

:doc:`033 <033_register_variants>` reads the cause of the slice's hold
window at its input ports, tries two changes at the clock tree, adds the
register step to the hold stage and limits it after the sequencer's
trial. It was stopped before its sign-offs ended and has no picture.

:doc:`034 <034_register_rebuild>` builds every level again from a fresh
clone with the register step, and finds why the step refused every
variant of the register at the slice's ``forward_slot[3]``. The session
ended before any level was signed off; it has no picture.

:doc:`035 <035_register_measure>` builds both partitions again from a
fresh clone with the register step measured one corner a figure, and
signs them off: the sequencer passes, and the slice misses hold only at
the first flop of scan chain 0. The top was not built on them.
``cqe_slice_route_035.png`` is the slice's final report image, scaled
as ``cqe_slice_route_032.png`` was; the sequencer's equals
``cqe_seq_route_032.png``.
