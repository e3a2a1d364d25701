Design review
=============

The design plan was reviewed by engineers who had no part in it and who
were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets and sizes, and
reported only the faults that they could show with a failing case. Every
such fault is kept in the table below with its fix, which is now part of
the plan and the interface specification, and with the test or run that
covers it. Rows DR1 to DR7 come from the first plan and rows R2.1 to R2.5
from the plan after those fixes. Rows N1 and N2 are races and bounds
that the specification had to settle. Rows V1 and V2 are faults that
directed tests found in the laid-out design, and each changed the RTL.

In the last column ``test=NAME`` is a run of the top-level testbench
with ``+test=NAME``, and the results of these runs are recorded in
runs/. Rows that rest on layout name the sign-off or flat timing run
that covers them, with its result. Such a row stays open while its run
still misses.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With 32 lookup entries, a connection's head (MSN 100) is held up
       for 40 cycles while single-packet MSNs 101 to 140 arrive and are
       acknowledged. Each waited in the lookup, which filled with
       messages that were no longer partly received, and the overflow
       path cut the slice to one message every two cycles or less.
     - high
     - Waiting messages are kept in the 256 slot records and found by a
       one-cycle compare of all records with the next head. The lookup
       holds partly received messages only, and the overflow path is
       gone.
     - ``test=design_review`` (one and several delayed heads with 63
       completed successors on one slice), ``test=workload``
   * - DR2
     - Head MSN 0 has two packets and packet 1 is late. MSNs 1 to 31
       complete and wait in the lookup, MSN 32 evicts MSN 0, and packet 1
       of MSN 0 then needs a refill while no entry can be freed.
       ``desc_ready`` stays low for good.
     - high
     - With the DR1 fix every lookup entry is partly received, so an
       entry can always be evicted.
     - ``test=lookup`` (more partly received messages than entries,
       refills of one slot back to back), deadlock check of the Murphi
       slice pipeline model (``make model``)
   * - DR3
     - The acknowledgment of a single-packet head message reaches the
       slice before the descriptor that opens its slot. The count was
       compared only when forwarded and the record kept none. The
       message never completed and its connection stopped. Acknowledgments
       of writes sent before a core reset did the same.
     - medium
     - An acknowledgment for a slot that is not open sets the early
       flag, and the slot asks for a second forward when it opens. The
       interface forbids acknowledgments of writes sent before a core
       reset.
     - ``test=design_review`` (acknowledgment ahead of its descriptor
       and in the same cycle), ``test=core_reset``
   * - DR4
     - Single-packet messages at full rate in slots 0, 4, 8 and so on
       put every context write and read on ``u_ctx0``, one message every
       two cycles. With random slots an in-order write queue lost a
       quarter of its write cycles and never drained. The plan had
       counted one bank access per message instead of two.
     - medium
     - Bank = ``slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6]``, one
       write queue per bank that writes whenever its bank is not read,
       and a bypass from the queues to reads. The interface states the
       slot allocation under which full rate holds.
     - ``test=workload`` (random slots), ``test=design_review``
       (contiguous, strided and one adversarial pattern, the last listed
       with its measured rate)
   * - DR5
     - The slot records, running heads and lookup come to 8,000 to
       12,000 flops. As SDFHx1 scan flops (0.3645 µm²) they need more
       than the 2,800 µm² that a 96 x 88 µm core at 54% leaves after
       its 1,756 µm² of macros.
     - high
     - The slice core is sized from its registers and the die from the
       slices. Both are derived again from the first synthesis.
     - First synthesis area report (runs/), utilization in the
       floorplan check (``scripts/check_floorplan``); the slice core
       sized again from the frozen RTL and routed in that outline in runs
       020 to 023 (53.96% at synthesis; 64.5% at sign-off in the release
       run 023, every layout check of its sign-off passing)
   * - DR6
     - Four context banks of 42 µm and the 33.6 µm count RAM stacked
       along the sequencer's east side need 201.6 µm of a 200 µm core
       before halos, and they block M1 to M4 along the edge that carries
       the 290 ``wack_*`` and ``cqe_*`` pins.
     - high
     - The banks form a column on the west side (MY), split at
       mid-height for the slice ports. The count RAM sits near the east
       edge with its pins facing west. The sequencer spans the die's
       height.
     - The sequencer's placed floorplan and the floorplan check (macro
       legality, orientation, pin sides); the sequencer routed in its
       40.878 µm strip with DRC, LVS, macros and routing passing in its
       sign-off (runs 020 to 023, the last the release run)
   * - DR7
     - From a slice's post register to the sequencer, 259 ps inside each
       partition and 588 ps of top wiring make 1,106 ps. With the
       launching partition clocked up to 100 ps late, the uncertainty
       and OCV on the clock branches that are not common, the slack is
       about −95 ps at SS.
     - medium
     - 20% of the period inside each partition (235 ps including the
       uncertainty), at most 470 ps of top wiring, and 236 ps left for
       skew and OCV. Hold counts from the mean clock edge
       (``-min 0``), and the top's wiring carries the 100 ps of skew
       (first −50 ps on each side, changed by row P1).
     - Flat timing at SS and FF in both modes (release run 023, open:
       setup -24.2 ps inside each slice, hold -18.3 ps
       at FF from top ports into the sequencer). Its port groups
       (doc/integration.rst, Ports in the four placements) give the top's
       wiring from each slice to the sequencer at 262.6 ps at most
       against the 470 ps share, with setup met by 431.7 ps or
       more. Each partition's sign-off against its budgets (run 023,
       open: the slice on setup -24.2 ps inside it and hold
       -2.2 ps at its ``in_data`` ports, the sequencer on setup
       -14.1 ps and hold -13.1 ps at its ports). Run 024, with the
       swap stage after routing, again open: flat setup -35.1 ps at SS
       (``scan_in[12]`` into ``u_slice3``) and hold -18.6 ps at FF into
       the sequencer; the top's wiring from each slice to the sequencer
       at 258.1 ps at most; the slice on setup -8.7 ps at its
       ``ctx_ready`` and ``post_ready`` ports with hold met, the
       sequencer on setup -14.1 ps and hold -12.2 ps at its ports. Run
       025, with the sequencer's port registers balanced again on the
       routed tree and a top buffer at every east port, again open: flat
       setup -0.3 ps at SS (``u_slice1``'s scan chain end to
       ``scan_out[6]``) and hold -8.4 ps at FF (``desc_data`` into
       ``u_dist``); the slice as in run 024, the sequencer on setup
       -1.2 ps and hold -4.8 ps at its ports. Run 026, the same flow
       from a fresh clone, gives the same layouts and figures. Run 027,
       the top's repair stage with no net over 100 µm on run 025's
       partitions, again open: flat setup -13.2 ps at SS
       (``scan_out[14]`` from ``u_slice3``) and hold -0.8 ps at FF
       (-3.3 ps in shift). Run 028, the top's swap stage with margins
       on its port paths on the partitions of runs 024 and 025, passes
       flat timing in both modes at SS and FF: setup +1.1 ps inside the
       sequencer and hold +0.6 ps inside the top; the partitions'
       sign-off as in run 025
   * - R2.1
     - A write of a message fails and its acknowledgment carries status
       01. The forward carried the count only and the record kept no
       status, and the entry reported success. The status of an early
       acknowledgment was lost as well, because the second forward
       carries status 00.
     - high
     - The status is forwarded with the count and kept as an OR in the
       slot record, early forwards included. It is cleared at posting,
       carried in the post request and reported in the entry's
       ``status`` field.
     - ``test=errors``, ``test=design_review`` (early acknowledgments
       with a failed status)
   * - R2.2
     - A connection's head is MSN 10 and the descriptor of MSN 74
       arrives. MSN 74 completes and waits under ``msn[5:0]`` = 10. When
       MSN 9 posts, the compare for the next head matches MSN 74, which
       posts before MSN 10.
     - high
     - A descriptor's MSN must be less than 64 ahead of the oldest
       unposted message of its connection. The slice drops a descriptor
       whose ``msn[7:0]`` is 64 to 255 ahead of the running head and
       counts it in ``msn_range_errors``.
     - ``test=errors`` (descriptors outside the range, a message 64
       ahead of a delayed head)
   * - R2.3
     - The 12 µm channel between the slice rows holds about 250 M4 and
       187 M6 tracks at full use. Between the slice columns it must
       carry the east slices' descriptor buses and the west slices'
       sequencer ports, 634 signals, and at the sequencer 708.
     - high
     - The middle channel becomes a strip of top logic, sized from the
       track count at 60% use (27 µm as placed).
     - The top placed with the partitions' abstracts and the floorplan
       check (run 003); the top routed with the strip, with no overflow
       and no router violation (runs 015, 019, 020, 022 and the release
       run 023, the last three in the frozen outline; in runs 022 and 023
       routed again whole by the repair stage, with no violation), and
       in runs 024 and 025 built again on the partitions' new views, with
       the same result (run 025 with a strip of port buffers east of the
       sequencer; run 026 from a fresh clone; run 027 with the top's
       repair stage bounding wire length at 100 µm, routed again whole
       with no violation)
   * - R2.4
     - ``rst_n`` falls shortly before a ``clk`` edge. Asserted
       asynchronously into synchronous reset logic, it reaches some flops
       of a partition at this edge and others a cycle later on an
       untimed path. For that cycle ``desc_ready`` is still 1 while the
       distributor's buffers are already cleared, and the descriptor
       accepted then is lost.
     - medium
     - Both edges of each reset pass through ordinary two-flop
       synchronizers without asynchronous clear. The synchronized reset
       is timed as a normal path, and the synchronizer's cycles are part
       of the minimum reset lengths.
     - ``test=core_reset``, ``test=ring_reset``, ``test=both_resets``
       (minimum lengths, alone and together, in every cycle of a ring
       access), flat timing of the reset paths (run 019: the reset
       bounds meet with 662.8 ps or more at SS)
   * - R2.5
     - MSN 5 completes ahead of its head, sets done bit 5 and later
       posts. MSNs 6 to 67 then post in order and write no window bit.
       With the head at 68, bit 5 stands for MSN 69, so a ring read shows
       MSN 69 as done before it completes, and its own update finds the
       bit set and counts a window error.
     - medium
     - A posted message whose done bit is set puts the bit's clear in
       the slice's window clear queue (row V1), and the window engine
       clears it ahead of any set. A ring read of the window waits until
       no clear is pending. A slot's pending window set is cancelled
       when it posts.
     - ``test=ring`` (window bits of messages ahead of their head),
       ``window_errors`` read as 0 at the end of every run, and as 1
       after one MSN completes in two slots
       (``tests/cases/completed_twice.case`` in ``test=cases``)
   * - N1
     - A message completes in the cycle in which its connection's head
       moves onto its MSN. Separately, one slot is refilled, evicted and
       refilled again in consecutive cycles.
     - note
     - The outcome is specified under Ordering and races in the
       interface specification. The message posts directly after the one
       ahead of it, and the refill reads the bitmap that the eviction
       wrote.
     - Murphi messages and slice pipeline models (``make model``),
       ``test=cases`` (model counterexamples and races), ``test=lookup``
   * - N2
     - The plan asked for a bound on how long a slice can hold an
       accepted descriptor, so that the minimum acknowledgment delay in
       the interface could be longer.
     - note
     - No bound is needed. The engine relies only on a write being
       sent after its descriptor has transferred. An acknowledgment
       that reaches its slice before the slot opens is held as early
       and forwarded again.
     - ``test=design_review`` (early acknowledgments), ``test=cases``
   * - M1
     - Found by the messages model: the second forward of an early
       acknowledgment has no bound on its delay, so a message can
       complete through a later acknowledgment and post before it
       returns. The late forward then sets the early flag of a closed
       slot, or counts a tag error on a reopened one.
     - low
     - No entry is wrong, so the outcome is stated under Ordering and
       races in the interface specification. Holding the post until the
       second forward returns passes the model too and is left for a
       later change.
     - ``messages_wait_second_forward`` configuration of ``make model``;
       ``tests/cases/early_reread_reuse.case`` in ``test=cases``
   * - P1
     - Found after the first clock tree of the sequencer: an input port
       may change 50 ps before the clock and settle 941 ps after it, so
       a path from an input port needs about 60 ps at the fast corner
       and at most about 200 ps at the slow corner. A hold buffer is
       about twice as slow at the slow corner, so a port that passes
       logic before its first flop (``rr_valid`` to ``rr_full``) cannot
       meet both. Hold repair stopped at -62 ps.
     - high
     - The hold allowance for the skew moves to the top's wiring, and
       the partitions' core ports count hold from the mean edge, which
       leaves a port path the register's own hold to meet. The top's
       hold repair and flat timing then judge each crossing with the
       real clock arrivals. The RTL is not changed for it.
     - Run 005 (sequencer after the tree, fast corner); the routed
       sequencer's sign-off run of run 010 (hold at FF -1.7 ps on one
       endpoint, against -61.2 ps on 1,115 in run 006). The crossings
       are judged at the top (run 019: hold -5.2 ps at FF on
       ``wack_valid``) and by flat timing (run 019: hold -20.7 ps at FF on
       75 endpoints, the worst ``wack_valid``; run 025: the top's hold
       met at FF, flat hold -8.4 ps at FF at ``desc_data``, with a top
       buffer at every east port; run 026 the same; run 027: the top's
       hold +0.3 ps at FF, flat hold -0.8 ps at FF; run 028: the top's
       hold +0.56 ps at FF, flat hold +0.6 ps at FF in both modes; run
       029, the layout of commit a7073d0: flat hold -1.5 ps at FF in the
       functional mode and -5.7 ps in shift, from ``cqe_ready`` into the
       sequencer's output registers; run 030: the top's hold +6.9 ps at
       FF, flat hold -3.1 ps at FF in the functional mode and -8.3 ps in
       shift, from ``wack_data`` into the sequencer's write
       acknowledgment skid). The partitions alone: run 032's hold repair
       stage took the sequencer's hold at FF from -5.5 to +0.5 ps (SIGNOFF
       PASS) and the slice's from -4.0 to -1.8 ps in their sign-off runs; the top and
       flat timing were not run on those partitions.
   * - V1
     - Single-packet messages on four connections of one slice at one a
       cycle, with acknowledgments shuffled over 2 to 28 cycles, and
       each of slots 0 to 63 opened again 2 to 3 cycles after its entry
       leaves. A descriptor that reopened a slot whose window clear was
       still pending waited 3 to 7 cycles for an urgent pick of that
       clear, and the block took 995 descriptors in 1,000 cycles.
     - high
     - A posted message's clear enters a queue of four entries by
       connection, apart from its slot record, and the engine takes the
       queue ahead of every set. No post is made while all four entries
       are held, so no clear stays in a slot record and no descriptor
       waits for window work. The wait for a full queue is not reached
       by any test: clears of different connections come at most every
       other cycle, as fast as the engine takes them, and on the RTL of
       commit a7073d0 the queue never held more than two entries with 4
       to 16 connections in the slice. A mutant that drops that wait
       would therefore survive.
     - ``test=design_review`` (``prompt_reuse_desc_per_kcycle`` 1,000,
       was 995); the layouts of runs 029 and 030
   * - V2
     - A ring read of ``ack_count[127]``, left at 3 in every lane,
       entering the ring 0 to 7 cycles after a core reset of 32 to 43
       cycles reached the count RAM during its sweep, before row 127
       was swept, and returned 0x0303030303030303.
     - medium
     - A read made during the sweep returns 0, which every row holds
       when the sweep ends, since no acknowledgment or reread is taken
       before then.
     - ``test=core_reset`` (``sweep_read_stale`` 0 of 8, was 8 of 8);
       the layouts of runs 029 and 030
