002 First placement of the sequencer and the slice
===================================================

Both partitions were placed in the outlines of run 001, with the
specification's functional constraints (``constraints/LEVEL.func.sdc``),
timing-driven global placement, ``repair_design`` and ``repair_timing`` at
placement, and detailed placement. Timing is read at the slow corner on
placement parasitics with ideal clocks.

Commands::

    make place-seq
    make place-slice

The sequencer
-------------

The sequencer closes at placement. Its worst paths are the port paths
from ``ctx_valid`` and ``rr_valid`` to their first registers, which use
the 235 ps that a partition keeps of each port budget::

    setup_wns_ps      1.6
    setup_tns_ps      0.0
    vt_SL    _pct     5.9
    utilization_pct   53.6

The layout picture (``cqe_seq_place.png``) shows the logic drawn to the
port gap at mid-height, between the two bank pairs on the west edge, and
around the count RAM on the east edge.

The slice
---------

The first attempt ran ``repair_timing`` over all failing endpoints. After
global placement the worst slack was -496 ps with 7,325 failing
endpoints, and after 2,740 repair iterations (14 minutes) it still stood
at -237 ps with 6,866. The run was stopped, since it could not converge,
and ``TNS_END_PERCENT`` was set to 5: repair now takes the worst paths
and leaves the rest to the RTL.

The second attempt, on the RTL of 23:43 (65,750 cells), ended at::

    setup_wns_ps      -204.4
    setup_tns_ps      -812474.5
    cells             78216
    vt_SL    _pct     17.4
    utilization_pct   56.8

That is well outside the 59 ps (5% of the period) that placement may
miss by. The failing endpoints are spread over every register group of
the slot records and the running heads, so the cause is logic depth, not
placement. The worst paths have 33 to 37 cells::

    record_clear_pending[141] -> evictions[31]       -204.4 ps  34 cells
    context_push_slot[5]      -> engine_msn[2]       -204.3 ps  37 cells
    post_ready (port)         -> g_post_fifo[1] gate -203.7 ps   9 cells

.. list-table:: Failing endpoints after placement, by register group
   :header-rows: 1

   * - Register group
     - Endpoints
     - Worst slack (ps)
   * - ``g_head[*].value`` (running heads)
     - 2,048
     - -121.5
   * - ``g_record[*].value`` (slot records)
     - 1,790
     - -162.2
   * - ``record_status``, ``record_open``, ``record_acked`` and the other flags
     - 2,564
     - -192.0
   * - Clock gates of the records and heads (enable)
     - 512
     - -186.3
   * - Lookup (``entry_used``, ``entry_valid``, ``evictions``)
     - 96
     - -204.4
   * - Reread pick (``engine_*``, ``candidate_*``, ``rr_data``)
     - 66
     - -204.3
   * - Post queue (``post_fifo_*`` and its clock gates)
     - 9
     - -203.8

Three stages need work in the RTL:

* The slot-record update: an event register (``context_push_slot``,
  ``forward_slot``, ``record_clear_pending``) is decoded into all 256
  records and their clock-gate enables in one cycle, 25 to 30 cells deep.
* The reread pick (``engine_*``, ``candidate_*``, ``rr_data``): a search
  over the records, a priority pick and the select of the winner's fields
  in one cycle.
* The lookup's eviction choice (``entry_used``, ``evictions``, the
  ``u_frag`` address) from the records' flags.

The ``post_ready`` port drives the clock-gate enable of the post queue
through seven gates. With the 941 ps outside the partition and the gate's
62 ps setup, that path must start at a register or a single gate.

Outlines
--------

The RTL of 23:43 shrank the slice to 9,914 um2 of cells, which left the
first outline at 50.6% utilization, and the floorplan check failed on it.
The outlines were derived again at 54% and 52%: slice core 167.994 x
128.52 um, sequencer core 39.366 x 286.2 um, top 416.5 x 292.7 um
(1.42:1). Run 003 places them.

Not checked here: hold, the clock tree, congestion and routing.
