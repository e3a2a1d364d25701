012 Hold cells behind the sequencer's input ports
================================================

The routed sequencer of run 010 missed setup at SS by 40.6 ps on 91
endpoints and hold at FF by 1.7 ps on one. The worst setup paths ran from
``post_data`` through a hold cell into the post skid entries. The hold cells
behind the input ports are now shrunk after global routing to the fastest
cell that keeps hold at the margin. The ``post_data`` paths pass. The
sequencer still misses setup by 24.7 ps on 87 endpoints, led by
``cqe_ready``, and hold by 0.9 ps on one, and its sign-off stays open.

Commands::

    make views-seq FLOW_CORES=6
    signoff run signoff/cqe_seq.toml -j 6 --out build/signoff/cqe_seq
    make scan-sim-seq SCAN_STAGE=6_final

The layout and the sign-off run are from commit fad06be (the hook's
comment was reworded after it). Synthesis,
floorplan and placement are those of run 010. The tree was built again with
the same settings and came out the same (4_cts_summary.rpt matches run
010's). The trials below ran in work folders of their own, which are not
committed.

What the 91 endpoints were
--------------------------

Sign-off lists the worst path only. By start point, the 91 setup misses at
SS of run 010 were:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``cqe_ready``
     - ``u_fifo.out_data``
     - 74
     - -24.4
   * - ``post_data[116]``, ``[117]``
     - post skid entries
     - 4
     - -40.6
   * - ``g_bank[2].u_queue.read_pointer[1]``
     - ``u_ctx2`` write data
     - 5
     - -20.5
   * - ``ctx_valid``
     - ctx skid ``in_ready``, ``write_pointer``, ``entry_valid``
     - 5
     - -13.7
   * - ``post_valid[3]``
     - post skid ``write_pointer``, ``entry_valid``
     - 2
     - -7.9
   * - ``rr_data[6]``
     - ``u_ack.g_rr[0].stored``
     - 1
     - -1.8

The ``post_data`` paths pass an HB3xp67 of the tree's hold repair, and the
``cqe_ready`` paths pass no hold cell. Run 010 counted the output
register among the closed paths, but it still missed by 24.4 ps.

Cause at the post skid entries
------------------------------

The worst path at SS, from run 010's sign-off::

    0.9410    1.1683 v input external delay
    0.0078    1.1761 v post_data[116] (in)
    0.1352    1.3113 v hold4384/Y (HB3xp67_ASAP7_75t_R)
    0.0529    1.3642 v input464/Y (BUFx2_ASAP7_75t_L)
              1.3238   data required time
             -0.0406   slack (VIOLATED)

The same path held hold at FF by 45.7 ps, 35.7 ps more than the margin.
The cell and the port buffer behind it, slowed by the cell's 126 ps output
slew, took about 69 ps at FF and 163 ps at SS more than the port buffer
alone would.

The capture clock is not early. In sign-off's own measure (the midpoint of
early and late arrival) the entries' flop arrives at 218.7 ps at SS, 7.3 ps
after the mean of 211.4, and 3.9 ps after the mean at FF. The 25 ps in the
report are the OCV spread: the port reference register's late arrival lies
15.9 ps above its midpoint and the entries' early arrival 16.7 ps below
theirs. Moving the gated branch would not have helped.

At the tree the entries missed setup by 12.6 ps on 30 endpoints, at global
routing by 38.9 ps on 8 and at sign-off by 40.6 ps on 4. Hold repair after
the tree puts one cell type everywhere, the one with the most delay per
area, and places it midway between the port and the port buffer, so an
xp67 cell drives half the port wire. It sized the cells for placement
estimates: shrinking them in the tree stage kept hold at the margin for
only 38 of 584 (trials below). Routed, ``hold4384`` drove 6.8 fF. Setup
repair at global routing left the cell as it was. Hold repair's setup
check looks at the path's slack against the cell's delay into a pin load
only, and after insertion at the design's worst slack, which the output
register held at -21.3 ps, so it did not stop the cell either.

Fix
---

After repair at global routing (``flow/lib/route_post.tcl``, the hook
that ``POST_GLOBAL_ROUTE_TCL`` now names), each hold cell between an input
port and its first gate takes, in turn, BUFx2 SL, L, R, HB1, HB2, HB3 and
HB4, fastest at SS first, and keeps the first that leaves hold slack at
10 ps plus the distance of the port reference register behind the mean
arrival (4.2 ps). Cells that already sit below that keep their slack.

Trials at the clock tree stage, from the placement of run 010, that were
not kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Hold at FF
     - Result
   * - run 010
     - -21.2 ps; 76 + 30 + 6 endpoints
     - -10.3 ps
     -
   * - shrink port hold cells after repair at the tree
     - -21.2 ps; post skid entries 30 to 4 (-4.3 ps)
     - -10.3 ps
     - 38 of 584 cells shrank: on placement estimates the port paths need
       the HB3xp67
   * - port hold cells to BUFx2, hold repaired again without hold cells
     - -30.1 ps
     - +0.5 ps
     - 1,096 endpoints repaired with BUFx2; ctx, post and rr entries fail
       setup by up to 30 ps
   * - two tree buffers ahead of the output register's gate
     - -1.2 ps
     - -15.3 ps
     - the output register misses hold on 44 endpoints from ``cqe_ready``

At global routing the shrink kept 109 of 702 port hold cells smaller
(16 HB3xp67 to HB1 or HB2, 93 repair buffers of global routing to BUFx2
SL or L), ``hold4384`` went to HB1xp67, and the post skid entries left the
failing list (-38.9 ps before). Hold at FF stayed at +3.5 ps.

Sign-off
--------

::

    fail setup/func/SS -0.024655 ns (at least 0), cqe_ready to
         u_release.u_fifo.out_data[99]$_DFFE_PP_/D; 87 of 10069 endpoints miss,
         by 0.9335 ns in all
    fail hold/func/FF -0.000917 ns (at least 0), post_valid[0] to
         u_release.g_post[0].u_post_skid.write_pointer$_SDFF_PN0_/D;
         1 of 10064 endpoints miss
    SIGNOFF OPEN cqe_seq (not signed off): 26 passed; open: slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 012
   * - Setup WNS at SS
     - -40.6 ps
     - -24.7 ps
   * - Setup TNS at SS
     - -1,017 ps, 91 endpoints
     - -934 ps, 87 endpoints
   * - Worst ``post_data`` setup at SS
     - -40.6 ps
     - +6.7 ps
   * - Hold WNS at FF
     - -1.7 ps, 1 endpoint
     - -0.9 ps, 1 endpoint
   * - ``post_data[116]`` hold at FF
     - +45.7 ps
     - +20.8 ps
   * - Worst ``post_data`` hold at FF
     - +6.9 ps
     - +6.5 ps
   * - Setup WNS at TT / FF
     - +27.6 / +53.9 ps
     - +27.3 / +53.8 ps
   * - Hold WNS at SS / TT
     - +26.5 / +10.5 ps
     - +27.1 / +10.4 ps
   * - Cell area
     - 3,712.7 um2
     - 3,712.4 um2
   * - Routing violations
     - 0
     - 0
   * - Sign-off
     - FAIL (slack; electrical on a pending row since removed)
     - OPEN (slack, record)

The 87 setup misses at SS by start point: ``cqe_ready`` 76 (-24.7 ps),
``ctx_valid`` 5 (-13.4), ``read_pointer`` into ``u_ctx2`` 4 (-13.9),
``post_valid`` 2 (-6.9). ``rr_data[6]`` now passes (+9.8 ps).

Scan shift on the final layout passes on all four chains (1,557, 1,557,
1,556 and 106 flops, no errors)::

    SCAN SHIFT PASS

Not fixed, not checked
----------------------

``cqe_ready`` into the output register (76 endpoints, -24.7 ps) is not a
hold cell matter and no clock shift closes it. The select's buffers run
from the NOR gate beside the pin (y 163 um) to y 209 to 217 um, 42 um
north. In run 010 the far flops missed setup while the near ones kept only
12.3 ps of hold at FF, and the register's outputs to ``cqe_data`` kept
17.5 ps at SS. Two tree buffers ahead of the gate (trial above) traded the
setup miss for a hold miss. A faster select is needed: the pin in the
middle of the ``cqe_data`` span, which moves a partition pin the top sees, or a buffer
tree that repair does not build. Repair may not remove buffers
(``SKIP_BUFFER_REMOVAL``), so ``place3823`` (17 ps at SS) stays behind the
port buffer.

The skid controls behind ``ctx_valid`` and ``post_valid`` (7 endpoints,
-13.4 ps at SS) and the one hold miss behind ``post_valid[0]`` (-0.9 ps at
FF) share a narrow window. The port valid passes a hold buffer of global
routing and three gates into flops that arrived about 13 ps after the mean
at both corners in run 010. They were not worked on.

The path from ``g_bank[2].u_queue.read_pointer[1]`` into the write data of
``u_ctx2`` (4 endpoints, -13.9 ps) runs into an SRAM timed on its typical
view with a 10% derate. It was not examined.

The shrink trusts global routing parasitics. At sign-off the least hold
slack behind ``post_data`` was 6.5 ps at FF (6.9 before), and every port
path but ``post_valid[0]`` held. The hook is set in ``flow/stages.mk``,
so the slice and the top take it on their next run. The slice has the same
hold cells behind ``in_data`` but was not run with it. Flat timing,
insertion delay and the top were not checked.
