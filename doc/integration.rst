Integration notes
=================

Bamburgh-CQE is built as three levels: the tracker slice ``cqe_slice``,
hardened once and placed four times (``u_slice0`` to ``u_slice3``), the
sequencer ``cqe_seq`` (``u_seq``), and the top ``cqe_top``, which holds the
distributor ``u_dist``, the top ring node and the reset synchronizers of
its own logic. Slice k serves the connections with ``conn[1:0]`` = k.

You place the top as one hard block, once for each port of the NIC. Every
figure on this page names the run that made it. The layouts of all three
levels are those of the release run 023 of Bamburgh-CQE 1.0, built by one
``make signoff`` from a fresh clone in the outline of the frozen RTL. The
block is not signed off: the open items are listed under `What was not
checked`_. The current commit's flow adds stages after routing
(runs 024 and 025), which change cells' threshold flavours and move some
port registers' clocks, and gives the top a strip of port buffers
between the sequencer and the east pins inside the same die (run 025),
and bounds the top's wires at 100 µm in its repair stage, which adds
repeaters on the top's long nets (run 027; run 026 is a fresh-clone run
of the flow of run 025), and gives the top's swap stage margins on its
port paths for flat timing (run 028). Its outline and pins are those of the release, but it is no release, and
this page stays with release 1.0. The timing of the routed levels reads the SRAMs through
their typical-only view with a 10% derate, so every slack and clock
arrival taken from it is an estimate and is marked (estimate).

Outline and pins
----------------

The block is a rectangle of 417.15 x 294.57 µm (122,880 µm², run 023),
long east-west, with its origin at the south-west corner. The slices form
a 2 x 2 array with a strip of top logic between the two rows, the
sequencer fills a strip along the east edge, and a west strip holds the
distributor, the top ring node and the reset synchronizers. This is the
outline that the frozen RTL gives (design plan, RTL freeze). It is 11.4 µm
narrower than the outline of runs 015 to 019, and the pins at the east
end of the south edge moved with it. A rebuilt layout can move pins
again, so take positions from the pin listing of the layout that you
place (see `Pin order`_).

The block was built and checked in R0. Its signal pins lie on three edges,
and the north edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west, beside the middle strip
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - M4
   * - east, each pin level with the sequencer pin that it meets
     - ``wack_valid``, ``wack_ready``, ``wack_data[31:0]``, and above them
       ``cqe_valid``, ``cqe_ready``, ``cqe_data[255:0]``
     - M4
   * - south, west end
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``, ``ring_in[7:0]``, scan chains 0 to 15, 20 and 21
     - M5
   * - south, under the sequencer
     - ``ring_out[7:0]``, scan chains 16 to 19
     - M5

A signal pin is 0.024 µm wide and reaches 0.192 µm into the block. The
pins lie on the platform's M4 and M5 tracks of the block's own frame.
They stay on the platform's tracks of the NIC if you place the block's
origin on a multiple of 0.432 µm in x and of 2.16 µm in y, the grid on
which sites, rows and the M4 and M5 tracks meet and on which the top
places its partitions. If you mirror a copy, mirror its bump points with
it.

The block uses every metal layer over its whole outline. The partitions
route on M1 to M6, the top routes its signals up to M7, and the top's grid
carries power on M8 and M9 over the whole die, with the supply pins on M9.
Keep your cells and wires out of the outline on every layer. No keep-out around
the block was defined. Its pins lie on the die edge and its core starts
2.16 µm inside it, so leave room outside each pin edge for your wires to
reach the pins.

Views
~~~~~

``make handoff`` writes the views of every level to
``build/handoff/<level>/``: the GDS (the top's with the partitions
merged into it), the netlist, the LEF, a Liberty view and a SPEF file at
slow, typical and fast, and the SDC of both modes. The kit has one
extraction deck, so the three SPEF files of a level hold the same
extraction. The hand-off also holds the pin listing of each level (see
`Pin order`_), this guide, and the flat timing and clock tree reports in
``build/handoff/reports/``.

The top's LEF and Liberty are written by ``make views-top`` from the
routed top, in run 023 as part of ``make handoff``. The Liberty is a timing model of the top in
which the partitions are read through their own Liberty views, so its
arcs rest on the SRAMs' typical-only views and are estimates. The LEF
obstructs M1 to M9 from the south edge up to y = 293.16 µm, which leaves
the north 1.41 µm of the die open in the abstract. Keep out of the whole
outline all the same. You can also read the block flat, with its three
netlists and SPEFs linked at the top, as ``make flat-timing`` does.

Supplies and bumps
------------------

The block has one voltage domain with the supply pins ``VDD`` and ``VSS``.
Both are M9 straps of the top's grid, in 65 VSS and VDD pairs every
6.25 µm across the die (listed under `Pin order`_). Below them the M8
straps run at a pitch of 5.4 µm. The block is fed from the chip's bump
array above it, with VDD and VSS bumps in a checkerboard so that each
rail has a bump every 50 µm along both axes. The points below are those
of the design plan, unchanged since the outline of run 020, in the block's
frame, and each lies on the centre line of an M9 strap of its rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (µm)
     - y (µm)
     - Points
   * - VDD
     - 14.16 + 50 i, i = 0 to 8
     - 25 + 50 j, j = 0 to 5
     - 54
   * - VSS
     - 37.16 + 50 i, i = 0 to 7
     - 50 + 50 j, j = 0 to 4
     - 40

The drop analysis feeds the grid at exactly these points, as ideal
sources. The drop in your bumps and package therefore comes on top of the
block's own figures. The block takes a static drop of 3% on each rail,
shared between its levels, whose drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop
   * - each slice
     - 1.0%
     - 0.39% on VDD (2.7 mV) and 0.41% on VSS (2.9 mV), run 023
   * - sequencer
     - 1.0%
     - 0.53% (3.7 mV) on each rail, run 023
   * - top grid
     - 2.0%
     - 1.74% on VDD (12.2 mV) and 1.73% on VSS (12.1 mV), run 023

Every level is within its share. The top's sign-off analysis counts each
partition as one node at its centre. ``make ir-spread`` spreads each
partition's current over its supply pins instead, and reads 0.84% on VDD
(5.9 mV) and 1.33% on VSS (9.3 mV) in the top's grid, the worst at the
sequencer's pins. With each partition's own drop added, the worst total
is 1.87%, at the sequencer on VSS (run 023).

That check draws 146.7 mW in all, about 210 mA at 0.7 V: 28.3 mW for each
slice and 31.4 mW for the sequencer, from their sign-off runs on the
workload test, and 2.3 mW for the top's own cells at typical with default
activity (run 023, estimate). Every analysis assumes that each of the 17
SRAMs draws 2 mW at full activity (34 mW in all), which is an assumption
and not a figure of the SRAMs' views.

Clocks
------

``clk`` enters at the south-west corner as the first pin of the south
edge, and ``ring_clk`` sits a few pins east of it. The two clocks are
asynchronous. In the functional mode ``clk`` has a period of 1,176 ps (850 MHz)
and ``ring_clk`` one of 5,000 ps, and in scan shift both have 10,000 ps. The
constraints assume that every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_R``.

Inside the block a trunk carries ``clk`` from the pin through the west
strip and along the middle strip to each partition, and each partition
builds its own tree from its clock pin. Your tree sees these arrivals
behind the block's clock pins (``make clock-tree``, flat on the routed
levels, run 023, estimate):

.. list-table::
   :header-rows: 1

   * - From the pin to
     - SS
     - FF
   * - the top's own ``clk`` registers (1,335 flops)
     - 530.9 to 554.0 ps
     - 365.5 to 383.0 ps
   * - every ``clk`` sink (61,939 flops and 18 SRAM clock pins)
     - 493.1 to 580.9 ps, spread 87.7 ps
     - 320.6 to 405.6 ps, spread 85.0 ps
   * - the top's own ``ring_clk`` registers (112 flops)
     - 345.6 to 348.5 ps
     - 243.2 to 246.2 ps
   * - every ``ring_clk`` sink (672 flops)
     - 308.7 to 370.4 ps
     - 200.2 to 263.7 ps

The block's limits are 595 ps of insertion delay and 100 ps of ``clk``
spread across the block, and run 023 meets both, with 14.1 ps of
insertion to spare at SS. The latest ``clk`` sink at SS is a record flop
in ``u_slice3``, and at FF the clock pin of the connection state RAM in
``u_slice3``. Since run 022 the top's trunk stops at each partition's
clock pin, so the east slices are no longer tapped back from a buffer
further east.

The port budgets below count from the mean arrival at the top's own
registers of each clock. Treat each clock pin as a sink whose insertion
delay is that mean, and balance the registers that you connect to the
block's ports to it. Skew between your registers and that mean
comes out of your side of the budget for setup. For hold the block assumes
that your data does not change before that mean edge, so your own minimum
path delay must cover the skew.

Port timing
-----------

The budgets are those of ``constraints/cqe_top.func.sdc``. The time
outside is yours. For an input it runs from your register's clock edge to
the pin, and for an output from the pin to your register, its setup
included. Hold is checked with nothing outside (``-min 0``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside the block
   * - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``clk``
     - 530 ps
     - 646 ps, to and from ``u_dist``'s registers
   * - ``wack_valid``, ``wack_data`` in, ``wack_ready`` out
     - ``clk``
     - 640 ps
     - 536 ps
   * - ``cqe_ready`` in, ``cqe_valid``, ``cqe_data`` out
     - ``clk``
     - 590 ps
     - 586 ps
   * - ``ring_in`` in, ``ring_out`` out
     - ``ring_clk``
     - 2,000 ps
     - 3,000 ps
   * - scan chains 0 to 2, 4 to 6, 8 to 10, 12 to 14, 16 to 18 and 20
     - ``clk``
     - 588 ps
     - 588 ps
   * - scan chains 3, 7, 11, 15, 19 and 21
     - ``ring_clk``
     - 2,500 ps
     - 2,500 ps

In scan shift every port has 5,000 ps outside on its own clock. Every
output drives 10 fF in the constraints, so keep the load of each output
within 10 fF. The east ports reach the sequencer's pins with no cell of
the top between them, and the sequencer buffers them inside.

The top's sign-off of the release run 023 passes output setup and hold
at every corner and input hold, and misses input setup by 23.9 ps
at SS on 10 endpoints, from ``desc_data`` into ``u_dist``'s
slice buffers through hold cells behind the port (estimate).

Flat timing of run 023 misses setup by 24.2 ps at SS on
19 endpoints (estimate), the worst on the slices' own path from
``forward_slot`` into ``f2_tags_read``, and by 22.2 ps at the block's
``desc_data`` ports into ``u_dist``.
Hold is missed at FF by 18.3 ps on 164 endpoints in the
functional mode and by 21.6 ps in scan shift (estimate), from
the block's input ports into the sequencer's register tree and from
``desc_data`` into ``u_dist``. The block's ports against their budgets, by
port group, are in `Ports in the four placements`_. Until the block
closes them, a minimum delay outside at FF of 17 ps on ``wack_*``
and ``cqe_ready``, 13 ps on ``desc_*``, 19 ps on ``scan_in`` and 2 ps
on ``ring_in`` covers the functional mode (estimate). At SS the flat run
also misses hold by 7.4 ps on 17 endpoints, from ``cqe_ready`` into the
sequencer's output FIFO.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side of every ring
node. Both are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in every partition and at the top, so you can assert
and release them at any time, alone or overlapping in any way. The clock
of a domain must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 32 ``clk`` cycles (37.6 ns)
     - The count RAM and the connection state are swept.
       ``wack_ready`` rises about 130 cycles after release and
       ``desc_ready`` about 260.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - Every ring node drives ``ring_out`` to 0x00 while in reset.

Inside the block each path from a reset pin to a synchronizer is bounded
at 1,176 ps, and no port budget applies on your side. What each reset
clears is given in the interface specification.

Register ring
-------------

The ring carries one byte a ``ring_clk`` cycle from ``ring_in`` through
six nodes (the top, slices 0 to 3 and the sequencer) to ``ring_out``. A
frame that no node takes comes back on ``ring_out`` 6 cycles after it
entered, and responses pass every node unchanged. Frames and registers are
given in the interface specification.

The node numbers 0 to 5 are fixed inside the block, and no pin tells one
copy of the engine from the other. A node takes every request that carries
its number, so in a chain of two engines the first one takes every
request for nodes 0 to 5 and the second cannot be reached. Give each
engine a ring of its own, with its ``ring_in`` and ``ring_out`` both at
your ring master. The budgets rule out a direct link as well. Each engine
keeps 3,000 ps of the 5,000 ps period on ``ring_in`` and on ``ring_out``,
so a wire from one engine's ``ring_out`` to the other's ``ring_in`` would
need 6,000 ps. ``ring_clk`` and ``ring_rst_n`` can be shared by both
engines.

Scan chains
-----------

Each engine has 22 chains, each within one partition and one clock
domain. The lengths below are from the chain order that the flow writes
(``scan_chains.txt`` of each level's results).

.. list-table::
   :header-rows: 1

   * - Chains (top ports)
     - Partition
     - Clock
     - Flops per chain
   * - 4k, 4k + 1, 4k + 2
     - slice k
     - ``clk``
     - 4,647, 4,646, 4,646 (run 023)
   * - 4k + 3
     - slice k
     - ``ring_clk``
     - 106 (run 023)
   * - 16, 17, 18
     - sequencer
     - ``clk``
     - 1,610, 1,609, 1,609 (run 023)
   * - 19
     - sequencer
     - ``ring_clk``
     - 106 (run 023)
   * - 20
     - top
     - ``clk``
     - 1,331 (run 023)
   * - 21
     - top
     - ``ring_clk``
     - 106 (run 023)

``scan_en`` and ``test_mode`` are 0 in the functional mode. In shift both
are 1, both clocks run at 10 ns and every clock gate is held open. A chain
starts and ends in a buffer on its ``scan_in`` and ``scan_out`` pins, and
it inverts once per flop, because the SDFH flop has only an inverted
output. The longest chain sets 4,647 shift cycles a load. The switch
between shift and capture is not timed, so change ``scan_en`` only with
the clocks stopped or at the shift rate.

Pin order
---------

Each level's pin order is read from its routed database by
``scripts/handoff/pin_order.tcl``. ``make pin-orders`` writes two files for
each level to ``build/handoff/<level>/``, and it fails when a database is
missing, when a pin is unplaced or off the die edge, or when the pins
differ from the level's LEF.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.pins.csv``
     - One row a pin: level, edge, order along the edge, name,
       direction, use, layer, offset along the edge and the centre (x,
       y), in µm. The supply pins follow with the edge ``area``.
   * - ``<level>.pins.txt``
     - The pins of each edge in order, with neighbouring bits of one bus
       folded into a range, and the supply straps by layer.

Offsets run from the west end of the north and south edges and from the
south end of the east and west edges to the pin centre, in the level's
own frame. The slices' pins lie on their south edge. In the top the north
row (R0) turns that edge south and the south row (MX) turns it north, in
both cases onto the middle strip, and a pin keeps its offset. The block
below is written by ``make pin-order-doc`` and replaced whole on each run.
Set ``PIN_ORDER_RUNS`` to the runs that made the layouts, for example
``make pin-order-doc PIN_ORDER_RUNS='020 (every level, in the frozen outline)'``.

.. pin-order begin

The listings below were written by ``scripts/handoff/pin_order.tcl`` from
the routed databases of the release run 023.

Top (``cqe_top``)::

   Pin order of cqe_top, written by scripts/handoff/pin_order.tcl from build/flow/cqe_top/results/asap7/cqe_top/base/6_final.odb
   Die 417.150 x 294.570 um in the level's own frame
   Offsets in um to the pin centre, from the west end of the north and south edges
   and from the south end of the east and west edges
   488 signal and 2 supply pins, 490 in cqe_top.lef

   north: no pins

   east: 292 pins
     wack_valid       M4     121.452
     wack_ready       M4     121.644
     wack_data[0:31]  M4     121.836 .. 129.132
     cqe_valid        M4     165.180
     cqe_ready        M4     165.276
     cqe_data[0:255]  M4     165.372 .. 195.036

   south: 66 pins
     clk              M5     2.700
     rst_n            M5     2.988
     ring_clk         M5     3.372
     ring_rst_n       M5     3.756
     scan_en          M5     4.044
     test_mode        M5     4.428
     ring_in[0:7]     M5     4.812 .. 7.308
     scan_in[0:15]    M5     7.692 .. 12.972
     scan_in[20:21]   M5     13.356 .. 13.740
     scan_out[0:15]   M5     14.124 .. 19.404
     scan_out[20:21]  M5     19.788 .. 20.172
     ring_out[0:7]    M5     398.124 .. 404.556
     scan_in[16:19]   M5     405.516 .. 408.300
     scan_out[16:19]  M5     409.260 .. 412.044

   west: 130 pins
     desc_valid        M4     134.316
     desc_ready        M4     134.508
     desc_data[0:127]  M4     134.700 .. 160.044

   supply: 2 pins
     VSS  M9   65 straps north-south, 1.600 um wide, centres at x 12.160 .. 412.160, pitch 6.250
     VDD  M9   65 straps north-south, 1.600 um wide, centres at x 14.160 .. 414.160, pitch 6.250

Slice (``cqe_slice``)::

   Pin order of cqe_slice, written by scripts/handoff/pin_order.tcl from build/flow/cqe_slice/results/asap7/cqe_slice/base/6_final.odb
   Die 164.160 x 130.410 um in the level's own frame
   Offsets in um to the pin centre, from the west end of the north and south edges
   and from the south end of the east and west edges
   337 signal and 2 supply pins, 339 in cqe_slice.lef

   north: no pins

   east: no pins

   south: 337 pins
     clk              M5     2.028
     rst_n            M5     2.412
     ring_clk         M5     2.892
     ring_rst_n       M5     3.372
     scan_en          M5     3.852
     test_mode        M5     4.332
     scan_in[0:3]     M5     4.812 .. 6.252
     scan_out[0:3]    M5     6.732 .. 8.172
     ring_in[0:7]     M5     8.652 .. 12.012
     ring_out[0:7]    M5     12.396 .. 15.756
     slice_id[0:1]    M5     16.236 .. 16.716
     in_valid         M5     17.196
     in_ready         M5     17.676
     in_data[0:127]   M5     18.156 .. 78.540
     ctx_valid        M5     79.020
     ctx_ready        M5     79.500
     ctx_slot[0:7]    M5     79.980 .. 83.244
     ctx_data[0:63]   M5     83.724 .. 113.676
     post_valid       M5     114.156
     post_ready       M5     114.636
     post_data[0:41]  M5     115.116 .. 134.604
     rr_valid         M5     135.084
     rr_ready         M5     135.564
     rr_data[0:21]    M5     136.044 .. 146.028
     fwd_valid        M5     146.508
     fwd_data[0:31]   M5     146.988 .. 161.772

   west: no pins

   supply: 2 pins
     VSS  M6   24 straps east-west, 0.288 um wide, centres at y 1.593 .. 125.793, pitch 5.400
     VDD  M6   24 straps east-west, 0.288 um wide, centres at y 1.977 .. 126.177, pitch 5.400

Sequencer (``cqe_seq``)::

   Pin order of cqe_seq, written by scripts/handoff/pin_order.tcl from build/flow/cqe_seq/results/asap7/cqe_seq/base/6_final.odb
   Die 40.878 x 290.250 um in the level's own frame
   Offsets in um to the pin centre, from the west end of the north and south edges
   and from the south end of the east and west edges
   1022 signal and 2 supply pins, 1024 in cqe_seq.lef

   north: no pins

   east: 292 pins
     wack_valid       M4     119.292
     wack_ready       M4     119.484
     wack_data[0:31]  M4     119.676 .. 126.972
     cqe_valid        M4     163.020
     cqe_ready        M4     163.116
     cqe_data[0:255]  M4     163.212 .. 192.876

   south: 16 pins
     ring_out[0:7]  M5     25.116 .. 30.684
     scan_in[0:3]   M5     31.452 .. 33.852
     scan_out[0:3]  M5     34.620 .. 37.020

   west: 714 pins
     ctx_valid[3]        M4     124.140
     ctx_ready[3]        M6     124.176
     ctx_slot[24:31]     M4/M6  124.236 .. 124.620
     ctx_data[192:255]   M4/M6  124.688 .. 128.272
     post_valid[3]       M4     128.364
     post_ready[3]       M6     128.400
     post_data[126:167]  M4/M6  128.460 .. 130.832
     rr_valid[3]         M4     130.860
     rr_ready[3]         M4     130.956
     rr_data[66:87]      M4/M6  130.960 .. 132.204
     fwd_valid[3]        M6     132.240
     fwd_data[96:127]    M4/M6  132.300 .. 134.032
     ctx_valid[2]        M4     134.124
     ctx_ready[2]        M6     134.160
     ctx_slot[16:23]     M4/M6  134.220 .. 134.604
     ctx_data[128:191]   M4/M6  134.672 .. 138.256
     post_valid[2]       M4     138.348
     post_ready[2]       M6     138.384
     post_data[84:125]   M4/M6  138.444 .. 140.816
     rr_valid[2]         M4     140.844
     rr_ready[2]         M4     140.940
     rr_data[44:65]      M4/M6  140.944 .. 142.188
     fwd_valid[2]        M6     142.224
     fwd_data[64:95]     M4/M6  142.284 .. 144.016
     clk                 M4     144.396
     rst_n               M4     144.492
     ring_clk            M4     144.588
     ring_rst_n          M4     144.684
     scan_en             M4     144.780
     test_mode           M4     144.876
     ring_in[0:7]        M4     144.972 .. 145.740
     ctx_valid[1]        M6     146.128
     ctx_ready[1]        M4     146.172
     ctx_slot[8:15]      M4/M6  146.256 .. 146.640
     ctx_data[64:127]    M4/M6  146.652 .. 150.300
     post_valid[1]       M6     150.352
     post_ready[1]       M4     150.396
     post_data[42:83]    M4/M6  150.480 .. 152.796
     rr_valid[1]         M4     152.892
     rr_ready[1]         M6     152.912
     rr_data[22:43]      M4/M6  152.988 .. 154.192
     fwd_valid[1]        M4     154.236
     fwd_data[32:63]     M4/M6  154.320 .. 156.060
     ctx_valid[0]        M6     156.112
     ctx_ready[0]        M4     156.156
     ctx_slot[0:7]       M4/M6  156.240 .. 156.624
     ctx_data[0:63]      M4/M6  156.636 .. 160.284
     post_valid[0]       M6     160.336
     post_ready[0]       M4     160.380
     post_data[0:41]     M4/M6  160.464 .. 162.780
     rr_valid[0]         M4     162.876
     rr_ready[0]         M6     162.896
     rr_data[0:21]       M4/M6  162.972 .. 164.176
     fwd_valid[0]        M4     164.220
     fwd_data[0:31]      M4/M6  164.304 .. 166.044

   supply: 2 pins
     VSS  M6   54 straps east-west, 0.288 um wide, centres at y 1.593 .. 287.793, pitch 5.400
     VDD  M6   54 straps east-west, 0.288 um wide, centres at y 1.977 .. 288.177, pitch 5.400

.. pin-order end

Partition ports
---------------

Every partition port is registered at the boundary: an input goes to a
register through at most a few gates of handshake logic, and an output
comes from a register. Every partition takes ``clk``, ``rst_n``,
``ring_clk``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` unchanged from
the top ports; the resets are synchronized inside.

All valid and ready pairs between partitions follow one rule. A transfer
happens in a cycle in which valid and ready are both 1. Both are driven
by registers, so the receiver keeps room for every transfer that its
last ready allowed. The forward bus has no ready: the slice takes one
forward in every cycle.

Slice (``cqe_slice``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Peer
     - Content
   * - ``slice_id``
     - in
     - 2
     - top (tied)
     - Slice number k. The ring node number is k + 1.
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 128
     - ``u_dist``
     - Descriptors of the slice's connections, in the port format.
   * - ``ctx_valid``, ``ctx_ready``
     - out, in
     - 1, 1
     - ``u_seq``
     - Completion context, sent by the message's last packet.
   * - ``ctx_slot``
     - out
     - 8
     - ``u_seq``
     - Slot of the context.
   * - ``ctx_data``
     - out
     - 64
     - ``u_seq``
     - [31:0] immediate, [51:32] length, [55:52] opcode, [63:56]
       ``msn[15:8]``.
   * - ``post_valid``, ``post_ready``
     - out, in
     - 1, 1
     - ``u_seq``
     - Post request of a message that may complete.
   * - ``post_data``
     - out
     - 42
     - ``u_seq``
     - [7:0] slot, [15:8] local connection (``conn[9:2]``), [23:16]
       ``msn[7:0]``, [35:24] cq, [39:36] flags, [41:40] status.
   * - ``fwd_valid``
     - in
     - 1
     - ``u_seq``
     - Forwarded acknowledgment count.
   * - ``fwd_data``
     - in
     - 32
     - ``u_seq``
     - [7:0] slot, [15:8] local connection, [21:16] ``msn[5:0]``,
       [29:22] new count, [31:30] status (00 for a forward that was
       asked for again).
   * - ``rr_valid``, ``rr_ready``
     - out, in
     - 1, 1
     - ``u_seq``
     - Request to forward a slot's count again (early acknowledgment).
   * - ``rr_data``
     - out
     - 22
     - ``u_seq``
     - [7:0] slot, [15:8] local connection, [21:16] ``msn[5:0]``, echoed
       in the forward.
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - previous, next node
     - Ring bytes on ``ring_clk``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - top ports
     - Chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``.

A slice sends a message's post request only after the transfer of its
context has completed. A slot can be opened again by a descriptor from
the cycle after its post transfer.

Sequencer (``cqe_seq``)
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer has the ``wack_*`` and ``cqe_*`` ports of the top, the ring
and scan ports (4 chains, chain 3 on ``ring_clk``), and the slice ports
above as packed vectors indexed by slice: ``ctx_valid[3:0]``,
``ctx_ready[3:0]``, ``ctx_slot[31:0]``, ``ctx_data[255:0]``,
``post_valid[3:0]``, ``post_ready[3:0]``, ``post_data[167:0]``,
``fwd_valid[3:0]``, ``fwd_data[127:0]``, ``rr_valid[3:0]``,
``rr_ready[3:0]`` and ``rr_data[87:0]``. Slice k uses bits
``[W * k + W - 1 : W * k]`` of a field of width W.

The connection of an entry is ``{post local connection, k}``, and its MSN
is ``{ctx_data[63:56], post msn[7:0]}``.

Top (``cqe_top``)
~~~~~~~~~~~~~~~~~

``u_dist`` takes ``desc_*`` and drives ``in_*`` of each slice.
``wack_*`` and ``cqe_*`` connect to ``u_seq``. The ring runs
``ring_in`` to the top node, then ``u_slice0`` to ``u_slice3``,
``u_seq`` and ``ring_out``. Scan chains 0 to 15 go to the slices, 16 to
19 to the sequencer and 20 and 21 to the top's own logic.

Partition budgets
-----------------

Every budget of a partition port counts from the mean arrival of its
clock at the partition's own registers. The figures are those of
``constraints/cqe_slice.func.sdc`` and ``constraints/cqe_seq.func.sdc``,
and the sign-off configurations ``signoff/cqe_slice.toml`` and
``signoff/cqe_seq.toml`` give the same in ns. A delay is the time outside
the partition, from its min to its max. In scan shift every port has 0 to
5,000 ps on its own clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Slice ports
     - Sequencer ports
     - Clock
     - Input delay
     - Output delay
   * - Descriptor in
     - ``in_valid``, ``in_data[127:0]`` in
     -
     - ``clk``
     - 0 to 941 ps
     -
   * - Post request out
     - ``post_valid``, ``post_data[41:0]`` out
     - ``post_valid[3:0]``, ``post_data[167:0]`` in
     - ``clk``
     - 0 to 941 ps
     - 0 to 941 ps
   * - Context out
     - ``ctx_valid``, ``ctx_slot[7:0]``, ``ctx_data[63:0]`` out
     - ``ctx_valid[3:0]``, ``ctx_slot[31:0]``, ``ctx_data[255:0]`` in
     - ``clk``
     - 0 to 941 ps
     - 0 to 941 ps
   * - Forwarded acknowledgment
     - ``fwd_valid``, ``fwd_data[31:0]`` in
     - ``fwd_valid[3:0]``, ``fwd_data[127:0]`` out
     - ``clk``
     - 0 to 941 ps
     - 0 to 941 ps
   * - Re-read
     - ``rr_valid``, ``rr_data[21:0]`` out
     - ``rr_valid[3:0]``, ``rr_data[87:0]`` in
     - ``clk``
     - 0 to 941 ps
     - 0 to 941 ps
   * - Ready signals
     - ``in_ready`` out, ``ctx_ready``, ``post_ready``, ``rr_ready`` in
     - ``ctx_ready[3:0]``, ``post_ready[3:0]``, ``rr_ready[3:0]`` out
     - ``clk``
     - 0 to 941 ps
     - 0 to 941 ps
   * - Acknowledgments and entries
     -
     - ``wack_valid``, ``wack_data[31:0]``, ``cqe_ready`` in,
       ``wack_ready``, ``cqe_valid``, ``cqe_data[255:0]`` out
     - ``clk``
     - 0 to 941 ps
     - 0 to 941 ps
   * - Ring
     - ``ring_in[7:0]`` in, ``ring_out[7:0]`` out
     - the same
     - ``ring_clk``
     - -50 to 4,000 ps
     - -50 to 4,000 ps
   * - Scan chains 0 to 2
     - ``scan_in[2:0]`` in, ``scan_out[2:0]`` out
     - the same
     - ``clk``
     - 0 to 941 ps (slice), 0 to 776 ps (sequencer)
     - 0 to 941 ps (slice), 0 to 776 ps (sequencer)
   * - Scan chain 3
     - ``scan_in[3]`` in, ``scan_out[3]`` out
     - the same
     - ``ring_clk``
     - -50 to 4,000 ps
     - -50 to 4,000 ps
   * - Scan controls
     - ``scan_en``, ``test_mode``
     - the same
     - ``clk``
     - held by case analysis, 0 in func and 1 in shift
     -
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - the same
     - ``clk``, ``ring_clk``
     - 0, only to give each a clock. ``set_max_delay`` 1,176 ps from the
       pin bounds them, with no hold check.
     -
   * - Slice number
     - ``slice_id[1:0]``, tied at the top
     -
     - ``clk``
     - as the resets
     -
   * - Clocks
     - ``clk``, ``ring_clk``
     - the same
     - 1,176 and 5,000 ps, 10,000 ps in shift
     - driven by ``BUFx4_ASAP7_75t_R``, except when a timing view is
       written
     -

The layout flow leaves ``scan_en`` and ``test_mode`` free and gives them
588 ps outside, so that their nets are buffered and the paths into the
scan inputs get hold repair. Sign-off holds them by case analysis.

Derivation
~~~~~~~~~~

A port path inside a partition may take 20% of the 1,176 ps period, which
is 235 ps including the 35 ps of setup uncertainty, and the outside gets
941 ps. Between two partitions the period is shared as follows (design
plan, Budgets):

.. list-table::
   :header-rows: 1

   * - Share
     - ps
   * - Sender, inside its partition
     - 235
   * - Top's wiring
     - at most 470
   * - Receiver, inside its partition
     - 235
   * - Clock skew across the hierarchy
     - 100
   * - OCV of the clock branches that the two ends do not share (60) and of
       the top's wiring (24), and 52 to spare
     - 136
   * - Period
     - 1,176

Hold counts from the mean edge (``-min 0``), so a port path needs only its
register's own hold and the 10 ps of hold uncertainty. The top's wiring
carries the 100 ps of skew, since its hold repair gives each crossing the
delay that the clock arrivals of its two ends call for. The ring ports
split the 5,000 ps ``ring_clk`` period into 1,000 ps inside each node and
3,000 ps of top wiring between two nodes, and they keep ``-min -50``.

The crossings that end at the block's ports take the top's budgets of
`Port timing`_:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Partition
     - Top's wiring
     - Other end
     - Skew and OCV
   * - Slice to sequencer (context, post request, re-read, readies back)
     - 235 ps
     - 470 ps
     - 235 ps
     - 236 ps
   * - Sequencer to slice (forwarded acknowledgment)
     - 235 ps
     - 470 ps
     - 235 ps
     - 236 ps
   * - Distributor to slice (``in_*``, ``in_ready`` back)
     - 235 ps
     - 941 ps from ``u_dist``'s registers
     - top logic
     - within the 941 ps
   * - NIC to sequencer (``wack_*``)
     - 235 ps
     - 941 − 640 = 301 ps
     - 640 ps outside the block
     - within the 301 ps
   * - Sequencer to NIC (``cqe_*``)
     - 235 ps
     - 941 − 590 = 351 ps
     - 590 ps outside the block
     - within the 351 ps
   * - Slice scan chains 0 to 2 and the top's scan ports
     - 235 ps
     - 588 − 235 = 353 ps
     - 588 ps outside the block
     - within the 353 ps
   * - Sequencer scan chains 0 to 2 and the top's scan ports
     - 400 ps
     - 588 − 400 = 188 ps
     - 588 ps outside the block
     - within the 188 ps
   * - Scan chain 3 of each partition and the top's scan ports
     - 1,000 ps
     - 2,500 − 1,000 = 1,500 ps
     - 2,500 ps outside the block
     - within the 1,500 ps
   * - Ring node to ring node
     - 1,000 ps
     - 3,000 ps
     - 1,000 ps
     - within the 3,000 ps

The sequencer's chains take 400 ps inside, because a chain's end can lie
260 µm from its port in the 290 µm strip. At the east ports the skew
between the sequencer's registers and the top's own registers, from which
the block's budgets count, comes out of the top's 301 ps and 351 ps, which
cover a short distance.

Ports in the four placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One slice abstract serves all four placements. The flat run measures the
worst path through each group of ports of every copy (``make
flat-timing``, section ``partition ports`` of its functional reports), and
the tables below are generated from it by ``make port-slack-doc``. The
west column (``u_slice0`` and ``u_slice2``) lies farther from the
sequencer than the east column, and its crossings to the sequencer carry
the longest top wiring. The sequencer's two halves face the north row
(``u_slice0``, ``u_slice1``) and the south row (``u_slice2``,
``u_slice3``), so each slice row gives the figures of one half.

.. port-slack begin

The tables below were written by ``scripts/handoff/port_slack_doc.py``
from the section ``partition ports`` of the flat timing reports of the
release run 023 (``func_slow.rpt`` for setup at SS and ``func_fast.rpt``
for hold at FF, functional mode). They rest on the SRAMs' typical-only
view and are estimates.

Worst slack through each slice's ports, setup at SS / hold at FF, in ps.
Slices 0 and 1 sit in the north row (R0), slices 2 and 3 in the south row
(MX):

.. list-table::
   :header-rows: 1

   * - Ports
     - ``u_slice0`` (R0)
     - ``u_slice1`` (R0)
     - ``u_slice2`` (MX)
     - ``u_slice3`` (MX)
   * - ``in_valid``, ``in_data`` in, from ``u_dist``
     - 803.5 / 56.2
     - 726.5 / 50.0
     - 797.4 / 56.9
     - 749.7 / 42.7
   * - ``in_ready`` out, to ``u_dist``
     - 574.8 / 16.3
     - 409.8 / 124.3
     - 606.7 / 6.7
     - 333.8 / 133.3
   * - ``ctx_valid``, ``ctx_slot``, ``ctx_data`` out
     - 431.7 / 142.8
     - 669.6 / 79.7
     - 473.9 / 132.1
     - 657.3 / 95.5
   * - ``ctx_ready`` in
     - 553.7 / 194.6
     - 685.3 / 127.8
     - 510.4 / 236.6
     - 681.2 / 131.8
   * - ``post_valid``, ``post_data`` out
     - 509.4 / 114.5
     - 713.6 / 73.5
     - 512.8 / 127.1
     - 694.2 / 88.7
   * - ``post_ready`` in
     - 564.7 / 185.8
     - 732.0 / 94.7
     - 577.3 / 198.1
     - 741.7 / 82.3
   * - ``rr_valid``, ``rr_data`` out
     - 567.3 / 117.0
     - 760.8 / 55.1
     - 555.3 / 103.4
     - 753.0 / 66.5
   * - ``rr_ready`` in
     - 561.2 / 209.0
     - 769.8 / 83.9
     - 596.5 / 189.8
     - 776.8 / 77.8
   * - ``fwd_valid``, ``fwd_data`` in
     - 551.2 / 144.4
     - 741.0 / 46.6
     - 572.7 / 147.7
     - 787.8 / 40.7
   * - ``ring_in`` in
     - 4,071.8 / 171.1
     - 3,941.6 / 254.5
     - 3,919.3 / 295.7
     - 3,938.9 / 240.5
   * - ``ring_out`` out
     - 3,941.6 / 254.5
     - 3,919.3 / 295.7
     - 3,938.9 / 240.5
     - 4,093.1 / 237.1
   * - ``scan_in`` in
     - 184.5 / 94.5
     - 74.9 / 124.9
     - 179.1 / 45.8
     - 50.7 / 148.7
   * - ``scan_out`` out
     - 204.6 / 166.3
     - 79.9 / 235.7
     - 336.3 / 113.1
     - 9.8 / 284.1

Delay of the top's wiring on each of those worst setup paths at SS, in ps,
from the last pin inside the sending partition (or a top register) to the
first pin inside the receiving one (or a top register), the top's
repeaters included, against the top wiring that the budgets leave to the
crossing. A figure over its share is marked:

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``in_valid``, ``in_data`` in, from ``u_dist``
     - 941
     - 139.7
     - 226.3
     - 135.4
     - 196.8
   * - ``in_ready`` out, to ``u_dist``
     - 941
     - 173.0
     - 348.9
     - 172.4
     - 432.6
   * - ``ctx_valid``, ``ctx_slot``, ``ctx_data`` out
     - 470
     - 262.6
     - 35.5
     - 252.8
     - 36.5
   * - ``ctx_ready`` in
     - 470
     - 215.6
     - 79.3
     - 225.1
     - 59.6
   * - ``post_valid``, ``post_data`` out
     - 470
     - 214.2
     - 22.7
     - 190.3
     - 15.3
   * - ``post_ready`` in
     - 470
     - 194.0
     - 35.2
     - 171.8
     - 24.4
   * - ``rr_valid``, ``rr_data`` out
     - 470
     - 147.9
     - 7.9
     - 185.4
     - 8.7
   * - ``rr_ready`` in
     - 470
     - 143.9
     - 7.2
     - 153.9
     - 9.3
   * - ``fwd_valid``, ``fwd_data`` in
     - 470
     - 185.6
     - 5.4
     - 141.1
     - 4.7
   * - ``ring_in`` in
     - 3,000
     - 222.9
     - 131.6
     - 116.9
     - 138.7
   * - ``ring_out`` out
     - 3,000
     - 131.6
     - 116.9
     - 138.7
     - 244.2
   * - ``scan_in`` in
     - 353
     - 126.5
     - 281.0
     - 137.8
     - 315.5
   * - ``scan_out`` out
     - 353
     - 177.6
     - 295.6
     - 53.5
     - 360.0 (over)

The longest top wiring of each crossing over the four placements, on the
worst setup path of each port group at SS, with the worst slacks of the
crossing:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Share
     - Longest top wiring
     - Worst setup at SS
     - Worst hold at FF
   * - Slice to sequencer (context, post request, re-read)
     - 470
     - 262.6 (``u_slice0``)
     - 431.7
     - 55.1
   * - Sequencer to slice (forwarded acknowledgment, readies)
     - 470
     - 225.1 (``u_slice2``)
     - 510.4
     - 40.7
   * - Distributor to slice (``in_*``)
     - 941
     - 226.3 (``u_slice1``)
     - 726.5
     - 42.7
   * - Slice to distributor (``in_ready``)
     - 941
     - 432.6 (``u_slice3``)
     - 333.8
     - 6.7
   * - Ring node to ring node
     - 3,000
     - 244.2 (``u_slice3``)
     - 3,919.3
     - 171.1
   * - Slice scan ports and the top's scan ports
     - 353
     - 360.0 (``u_slice3``) over its share
     - 9.8
     - 45.8

Worst slack through the block's own ports against their budgets outside,
setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Setup at SS
     - Hold at FF
   * - ``desc_valid``, ``desc_data`` in
     - 530 ps
     - -22.2
     - -12.1
   * - ``desc_ready`` out
     - 530 ps
     - 393.8
     - 94.8
   * - ``wack_valid``, ``wack_data`` in
     - 640 ps
     - 261.5
     - -16.6
   * - ``wack_ready`` out
     - 640 ps
     - 338.7
     - 61.9
   * - ``cqe_ready`` in
     - 590 ps
     - 304.6
     - -16.4
   * - ``cqe_valid``, ``cqe_data`` out
     - 590 ps
     - 342.6
     - 39.1
   * - ``ring_in`` in
     - 2,000 ps
     - 2,476.0
     - -1.9
   * - ``ring_out`` out
     - 2,000 ps
     - 2,765.6
     - 81.1
   * - ``scan_in`` in
     - 588 ps (``clk``), 2,500 ps (``ring_clk``)
     - 50.7
     - -18.3
   * - ``scan_out`` out
     - 588 ps (``clk``), 2,500 ps (``ring_clk``)
     - 9.8
     - 113.1

.. port-slack end

Each partition's own sign-off in the release run 023 judges these ports
against the budgets of `Partition budgets`_ (estimate). The slice misses
hold from ``in_data`` into its input entries by 2.2 ps at FF on 9
endpoints. Its setup miss of 24.2 ps at SS lies inside the slice, from
``forward_slot`` into ``f2_tags_read``, and not at a port. The sequencer
misses hold by 13.1 ps at FF on 23 endpoints behind the ``ctx_valid``
ports, into the control flops of their skid buffers, which its register
tree clocks 41 ps after the launch reference at FF. It misses setup by
14.1 ps at SS on 12 endpoints from ``cqe_ready`` into the output FIFO's
select registers. In the flat run the same paths meet both checks at
these ports, since the top's wiring is shorter than its share.

What was not checked
--------------------

* The block is not signed off. In the release run 023 the sign-off
  command reads OPEN at every level: the slice on slack, the sequencer
  on slack, the top on slack, on slew at 9 pins and on its east
  port buffers, and on the partitions' verdicts. Each open item, with its
  figure and the attempts made at it, is kept in ``signoff/pending``, and
  runs/023_release.rst gives the run.
* The repair stage after routing (``flow/lib/eco.tcl``) runs on the slice
  and the top and routes every net of them again; the sequencer is built
  without it.
* The top's LEF and Liberty have not been read in a parent design, and the
  Liberty was not compared with flat timing.
* Two copies have not been placed together, and a mirrored copy of the
  block has not been checked. Inside the block, the slice's abstract is
  placed in R0 (slices 0 and 1) and MX (slices 2 and 3), and the top's
  router connected every pin of all four copies with no violation: the
  top's sign-off in run 023 finds no open net and no rule violation in
  routing, and passes DRC and LVS.
* Pin access from outside the block was not checked.
* Scan shift was simulated on the routed netlists through every chain of
  each partition and through the top's own chains 20 and 21 with the
  partitions as empty shells (run 023), not through chains 0 to 19 from
  the top's pins.
* The switch between shift and capture is not timed.
* The flat run's path reports give the worst paths of each path group,
  and its port groups the worst path through each group of ports. Paths
  behind those worst ones were not listed.
* The top's wiring to the slices' scan ports does not fit the share that
  the budgets leave it: 360.0 ps from ``u_slice3``'s ``scan_out``
  against 353 ps (run 023). The block's scan ports still meet their
  budget, by 15.6 ps at the top's sign-off. The slices' scan
  ports use their own
  share almost whole (at SS, slack 1.3 ps at ``scan_in[2]`` and 12.2 ps
  at ``scan_out[1]`` in the slice's own timing of run 022, whose layout
  run 023 repeats), because a chain's end lies up to four repeaters from
  its port. An entry of their own in signoff/cqe_slice.toml with less
  time inside would therefore fail; the budget that has no room is the
  top's, 588 ps outside on a scan port, which leaves nothing for skew.
