011 Slice routing demand, top placed again
==========================================

Global routing of the slice was run with congestion allowed on the
databases of earlier runs, to read the demand of each layer instead of
the overflow of a run that does not converge. The slice needs more
routing than M2 to M6 give it, already at placement and in either
outline. The top was synthesized and placed again on the partitions'
current views and timed with the scan controls held. Its clock tree
stage failed to legalize.

Commands::

    make route-demand-slice DEMAND_STAGE=3_place FLOW_CORES=3
    make route-demand-slice DEMAND_STAGE=4_cts FLOW_CORES=6
    make held-timing-top FLOW_CORES=2

``route-demand-LEVEL`` (flow/lib/route_demand.tcl) estimates wire by
original driver and runs ``global_route -allow_congestion
-congestion_iterations 3`` on a saved stage. ``held-timing-LEVEL``
(flow/lib/held_timing.tcl) times the placed level with ``scan_en`` and
``test_mode`` held at 0, as sign-off's functional mode does. The slice
databases after the tree and of the 44% outline came from work folders
that are not committed (exp_bal, exp_bal44), built from finish_slice_014's
placement with the settings named below. Flow commit: the one that adds
this record.

Slice demand by layer
---------------------

The platform keeps a quarter of every layer for detailed routing
(``set_global_routing_layer_adjustment`` 0.25 in its fastroute.tcl), so
the resource below is three quarters of the tracks. Usage is demand over
resource after three congestion iterations.

.. list-table::
   :header-rows: 1

   * - Database
     - Nets
     - Wire (mm)
     - M2
     - M3
     - M4
     - M5
     - M6
     - All
     - Overflow
   * - placement, run-008 outline (54%)
     - 70,687
     - 1,571
     - 94.5%
     - 89.8%
     - 94.6%
     - 76.7%
     - 83.0%
     - 88.0%
     - 165,768
   * - after the tree, before hold repair
     - 73,253
     - 1,737
     - 109.2%
     - 95.4%
     - 104.4%
     - 85.0%
     - 92.5%
     - 97.3%
     - 277,768
   * - after hold repair (6,670 buffers)
     - 79,923
     - 1,905
     - 123.8%
     - 105.9%
     - 112.1%
     - 95.8%
     - 98.0%
     - 107.3%
     - 451,714
   * - placement, 44% outline
     - 74,619
     - 1,895
     - 96.3%
     - 86.4%
     - 94.4%
     - 73.7%
     - 82.7%
     - 86.8%
     - 186,310
   * - 44% outline after hold repair (3,138 buffers)
     - 84,164
     - 2,078
     - 108.9%
     - 91.5%
     - 104.1%
     - 80.8%
     - 90.2%
     - 95.0%
     - 324,651

The tree rows were built without the double-spaced rule on clock nets
(``-apply_ndr none``). That work folder also had the tree builder's
``-delay_buffer_derate 0``, which left its delay buffers in place, and
the one balancing buffer described under Clock nets.

At placement the slice already asks for 88% of its resource, and M2 and
M4 for 95%. The larger outline does not help: its wire grows with its
area (1,571 to 1,895 mm for 23% more core), which is the mark of nets
that span the slice. The estimate by original driver at placement
(1,632 mm in all) shows which::

    unnamed logic                 785,705 um  48.1%
    g_record[*].value[*]          336,887 um  20.6%
    pick_c[*]                     112,996 um   6.9%
    g_record[*].u_gate.u_icg       84,381 um   5.2%
    g_head[*].u_gate.u_icg         39,672 um   2.4%
    record_waiting[*]              37,560 um   2.3%
    port scan_en                   20,496 um   1.3%
    d0_slot_lines[*]               19,965 um   1.2%

The 256 slot records' outputs take a fifth of the wire: each record bit
feeds the record's own compare and the one-hot read multiplexers that
``pick_c`` and the decoded slot vectors select, so placement spreads a
record's 22 flops over the slice (a record gate's clock net spans 242 um
on average). The unnamed logic is not split further by this estimate. It
holds the multiplexers, the compares and the 256-wide decoders of the
slot vectors, with their buffer trees. After the tree, hold repair
adds another 168 mm, because its buffers land where legalization finds
room.

The slice's register arrays are therefore read and written through
nets that cross the whole partition, and no outline or placement
setting brings their demand under the resource. Routing needs an RTL
change that keeps a slot's logic next to its record: banks of slots that
each compare, select and decode locally and pass one result onward,
instead of 256-wide one-hot vectors and 256-input multiplexers. That
change is not made here.

Overflow figures of run 010
---------------------------

The overflow totals of run 010 (408,164 and 109,545) are sums over a
congestion report that holds at most 10,000 markers in each direction,
and every one of those reports was full. They undercount the overflow
and compare only roughly. The mean overflow of a marker fell from 20.4
to 5.5 tracks without the double-spaced rule, which stands as the
comparison.

Clock nets
----------

The slice's configuration now builds its tree with ``-apply_ndr none``.
Matching the register tree to the gated branches after the tree was
tried as well (a buffer ahead of the earlier side until the mean arrivals
met): the means lay only 16 ps apart, one buffer was added and hold
repair still took 6,670 buffers, so it was dropped. Before hold repair
in exp_bal, 2,270 of the 2,923 hold misses at FF (counted without
margin) are scan links between flops behind different clock gates, and
only 244 link a gated flop with a plain one. The tree builder hangs the clock gates on a tree of their own
from the root, and at FF the gated flops' early arrivals spread from 203
to 274 ps against 201 to 229 ps for plain flops (finish_slice_020).

Top placed again
----------------

The top was synthesized and placed again (work folder exp_top), since
the sequencer's views had changed with its routing in run 010. The
slice enters with its placement views.

.. list-table::
   :header-rows: 1

   * - Slice views
     - Scan controls
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - placement
     - free (layout flow)
     - -52.8
     - -62.4
     - ``scan_out[4]`` from ``u_slice1``
   * - placement
     - held at 0 (sign-off's ``func``)
     - -52.8
     - -62.4
     - ``scan_out[4]`` from ``u_slice1``
   * - tree stage (see below)
     - free (layout flow)
     - -1.5
     -
     -
   * - tree stage (see below)
     - held at 0 (sign-off's ``func``)
     - +4.5
     - 0
     -

On the placement views the worst path runs from ``u_slice1/scan_out[0]``
to the top's port through a 241 ps placement buffer on a long wire,
against the 588 ps that the port budget leaves outside. The next is
``scan_in[6]`` into ``u_slice1`` (-9.6 ps). On the tree-stage views, whose
output arcs carry the slice's clock-tree path, the top places at +4.5 ps
with the controls held. Every level is now placed within the 59 ps bound
at SS: the slice at +0.6 ps and the sequencer at -0.1 ps (the placements
behind run 010, both with the controls free, which only adds paths) and
the top at +4.5 ps.

The top's clock tree stage first stopped in its legalization
(DPL-0036, 615 cells). The tree builder placed the trees of the
distributor's gated buffers at the core's north edge (y = 292 um, over
``u_slice1``), 140 um from their gate and sinks in the middle strip
(y about 150 um), and repair of the clock nets added buffers on the
wires between. It reported one blockage: the channel keep-outs join the
partitions they touch, and the sequencer spans both rows, so the whole
array became one rectangle that covered the middle strip.
``-obstruction_aware`` changed nothing. The top's own hook
(flow/cqe_top/cts_pre.tcl) now removes the channel keep-outs before the
tree. The channels have no rows, so no cell can be legalized there
without them. The tree builder then saw five blockages and the tree
legalized.

With the partitions' placement views the timing after the top's tree
made no sense (setup -6,052 ps at SS, hold -4,093 ps at FF). A placement
view's clock pin carries the load of every flop of the partition: the
slice's slow view gave ``clk`` 3,097.7 fF, and the top's leaf buffer
before ``u_slice1/clk`` drove 7,235 fF with a slew of 67 ns. Views are
now written from a partition's tree stage when it has one and is not
routed. The slice's views from the tree of finish_slice_020 give ``clk``
28.2 fF and a clock-tree path of 269 to 294 ps at SS.

The top was synthesized, placed and taken through its tree again on
those views (work folder exp_top, hold repair allowed to 95%):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Result
   * - placement
     - -1.5
     -
     -
   * - clock tree (720 hold buffers)
     - -1,547.6 / -43,602
     - +26.6 / +10.0
     - 133 delay buffers ahead of the top's own registers
   * - global route
     -
     -
     - overflow 29,703, all horizontal, at x 360 to 412 um

The tree builder's latency balancer matched the top's registers to the
partitions' clock-tree paths with 133 delay buffers, and the top's own
flops now see their clock 837 ps after the edge at SS. The ports' budgets
count from the mean clock arrival, so ``wack_valid`` reaches the
sequencer 1,547.6 ps late. The top's tree must be balanced to the views'
latency without raising its own registers above the 595 ps limit. That
is not done here.

Global routing overflowed at the sequencer's west edge and in the
6.048 um channel beside it. The sequencer's 708 pins that face the
slices and the distributor lie on M4 and M6 over 116 um of its west
edge (y 89 to 205 um in the top), while the middle strip is 29.43 um
high. All pins beside the slices must be reached through the channel.
The plan places them beside the middle strip, which needs about 39 um of
edge, and the architecture asks for 12 um channels. Both call for the
outline to change with the slice's RTL.

Not run
-------

No level was routed in this run. The slice's and the top's layouts,
sign-off, flat timing and insertion delay across the hierarchy remain
open.
