015 Top floorplan and clock trunk
=================================

The top now has the architecture's channels, and the sequencer's slice
ports enter through a gap centred on the middle strip. The sequencer was
run through its clock tree stage with the new pins and the slice's views
were written from its tree stage on the banked RTL (commit 169fbab). The
top places within 17 ps at SS and routes globally without overflow, at
placement and after its tree. Its tree no longer comes from the tree
builder's latency balancer: the partitions' clock pins hang on a trunk of
their own, delayed until their latest flops meet, and every flop of both
levels sees ``clk`` 480 to 589 ps after the edge at SS. After the tree the
top misses setup by 19.5 ps and meets hold at FF. It also routes in detail
without violations, once its M6 tracks meet the sequencer's pins.

Commands::

    make place-seq FLOW_CORES=4
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/cqe_seq/config.mk \
      WORK_HOME=$PWD/build/flow/cqe_seq NUM_CORES=4 DONT_USE_CELLS='...' cts
    make abstract-seq FLOW_CORES=4
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/cqe_slice/config.mk \
      WORK_HOME=$PWD/build/flow/cqe_slice NUM_CORES=4 DONT_USE_CELLS='...' \
      run RUN_SCRIPT=$PWD/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=views_slow \
      CORNERS=slow VIEW_SOURCE=cts          # and views_fast, CORNERS=fast
    make place-top -o abstract-slice FLOW_CORES=4
    make route-demand-top DEMAND_STAGE=3_place FLOW_CORES=4
    make held-timing-top FLOW_CORES=4
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/cqe_top/config.mk \
      WORK_HOME=$PWD/build/flow/cqe_top NUM_CORES=4 DONT_USE_CELLS='...' cts grt route
    make check-floorplan-seq check-floorplan-top picture-top
    signoff run signoff/cqe_seq.toml -j 4 --early \
      build/flow/cqe_seq/results/asap7/cqe_seq/base/3_place.odb --out build/checks_015/cqe_seq.early
    signoff run signoff/cqe_top.toml -j 4 --early \
      build/flow/cqe_top/results/asap7/cqe_top/base/3_place.odb --out build/checks_015/cqe_top.early

``DONT_USE_CELLS`` is flow.mk's ``FLOW_DONT_USE``. The slice's work folder
was copied at its tree stage from a checkout at the same commit, with the
same RTL and flow files. Its results are older than this checkout's RTL,
so make would have synthesized the slice again: its views were written by
calling the view script as ``view_of`` does, and the top was placed with
``-o abstract-slice``. The top was built again from its floorplan with the
committed scripts, and the figures below are from that build.

Sequencer port gap
------------------

In run 011 global routing of the top overflowed at the sequencer's west
edge, because its 708 slice-facing pins ran over 116 um of that edge,
two bank heights in from each end, and had to be reached through a
6.048 um channel beside the slices. The port gap is now 42 um centred on
the middle strip (``port_gap`` in flow/cqe_seq/setup.tcl). Each half holds
350 pins on alternate M4 and M6 tracks over 20 um, and the middle 1.5 um
holds the clocks, resets, test controls and ring input. The inner banks
stand 2.1 um clear of the pins and the outer banks stack beyond them,
which leaves a 46.2 um gap between the bank pairs and about 38 um of rows
at each end of the column.

The first top placement in the new outline missed setup by 851.2 ps on
``scan_en`` into the sequencer. The sequencer's ``scan_en``, ``test_mode``,
``ring_clk`` and ``ring_rst_n`` pins lay on its south edge, and the top has
no rows along the south edge under the slices::

     1   72.3  696.8 1199.5 v place2685/Y (BUFx2_ASAP7_75t_L)
               389.5 1589.0 v u_seq/scan_en (cqe_seq)
                     -851.2   slack (VIOLATED)

``place2685`` stood in the west strip at (16.1, 10.8) um and drove 400 um
of wire to the pin at (416.9, 2.3) um. These four pins now sit in the
middle of the port gap, next to ``clk``, and reach the strip's rows. The
sequencer's ring output and scan chains stay on its south edge above the
top's own ports.

Channels
--------

Both plain channels are 11.664 um, 27 steps of the 0.432 um grid of sites
and M4 and M5 tracks, at most the architecture's 12 um. The top's row halo
grows from 3.1 to 5.9 um, so that the channels keep no rows, and the west
strip from 18.144 to 20.304 um, so that its rows stay 14.4 um long and
keep their taps. The die is 428.544 x 294.57 um (1.45:1).

Global routing of the placed top (``route-demand-top``) and the flow's
global routing after the tree::

    Total          4096228        328504            8.02%             0 /  0 /  0
    Total          4096197        338981            8.28%             0 /  0 /  0

M4 and M6 carry 18% and 20% of their resource, and no layer overflows.

Clock tree
----------

In run 011 the tree builder put the partitions' clock pins on a macro
tree from the south-west corner. That tree reached ``u_seq/clk`` 510 ps
after the edge, and the latency balancer delayed the top's registers to
the latest pin plus its view's clock-tree path, with 133 delay buffers, to
837 ps. The views' paths now span 270 to 375 ps in the slice and 126 to
240 ps in the sequencer at SS, derates included, so a partition pin must
see its clock by about 238 ps (slice) or 366 ps (sequencer).

The top's hooks (flow/cqe_top/cts_pre.tcl and cts_post.tcl) now:

* take the partitions' ``clk`` and ``ring_clk`` pins off the clock nets
  ahead of the tree builder, which then builds the top's own trees only;
* run a trunk of BUFx16f SLVT buffers about 120 um apart from each clock
  port north through the west strip and east along the middle strip, and
  tap each partition pin from the nearest trunk buffer;
* delay each partition until its latest flop meets the latest of all;
* feed each top tree from the trunk buffer that brings its latest
  register nearest that time, back along the strips, and make up the rest
  with delay buffers;
* mark the new clock cells, and the port nets wired straight to a
  partition, do-not-touch ahead of repair.

The top's registers need about 200 ps more than their own tree gives. A
chain of delay buffers at the tree's root gave it at SS, but gate delay at
FF falls to 0.46 of its SS value, while the trunk's delay is mostly wire
and stays. The top's registers then ran 61 ps ahead of the sequencer's at
FF, and the east ports, which go straight to the sequencer's pins, missed
hold. Fed from the trunk, the top's tree tracks the partitions at both
corners. Hold repair on those port nets had put its cells in the west
strip, the nearest rows at the same height, 410 um away, and setup repair
had swapped the delay chain to SLVT. Both are now kept off.

Arrivals at SS without derates, before hold repair
(``4_cts_clock_balance.rpt``):

.. list-table::
   :header-rows: 1

   * - Sink
     - Pin (ps)
     - Earliest flop (ps)
     - Latest flop (ps)
   * - ``u_seq/clk``
     - 347.6
     - 480.2
     - 576.6
   * - ``u_slice0/clk``, ``u_slice2/clk``
     - 214.1
     - 498.6
     - 570.9
   * - ``u_slice1/clk``, ``u_slice3/clk``
     - 224.2
     - 508.8
     - 581.1
   * - top's registers on ``clk`` (mean 566.3)
     -
     - 553.5
     - 588.9
   * - ``u_seq/ring_clk``
     - 300.8
     - 399.5
     - 400.2
   * - ``u_slice0/ring_clk`` to ``u_slice3/ring_clk``
     - 214.9 to 218.3
     - 326.3 to 329.7
     - 384.8 to 388.2
   * - top's registers on ``ring_clk``
     -
     - 404.2
     - 407.8

The east slices' pins come 224 ps after the edge without delay and set
the latest flop. Both clocks took 14 delay buffers in all. The spread
of ``clk`` across the levels is 108.7 ps, of which the sequencer's own
tree takes 96 ps. The east ports meet hold at FF by 9.4 ps
(``wack_valid``) and setup at SS by 260.6 ps.

Trials on the same placement, which were not kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Result
   * - BUFx12 trunk 80 um apart, delay chain at the top's root, partitions
       balanced on their mean flop
     - -1,667.0
     - +9.7
     - east slices' pins at 272 ps and their latest flops at 629 ps; hold
       cells on the east ports 410 um away
   * - BUFx16f trunk 120 um apart, clock cells and direct port nets kept
       off repair, latest flops balanced
     - -24.3
     - -127.8
     - ``wack_valid`` -58.1 at FF, the sequencer's ring scan input -127.8
   * - top's ``clk`` tree fed from the fourth trunk buffer, then delay
     - -58.7
     - -127.8
     - ``wack_valid`` -34.4 at FF; ``ring_clk`` not balanced
   * - both trees fed from the trunk buffer nearest the latest flop (kept)
     - -19.5
     - +7.4
     - 40 hold buffers

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 015
   * - Channels, die
     - 6.048 um, 415.2 x 294.6 um (1.41:1)
     - 11.664 um, 428.5 x 294.6 um (1.45:1)
   * - Sequencer's slice pins
     - 116 um of edge, 89 to 205 um in the top
     - 42 um, 126.3 to 168.3 um in the top
   * - Placed setup at SS, scan controls free / held
     - -1.5 ps / +4.5 ps
     - -16.6 ps / -16.6 ps (``scan_out``)
   * - Setup at SS after the tree, WNS / TNS
     - -1,547.6 / -43,602 ps
     - -19.5 / -59.5 ps
   * - Hold after the tree, SS / FF
     - +26.6 / +10.0 ps
     - +21.1 / +7.4 ps
   * - Hold buffers, delay buffers
     - 720, 133
     - 40, 14
   * - Top's ``clk`` registers at SS
     - 837 ps
     - 553 to 589 ps
   * - Global routing after the tree
     - overflow 29,703
     - overflow 0
   * - Setup / hold after global routing
     -
     - -27.0 ps (``scan_out``) / +10.0 ps at FF
   * - Detailed routing
     - not run
     - 0 violations after 7 iterations

The worst setup path after the tree is ``scan_en`` into the sequencer's
ring flops (-19.5 ps), a ``clk`` to ``ring_clk`` crossing bounded at
1,176 ps that counts from the top's mean clock arrival. It exists only
while the flow leaves the scan controls free.

Detailed routing
----------------

The first detailed route of the top did not converge. It stood between
1,100 and 1,800 violations from the tenth iteration to the thirty-seventh
and was stopped. Every one lay at the sequencer's west edge (x = 385.3 um,
y = 126 to 168 um), on M6, V6 and M7: shorts with the sequencer's
obstruction, rect-only and cut shorts. The sequencer stands 2.16 um up
the die, 33.75 M6 pitches, so its M6 pins sat 48 nm off the top's M6
tracks, and every wire had to jog onto them. M4 and M5 meet it on track.
The top's pin script now moves the M6 tracks onto the sequencer's pins
(flow/cqe_top/tracks.tcl; the platform sets ``MAKE_TRACKS`` itself). The
placement, the tree and global routing came out the same, and detailed
routing finished::

    [INFO DRT-0199]   Number of violations = 2648.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 193691 um.

Timing of the routed top, extracted with the platform's RCX rules in a
session of its own, at SS without derates for the clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, WNS / TNS
     - -24.5 / -29.7 ps
   * - Hold at SS / FF
     - +1.1 / -6.3 ps (``wack_valid`` at FF)
   * - Top's ``clk`` registers
     - 543.1 to 582.5 ps
   * - ``u_seq/clk``, latest flop by its view
     - 360.8 ps, 589.8 ps
   * - ``u_slice1/clk``, ``u_slice3/clk``, latest flop by their view
     - 242.7 ps, 599.5 ps
   * - ``u_slice0/clk``, ``u_slice2/clk``, latest flop by their view
     - 217.0 ps, 573.8 ps

The routed trunk reaches the east slices 18 ps later than its estimate, so
their latest flops come 4.5 ps over the 595 ps limit, and ``wack_valid``
misses hold at FF by 6.3 ps. The views' own clock-tree paths are estimates
of the partitions' trees before routing, so the trunk must be balanced
again on the routed partitions' views.

Sequencer at its tree stage
---------------------------

The sequencer was placed at -10.0 ps at SS. After its tree it misses
setup by 44.9 ps (TNS -4,016 ps, led by ``u_fifo.out_data``) and hold at FF by 21.8 ps on 24 endpoints. Hold repair
inserted 39 buffers and stopped (RSZ-0064). Its views give ``clk`` a
clock-tree path of 126 to 240 ps at SS.

Not run
-------

The top's layout rests on tree-stage views of both partitions, and
neither partition is routed in this outline. The top's final layout and
GDS (which merge the partitions' GDS), a DRC deck, sign-off, flat timing
and the clock tree measured across the hierarchy (``make clock-tree``)
were not run. The spread of ``clk`` across the levels, 108.7 ps from the
views after the tree and 106 ps after routing, is over the 100 ps that the
specification allows, mostly inside the sequencer. The insertion and
spread figures come from the views' clock-tree paths, not from the
partitions' own flops.

Both floorplan checks pass. The early sign-off run of the sequencer
passes its constraint and tap checks. That of the top passes its tap
check, and its constraint checks stop with "a macro's lib has no entry for
TT", because signoff/cqe_top.toml names only slow and fast views for the
partitions.
