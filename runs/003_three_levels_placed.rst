003 All three levels placed
===========================

The partitions were placed again in the outlines derived in run 002, and
the top was placed with abstracts of the placed partitions: an abstract
LEF and one Liberty view a corner, each written in a session of its own.
Timing is setup at the slow corner on placement parasitics with ideal
clocks, and the top's figures rest on the partitions' timing views, so
all of them are estimates.

Commands::

    make place-seq abstract-seq
    make place-slice abstract-slice
    make place-top
    make check-floorplan-slice check-floorplan-seq check-floorplan-top

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells placed
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Utilization (synthesis, placed)
     - Time
   * - cqe_seq
     - 23:20
     - 19,279
     - +3.6
     - 0
     - 5.9%
     - 51.9%, 52.9%
     - 3 min
   * - cqe_slice
     - 00:37
     - 81,262
     - -196.9
     - -495,578
     - 16.0%
     - 55.4%, 61.9%
     - 27 min
   * - cqe_slice
     - 01:58
     - 74,352
     - -213.2
     - -371,588
     - 15.2%
     - 51.5%, 58.5%
     - 20 min
   * - cqe_top
     - 22:51
     - 4,391 own
     - +78.9
     - 0
     - 4.9%
     - (partitions 85%)
     - 4 min

The sequencer and the top meet the period. The slice misses by 213 ps,
far beyond the 59 ps that placement may miss by, on the same three stages
as in run 002. The slot-record values and the running heads now close;
the record flags, the lookup and the reread pick do not::

    context_push_slot[3] -> engine_msn[4]     -208.2 ps  35 cells
    open_pending         -> rr_data[11]       -203.0 ps  33 cells
    record_mark_pending, record_early, ...    -191 ps    (2,300 endpoints)
    d1_match, entry_used, evictions           -175 ps    (160 endpoints)

The synthesized slice shrank again (9,364 um2 of cells), so its outline
now gives 51.5% at synthesis, and the floorplan check fails on it until
the outline is derived again from the frozen RTL.

Top port buffers
----------------

The first top placement missed by 751 ps on its east ports::

    640.0  640.0 ^ input external delay
    454.4 1094.4 ^ wack_valid (in)
    224.3 1318.6 ^ input203/Y (BUFx2_ASAP7_75t_L)
    428.2 1746.8 ^ u_seq/wack_valid (cqe_seq)

The sequencer fills the east edge of the core, so the port buffer that
the flow inserts found its nearest row in the middle strip, up to 150 um
away, and each east port made that trip twice. The east ports meet the
sequencer's own pins across the 2 um margin, and the sequencer buffers
them inside, so the top now sets ``DONT_BUFFER_PORTS``. The worst slack
went from -750.6 ps to +51.3 ps on the same abstracts.

Timing views
------------

Paths between partitions first showed data arriving before the clock
edge, for example -197 ps at ``u_slice3/fwd_data[4]``. The views carried
a ``max_clock_tree_path`` of 339 ps (sequencer) and 307 ps (slice), the
delay of the unbuffered clock net, which the top subtracts from every
output arc. Since the views are written with ideal clocks, the flow now
sets that path to zero.

.. list-table:: Crossings at the top, slow corner
   :header-rows: 1

   * - Path
     - Arrival before (ps)
     - Arrival after (ps)
     - Slack after (ps)
   * - ``u_slice0/post_valid`` to ``u_seq``
     - 91
     - 449
     - 554
   * - ``u_slice3/post_data[5]`` to ``u_seq``
     - -130
     - 176
     - 922
   * - ``u_seq/fwd_valid[0]`` to ``u_slice0``
     - 0
     - 340
     - 735
   * - ``u_seq/fwd_data[100]`` to ``u_slice3``
     - -197
     - 143
     - 851
   * - ``u_slice1/ctx_data[3]`` to ``u_seq``
     - -66
     - 192
     - 901

The "after" figures are on the views of the slice placed from the RTL of
01:58; the "before" figures were read on the first views.

Top power grid
--------------

The first top grid ended at M7 and failed its own supply check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (387.720um, 3.993um) - (425.736um, 4.281um), layer: M6.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The sequencer fills the core's height, so no top strap below M8 can
reach its M6 pins from the rest of the grid. The placement grid now adds
M8 straps over M7; the M8 and M9 mesh of the finished top replaces them.

Floorplan checks
----------------

All three levels pass ``check_floorplan`` except the slice's start
utilization above. The check was shown to fail on a copy of the placed
sequencer with ``u_ackcnt`` flipped to MY and ``wack_valid`` moved to the
north edge::

    FAIL  orientation            u_ackcnt is MY, expected R0
    FAIL  position               u_ackcnt on the east edge at mid-height
    FAIL  halo                   134 rows reach into the halo of u_ackcnt
    FAIL  keepout                u_ackcnt has no 4.32 um keep-out on its east pin edge
    FAIL  pin side               wack_valid on north at 19.97 um, expected east
    check_floorplan: cqe_seq FAILED (5)

The landing checks after global placement failed as they should on an
SDC with a port that does not exist (FLW-0951), on one without the slice's
output delays (FLW-0952, 138 unconstrained endpoints) and on a copy of
the slice with ``u_window`` rotated (FLW-0954).

Not checked: hold, the clock tree, congestion, routing and scan chains.
The sequencer's placed database passes ``signoff run --early``.
