Bamburgh-CQE design plan
========================

Bamburgh-CQE is the completion queue engine of one port of a 400G RDMA
NIC. The packets of a message arrive out of order over several paths and
the receive pipeline writes them to host memory. The engine tracks each
message and releases its 256-bit completion entry once all of its packets
have arrived, all of its data writes are acknowledged and every earlier
message on its connection has posted. It takes one 128-bit packet
descriptor and sends one completion entry per cycle at 850 MHz
(1.176 ns) in ASAP7. That is 850 million descriptors a second, above
the 595 million minimum-size packets a second of 400G Ethernet.

The block is built as three levels. The tracker slice ``cqe_slice`` is
hardened once and placed four times (``u_slice0`` to ``u_slice3``), and
slice k serves the 256 connections whose ``conn[1:0]`` is k. The
sequencer ``cqe_seq`` (``u_seq``) counts write acknowledgments and
assembles the completion entries. The top ``cqe_top`` holds the
distributor ``u_dist``, the top ring node and the reset synchronizers of
its logic, and it assembles the partitions. The ports, formats and
registers are given in the interface specification, and the partition
ports in the integration notes. This plan gives the design, its
floorplan and clocking, and the derivation of its sizes, margins and
budgets.

Data flow
---------

A descriptor enters on the west edge. The distributor ``cqe_dist``
steers it by ``conn[1:0]`` to its slice through a two-entry skid buffer
per slice. It parks a descriptor whose slice cannot take it and keeps
``desc_ready`` at 0 until it has moved on, so the descriptors behind it
wait whatever their slice. Pipeline stations can be added to the
descriptor bus where the floorplan needs them, because it is not on the
latency path.

The slice looks the descriptor's slot up in its lookup, which holds
``LOOKUP_ENTRIES`` partly received messages (slot, 64-bit fragment
bitmap and arrived count). A single-packet message has arrived with its
only descriptor and takes no entry. The descriptor of the last packet
(``pkt_index`` equal to ``pkt_last``) sends the 64-bit completion context
to the sequencer, which writes it into one of its four context banks.
When the bitmap is full the slot record is marked arrived and the lookup
entry is freed.

Write acknowledgments enter on the east edge at the sequencer. Each one
is added to its slot's 8-bit lane in the count RAM ``u_ackcnt`` by a
read, an add and a write, with a bypass for back-to-back updates of one
row. The sequencer forwards the slot, connection, ``msn[5:0]``, new
count and status to the slice, and the slice marks the slot
acknowledged when the count reaches the target that was set when the
slot opened.

A message is complete when the second of its arrived and acknowledged
flags is set. The order logic posts it at once if its MSN equals its
connection's running head, and otherwise marks it waiting in its slot
record. After each post the head of that connection advances, and all
256 slot records are compared in one cycle with the connection and the
next MSN. A chain of waiting messages therefore posts at one message per
cycle. A post reads the connection state ``u_conn`` for the completion
queue and flags and sends a post request to the sequencer. The
sequencer's round-robin arbiter takes one post request per cycle from
the four slices, reads the context, assembles the entry and drives it
through the output FIFO to the ``cqe_*`` port.

A message that completes ahead of its head also sets its done bit in the
reorder window ``u_window``, in the background and at most once in two
cycles. You can read the window over the ring to see which messages of a
connection are done. The register ring is a byte-wide chain on
``ring_clk`` through six nodes (the top, slices 0 to 3 and the
sequencer). A node passes each
access to its core through a request and acknowledge handshake.

Message lifecycle
-----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Where
     - Effect
   * - First descriptor of a slot
     - slice
     - Opens the slot. The target count becomes the previous target plus
       the packet count, and the record keeps the local connection and
       ``msn[7:0]``.
   * - Each descriptor
     - slice
     - Sets its bit in the fragment bitmap. A repeated packet is
       ignored.
   * - Last packet's descriptor
     - slice, sequencer
     - Sends the completion context, which is written into the context
       bank of its slot.
   * - Bitmap full
     - slice
     - Sets the arrived flag and frees the lookup entry.
   * - Acknowledgment
     - sequencer, slice
     - Adds its count to the slot's lane and forwards the new count. The
       slot is acknowledged when the count equals the target.
   * - Arrived and acknowledged
     - slice
     - Posts if the MSN is the head, otherwise marks the record waiting
       and window-pending.
   * - Post
     - slice, sequencer
     - Clears the record, advances the head and sends the post request.
       The sequencer reads the context and sends the entry.
   * - Entry transferred
     - sequencer
     - Returns the slot, which the receive pipeline can reuse.

The count RAM and the target count both run modulo 256 and are not
cleared between two uses of a slot. Both are zero after reset (the count
RAM is swept, the targets are reset), and each message adds its packet
count to both. The target keeps its value when the slot is freed.

Entries of one connection leave in MSN order with no gap and no
repetition. Only the message whose MSN is the head can post, and the
next message of that connection waits until the head has advanced. This
keeps at most one message of a connection postable at a time. Because a
connection lives in one slice and the sequencer takes each slice's post
requests in order, the order holds at the east edge. Entries of
different connections can interleave in any order.

A slice sends a message's post request only after the transfer of its
context has completed. The context read at posting then finds its data,
either in the bank or in the bank's write queue.

Errors and special cases
------------------------

Most rules in this section were added by the design review, which gives
the failing case behind each. They are part of the specification and
are tested.

Acknowledgment status
   The status of each acknowledgment is forwarded with the count. The
   slot record keeps the OR of all forwarded statuses (early ones too),
   which is cleared when the message posts. The post request carries it
   and the completion entry reports it in its ``status`` field. A second
   forward, which the sequencer sends for an early acknowledgment,
   carries status 00 and leaves the kept status as it is.

MSN range
   A descriptor's MSN must be less than 64 ahead of the oldest message
   of its connection that has not posted. The slice compares
   ``msn[7:0]`` with the connection's running head and drops a
   descriptor that is 64 to 255 ahead (modulo 256). A dropped descriptor
   opens no slot, changes no state and is counted in
   ``msn_range_errors``. Without the rule two messages whose MSNs differ
   by 64 share a window bit and a waiting key, and the later one can post
   first.

Stale window bits
   A message that completes ahead of its head sets its done bit in the
   connection's window word. When it posts, the bit's clear enters a
   queue of four entries, one connection and a 64-bit mask each, kept
   apart from the slot record, so a descriptor can open the slot again
   in the next cycle. A post whose connection already has an entry adds
   its bit to that mask. The window engine takes the queue ahead of any
   set and clears each entry in one read and one write. No post is made
   while all four entries are held, so every clear finds room and no
   window work is left in a slot record. Clears of different connections
   come at most every other cycle, since a post of another connection
   can only follow a post that is not a chain post, and the engine takes
   an entry every other cycle; the queue grows only while a mark already
   picked holds the engine, for up to four cycles, or a ring write of
   ``conn_state`` holds the window port, for one. No test fills the
   queue. A ring read of a window
   word waits until no clear is pending in the slice. The pending set of
   a slot is cancelled when the slot posts. A done bit that a set still
   finds set is a message completed twice and is counted in
   ``window_errors``.

Early acknowledgment
   An acknowledgment whose forward reaches the slice before, or in the
   same cycle as, the descriptor that opens its slot sets the slot's
   early flag and adds its status to the record. When the slot opens
   with the flag set, the slice asks the sequencer to read and forward
   the lane again, and the message then completes from the full count.

Backpressure
   Backpressure from ``cqe_ready`` stops at the slices' postable flags.
   Records wait there for room in the post queue, and neither the
   descriptor input nor the acknowledgment input is stalled by it.
   There is one record for each slot, so waiting records cannot
   overflow, and the receive pipeline stops itself when it has no free
   slot. ``wack_ready`` falls only during reset and the count RAM sweep,
   and for one cycle when an early acknowledgment is forwarded again or
   the ring reads the count RAM.

The engine needs no minimum delay between a descriptor and the
acknowledgments of its writes beyond the receive pipeline's rule that a
write is sent only after its descriptor has transferred. An
acknowledgment that reaches its slice before the slot opens is held as
early and forwarded a second time. How long a slice can hold an accepted
descriptor before its slot opens therefore does not matter for
correctness, and the specification sets no bound on it.

The outcome of the other races (a completion in the cycle in which the
head reaches its MSN, eviction and refill of one slot in consecutive
cycles, ring accesses against functional ones) is given in the section
Ordering and races of the interface specification.

Memories
--------

The block has 17 SRAM macros, three in each slice and five in the
sequencer. Each macro sits behind a ``cqe_sram_*`` wrapper. Read data
appears in the cycle after the access.

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Macro and size
     - Content
     - Accesses
   * - slice
     - ``u_frag``
     - fakeram_256x64, 1RW, 16.72 x 42.0 µm
     - Fragment bitmap by slot
     - One write per eviction, one read per refill
   * - slice
     - ``u_window``
     - fakeram_256x64, 1RW, 16.72 x 42.0 µm
     - Done bit per ``msn[5:0]``, by local connection
     - One read-modify-write per message that completes ahead of its
       head, ring reads
   * - slice
     - ``u_conn``
     - fakeram7_256x32, 1RW, 8.36 x 42.0 µm
     - Connection state (``cq``, ``flags``, ``start_head``)
     - One read per post, ring reads and writes, a sweep of 256 writes
       after reset
   * - sequencer
     - ``u_ackcnt``
     - fakeregfile_128x64, 1R1W, 8.36 x 33.6 µm
     - Acknowledgment counts, row ``{slice, slot[7:3]}``, 8-bit lane
       ``slot[2:0]``
     - One read and one write per acknowledgment, a sweep of 128 writes
       after reset
   * - sequencer
     - ``u_ctx0`` to ``u_ctx3``
     - fakeram_256x64, 1RW, 16.72 x 42.0 µm
     - Completion context, address ``{slice, slot[7:2]}``
     - One write and one read per message

The macros take 1,756 µm² in a slice and 3,090 µm² in the sequencer.
Figures that rest on their timing are estimates, because the macros
have a typical timing view only.

Context bank load
~~~~~~~~~~~~~~~~~

Each message costs its context bank two accesses, the write of its
context and the read at posting. At one message per cycle the four
banks carry two accesses per cycle, which is half an access per bank per
cycle. The bank of a slot is
``slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6]``. Each bank has a
write queue and takes a queued write in each cycle in which it is not
read. Reads have priority and see queued writes through a bypass.

Full rate holds while slots are allocated so that, in every run of 16
consecutive messages, no bank serves more than 8. A bank then sees at
most 16 accesses in 16 cycles and its write queue drains. The worst case
under the rule is 8 writes that arrive while the bank is read in each of
the same 8 cycles, which sets the write queue at 8 entries a bank.

The following allocations keep the rule:

* Contiguous allocation from one counter. Within an aligned group of
  four slots the upper six bits are fixed, so the bank is ``slot[1:0]``
  XOR a constant and the group covers each bank once. Sixteen
  consecutive slots touch at most five groups, and a bank serves at most
  5 of them.
* Strides of a power of two up to 64. For a stride of 2\ :sup:`k` the
  bits below bit k stay fixed, and bits k + 1 and k run through all four
  values in each aligned group of four steps while the bits above them
  stay fixed. Those two bits feed different bits of the hash. Each
  group again covers the four banks once, and a bank serves at most 5
  of 16.

Other strides do not all keep the rule. A stride of 3 puts 9 of 16
messages on one bank and a stride of 5 puts 12. Four slices that each
allocate contiguously from separate counters, interleaved at random, can
also reach 9 of 16. Full rate is not promised for such patterns. The
testbench runs one pattern outside the rule as a listed case and records
its measured rate.

Throughput
----------

The slice accepts one descriptor and posts one message per cycle, the
sequencer takes one acknowledgment and sends one entry per cycle, and
each context bank carries half an access per cycle. The block therefore
runs at one descriptor in and one entry out per cycle while these hold:

* No slice has more partly received messages than ``LOOKUP_ENTRIES``.
  The value is 16, and any value from 16 to 48 is accepted. Messages
  that wait for their head are kept in the slot records and never take a
  lookup entry.
* Slots are allocated as in Context bank load.
* ``cqe_ready`` is 1.

Beyond the lookup bound a descriptor that misses the lookup costs one
extra cycle in its slice. An entry that has not been used recently (one use
bit an entry) is written to
``u_frag`` by its slot and the slot is marked spilled, and a later
descriptor of a spilled slot refills its entry from ``u_frag``. Because
each lookup entry holds a partly received message, an entry can always
be evicted and nothing deadlocks. The backlog of done-bit sets is bounded
by the 256 slot records, and posting does not wait for it. A post waits
only while all four clear entries are held (see Stale window bits).

The window engine gets a pick only in a cycle without a ready or reread
pick, so while a slice takes descriptors at full rate there is no bound
on when a done bit is set, or on how long a read of ``window[c]`` waits
for the slice's clears. Once the slice's inputs stop, each of the 256
records needs at most one ready pick (one cycle), one reread (at most
four cycles, the request register and the sequencer's port) and one set
(three cycles through stages A to C and the engine), and its message's
clear goes from the clear queue straight into the engine, one read and
one write (two cycles). That is at most 256 x 10 = 2,560 cycles, so
``window[c]`` shows every waiting message within about 3,000 cycles of
the slice's last descriptor and acknowledgment.

Latency
-------

From the write acknowledgment that completes a connection's head message
to its completion entry on ``cqe_valid``, without contention, the
latency must be at most 14 cycles. The path leaves the sequencer, passes
through a slice and comes back, crossing four partition boundaries.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Cycles
   * - sequencer
     - acknowledgment register, count RAM read, count update and forward
       register
     - 3
   * - top
     - crossing to the slice, register to register
     - 0
   * - slice
     - input register, record read, completion and head test,
       connection state read, post register
     - 5
   * - top
     - crossing to the sequencer, register to register
     - 0
   * - sequencer
     - post register, arbitration and context read, assembly, output
       register
     - 4
   * - total
     -
     - 12

The record read of the forwarded count has a stage of its own, since
reading a slot record by its number takes about 0.9 ns once placed. The
12 cycles leave 2 against the bound, which is room for one pipeline
station of the top on one crossing and one more stage inside the
partitions. The testbench measures the worst case over its
latency run and prints it as ``FIGURE head_latency_max_cycles``.

Clocks, resets and test
-----------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Notes
   * - ``clk``
     - 1.176 ns
     - 10.0 ns
     - SS, 0.63 V, 100 °C, 5% OCV. Uncertainty 35 ps for setup and
       10 ps for hold. Hold is also checked at FF.
   * - ``ring_clk``
     - 5.0 ns
     - 10.0 ns
     - Asynchronous to ``clk``.

The functional mode ``func`` has ``scan_en`` and ``test_mode`` at 0. The
scan shift mode ``shift`` runs both clocks at 10 ns with ``scan_en`` and
``test_mode`` at 1. The constraints of both modes are described in the
timing constraints document.

``clk`` enters at the south-west corner of the die. All flops and SRAM
clock pins, at both levels, must see at most 595 ps of insertion
delay, and the spread across the hierarchy must be at most 100 ps. Each
partition builds its own tree from its ``clk`` pin. The top's tree drives
the partitions' clock pins and the top's registers, and it delays the near
partitions (``u_slice2`` first) to match the far ones. The far end of
the die thus sets the insertion delay. SRAM clock pins are on the
register tree, not on a separate tree. ``ring_clk`` has a small tree in
each partition.

In the layout, the partitions' clock pins hang on a trunk of their own,
which runs from the clock port north through the west strip and east
along the middle strip on M6 and M7. Each partition is delayed until its
latest flop, by its view's clock-tree path, meets the latest of all, and
the top's registers are fed from the trunk so that their mean sits at
the middle of the partitions' flops. In run 019 this gave 591.6 ps of
insertion and 75.5 ps of spread at SS, flat on the routed levels.

Resets
~~~~~~

Both edges of each reset pass through an ordinary two-flop synchronizer
(``cqe_sync``) without asynchronous clear in each partition. The
synchronized reset drives synchronous reset logic, because no ASAP7 scan
flop has an asynchronous reset, and it is timed as a normal path. The
logic of one domain therefore enters and leaves reset on a clock edge, 2
to 3 cycles after the port changes, and partitions can differ by one
cycle.

The minimum lengths cover these cycles:

* ``rst_n`` must be low for at least 32 ``clk`` cycles. The synchronizer
  takes up to 3 cycles and the spread between partitions adds 1. Each
  ring node must then see its core in reset, which takes the ring side's
  synchronizer and one more sample, at least four ``ring_clk``
  cycles (20 ns, 17 ``clk`` cycles). That makes 21 cycles, and 32
  cycles (37.6 ns, 7.5 ``ring_clk`` cycles) leave a margin.
* ``ring_rst_n`` must be low for at least 8 ``ring_clk`` cycles (40 ns).
  Its synchronizer and the spread take up to 4 cycles, and the reset
  must outlast the core side's handshake synchronizers (seven ``clk``
  cycles, 8.2 ns, less than two ring cycles), so that a request in
  flight is dropped on both sides. That makes 6 cycles, and 8 leave a
  margin.

What each reset clears, what the other domain does meanwhile, and what
the ports show during and after reset are given in the section Clocks
and resets of the interface specification. In short, a core reset alone
leaves the ring running and its nodes answer status 01, a ring reset
alone lets the core finish an access and drop the answer, and the two can
overlap in any way. After ``rst_n`` rises, the count RAM and the
connection state are swept to zero while ``wack_ready`` and
``desc_ready`` stay 0.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register except the synchronizer flops is on a scan chain. The
block has 22 chains, each within one partition and one clock domain,
listed in the section Test ports of the interface specification. Chains
are stitched by placement. Clock gates are
``cqe_clock_gate`` wrappers around ICGx1_ASAP7_75t_R. Their test enable
is tied to ``test_mode``, which holds them open in shift.

Scan is inserted by the layout flow. After the floorplan, every flop
except the two flops of each ``cqe_sync`` is replaced by the SDFH flop of
the same drive and Vt, with SE on ``scan_en``. After global placement
the scan flops are grouped by the clock port that they trace back to
through the clock gates, ordered in a serpentine over bands of rows, and
cut into chains whose lengths differ by at most one flop. Each chain is
then turned and started at the point of its order that puts its first
flop nearest its ``scan_in`` port and its last flop nearest its
``scan_out`` port, which joins the order's two old ends by one link
between flops. A port path has the port's budget, a link a whole cycle.
Each chain starts and ends in a buffer on its ``scan_in`` and ``scan_out`` ports, and
before the clock tree a buffer goes every 40 µm on a longer port wire. The order is written to
``scan_chains.txt`` in the level's results folder. The SDFH flop has only
an inverted output, so a chain inverts once per flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains (level ports)
     - Clock
     - Flops (run 005)
   * - ``cqe_slice``
     - 0, 1, 2 (top 4k to 4k+2 for slice k)
     - ``clk``
     - 4,224, 4,223, 4,223 (RTL of run 004)
   * - ``cqe_slice``
     - 3 (top 4k+3)
     - ``ring_clk``
     - 106
   * - ``cqe_seq``
     - 0, 1, 2 (top 16 to 18)
     - ``clk``
     - 1,557, 1,557, 1,556
   * - ``cqe_seq``
     - 3 (top 19)
     - ``ring_clk``
     - 106
   * - ``cqe_top``
     - 20
     - ``clk``
     - the top's own flops
   * - ``cqe_top``
     - 21
     - ``ring_clk``
     - the top's own flops

You flush every chain of a placed or routed level with ``make
scan-sim-slice``, ``scan-sim-seq`` or ``scan-sim-top``, which must end in
``SCAN SHIFT PASS``. The layout flow leaves ``scan_en`` and ``test_mode``
free in its constraints, so that their nets are buffered and the paths
into the SI pins get hold repair. Sign-off holds them by case analysis
in each mode.

Floorplan
---------

The die is a rectangle of about 1.4:1, long east-west. The sequencer is a
full-height strip at the east edge, next to the host interface and the
``wack_*`` and ``cqe_*`` pins, with a narrow strip of rows between it and
the pins for the top's port buffers. The four slices form a 2 x 2 array west of
it. A west strip of top logic holds ``cqe_dist``, the top ring node and
the reset synchronizers, beside the ``desc_*`` pins. Between the two
slice rows runs a middle strip of top logic that carries the buses
between the distributor, the slices and the sequencer.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice1``
     - north-east
     - R0
   * - ``u_slice2``
     - south-west, nearest the clock pin
     - MX
   * - ``u_slice3``
     - south-east
     - MX
   * - ``u_seq``
     - east edge, full height
     - R0
   * - ``u_dist``, top ring node, reset synchronizers
     - west strip
     -
   * - descriptor stations and repeaters
     - middle strip
     -

The block's pins are placed on the edges that face their neighbours.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data``
   * - east
     - ``wack_valid``, ``wack_ready``, ``wack_data``, ``cqe_valid``,
       ``cqe_ready``, ``cqe_data``
   * - south
     - ``ring_in``, ``ring_out``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south-west corner
     - ``clk``, ``rst_n``

Plain channels between partitions are at most 12 µm wide. Both are
11.664 µm, 27 steps of the 0.432 µm grid on which sites and M4 and M5
tracks meet, so that the east partitions keep their pins on the top's
tracks. They have no placement rows, because the top's row halo of
5.9 µm around each partition takes them whole. Over a partition the top
routes only on M7, which runs north-south. The top's east-west signals
therefore run in the strips and channels.

Middle strip
~~~~~~~~~~~~

Besides its clock, reset, test control and ``slice_id`` pins, each slice
has 329 signal pins, and all of them face the middle strip. Of these, 130
go to the distributor, 175 to the sequencer, 16 to the ring and 8 to the
scan ports.
Horizontal routing in the strip uses M4 (48 nm pitch) and M6 (64 nm),
which give 20.8 and 15.6 tracks per µm. A 12 µm channel therefore holds
about 250 M4 and 187 M6 tracks at full use. Two cuts across the strip
carry the most signals:

.. list-table::
   :header-rows: 1

   * - Cut
     - Signals
     - Count
   * - Between the west and east slice columns
     - descriptor buses of the east slices (2 x 130), sequencer ports of
       the west slices (2 x 175), ring bytes (3 x 8)
     - 634
   * - At the sequencer's west edge
     - sequencer ports of all slices (4 x 175), ring byte
     - 708

At a planned track use of 60% a µm of strip carries 21.9 signals, which
makes 29 µm for the first cut and 32 µm for the second. The strip is
30 µm high. It uses 58% of its tracks between the slice columns and 65%
over the last 80 µm before the sequencer, where the east slices'
sequencer pins lie. A 12 µm channel would have been short by about 200
tracks between the slice columns even at full use.

Slice
~~~~~

All slice ports lie on the one edge that faces the middle strip, which
is the south edge in the slice's frame. The north row is placed R0
and the south row MX. One abstract then holds in all four places, and a
pin keeps its east-west position in each copy. Clock, reset, test and ring
pins sit at the west end of the edge, the distributor ports next to
them, and the sequencer ports at the east end, towards the sequencer.

The three macros sit at the far (north) edge and are not rotated. Their
pins are on M4 along their left edge, which faces the logic. The strip
beside that edge is kept clear for pin access and for the hold buffers
of the macro inputs. A fakeram_256x64 has 74 data and control inputs,
and five BUFx2 buffers an input (0.073 µm² each) take 27 µm², or 1.1 µm
of a 42 µm edge at 60% density. A keep-out of about 4.3 µm leaves the
rest for pin escape.

Sequencer
~~~~~~~~~

The four context banks form a column on the sequencer's west side,
placed MY so that their pins face east into the logic. The column is
split at mid-height by the port gap, through which the slice ports enter
beside the middle strip. The 708 slice-facing pins need about 39 µm of
edge on alternate tracks of M4 and M6. They take 42 µm centred on the
middle strip, which reaches 6.3 µm into the channel beside each slice
row, so that the wires to the outer pins turn straight out of the
channel. The inner banks (``u_ctx1`` above, ``u_ctx2`` below) stand
2.1 µm clear of the pins, which makes the gap between the bank pairs
46.2 µm, and the outer banks stack beyond them. That leaves about 38 µm
of rows at each end of the bank column for logic.

The count RAM sits near the east edge, where the acknowledgments arrive,
with its pins facing west (R0). Its 144 data and control inputs need
2.6 µm of hold buffers along its 33.6 µm pin edge, on the same terms as
the slice macros. The entry assembly and output FIFO sit beside the
``cqe_*`` pins. The sequencer's clock, reset, ring input and test control
pins lie in the middle of the port gap, between the two halves of the
slice ports. Its ring output and scan chains lie on its south edge,
above the top's own ports for them. Pins on that edge cannot be reached
from the west, since the top has no rows along the south edge.

Layers
~~~~~~

The partitions route on M1 to M6 and have their supply pins on M6. The
top routes signals up to M7 and carries power on M8 and M9.

Sizes
-----

The slice's area is set by its registers, as listed below. The figures
in this section are estimates. The figures of the first synthesis are
recorded in runs/ and replace them at RTL freeze, when the outline is
fixed.

.. list-table::
   :header-rows: 1

   * - Slice registers
     - Bits
     - Flops
   * - Slot records (flags, target count, local connection, ``msn[7:0]``,
       status)
     - 256 x 28 to 35
     - 7,168 to 8,960
   * - Running heads
     - 256 x 8
     - 2,048
   * - Window post counts (planned; the RTL keeps a four-entry clear
       queue instead)
     - 256 x 7
     - 1,792
   * - Lookup (slot, bitmap, counts, LRU)
     - 32 x 95
     - 3,040
   * - Port buffers, pipeline, counters, ring node
     -
     - about 1,000
   * - Total
     -
     - 15,000 to 16,800

As scan flops (SDFHx1, 0.3645 µm²) these take 5,500 to 6,100 µm². The
logic (the 256-record compare, the record and lookup updates and the
read multiplexers) is estimated at about 40% of the flop area, in
cells of about 0.1 µm² each. That gives 7,700 to 8,600 µm² in about
37,000 to 41,000 cells. With
the macros' 1,756 µm² and 54% starting utilization (cells and macros
over the core) the core needs 17,400 to 19,100 µm². It is planned at
150 x 120 µm, with a die of 152.2 x 122.2 µm. The planned 20,000 cells of
the slice cannot hold with these registers. ``LOOKUP_ENTRIES`` moves the
count by about 1,500 flops either way from 32, and the planned
size is corrected rather than padded or cut.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - Macros
     - Utilization
     - Outline
   * - ``cqe_slice``
     - 37,000 to 41,000
     - 7,700 to 8,600 µm²
     - 3, 1,756 µm²
     - 54%
     - core 150 x 120 µm
   * - ``cqe_seq``
     - 22,000, about 4,000 of them flops
     - about 3,300 µm²
     - 5, 3,090 µm²
     - 52%
     - core 45 x 272 µm (12,300 µm²), die 41.04 x 290.25 µm since run 008
   * - ``cqe_top``
     - 10,000 of its own
     - about 1,500 µm²
     - 4 slices, 1 sequencer
     -
     - die 428.544 x 294.57 µm

The sequencer's cells are estimated as 4,000 scan flops and 18,000
other cells of about 0.1 µm² each. Its core is
(3,300 + 3,090) / 0.52 = 12,300 µm². It spans the die's height, less a
2 µm margin at each edge and the partition's 1.08 µm core margin, which
leaves 272 µm of height and 45 µm of width.

The die follows from the stacks below, with the partitions' outlines of
run 008 (slice die 169.776 x 130.41 µm, sequencer die 41.04 x 290.25 µm).
The west strip is 20.304 µm, so that its rows stay 14.4 µm long inside
the row halo and keep their taps.

.. list-table::
   :header-rows: 1

   * - Direction
     - Stack
     - Total
   * - north-south
     - margin 2.16, slice 130.41, middle strip 29.43, slice 130.41,
       margin 2.16
     - 294.57 µm
   * - east-west
     - margin 2.16, west strip 20.304, slice 169.776, channel 11.664,
       slice 169.776, channel 11.664, sequencer 41.04, margin 2.16
     - 428.544 µm

That is a ratio of 1.45. The top's cells take about 1,500 µm² in
about 16,600 µm² of strips, which leaves the strips room for repeaters
and hold buffers.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 773183a (run 018). Later changes need a reason
from a report, a review finding or a failing test. The synthesized areas
below are from the flow's synthesis of that RTL (``synth_stat.txt`` of
each level, before scan insertion, buffers included). SRAM areas are the
Liberty areas; the outline uses the LEF areas of the macros (slice
1,755.6 µm², sequencer 3,089.9 µm²).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - SRAMs
     - Core at the starting utilization
   * - ``cqe_slice``
     - 64,817 and 3 SRAMs
     - 9,455.8 µm²
     - 1,719.9 µm²
     - (9,455.8 + 1,755.6) / 0.54 = 20,762 µm²
   * - ``cqe_seq``
     - 16,495 and 5 SRAMs
     - 2,664.0 µm²
     - 3,027.1 µm²
     - (2,664.0 + 3,089.9) / 0.52 = 11,065 µm²
   * - ``cqe_top``
     - 4,537 of its own, 4 slices, 1 sequencer
     - 677.2 µm²
     -
     -

With the stacks of the section above, 12 µm channels and a ratio of
1.4:1, these give a slice core of 160.8 x 129.1 µm (die 162.9 x 131.3
µm), a sequencer die 40.3 µm wide, and a die of 414.9 x 296.3 µm
(122,930 µm²). The goal on die area is at most 123,000 µm².

From run 020 on, the layout is built in the outline below. The slice
keeps its 475 rows, so that the top's stack in height is unchanged, and
takes the width that 54% asks. The sequencer is 0.5 µm wider than 52%
asks, so that the top's easternmost VDD strap on M9 (413.36 to 414.96 µm)
lies inside the top's core.

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Die
     - Starting utilization
   * - ``cqe_slice``
     - 162.0 x 128.25 µm (20,776.5 µm²)
     - 164.16 x 130.41 µm
     - 53.96%
   * - ``cqe_seq``
     - 38.718 x 288.09 µm (11,154.3 µm²)
     - 40.878 x 290.25 µm
     - 51.6%
   * - ``cqe_top``
     - 412.83 x 290.25 µm
     - 417.15 x 294.57 µm (122,880 µm², 1.42:1)
     -

The east-west stack is margin 2.16, west strip 20.304, slice 164.16,
channel 11.664, slice 164.16, channel 11.664, sequencer 40.878 and
margin 2.16 µm. The north-south stack is unchanged at 294.57 µm.

From run 025 the top's core reaches 1.944 µm (36 sites) past the
sequencer into the east margin, which leaves 0.216 µm to the die edge.
That strip of rows holds the top's buffers between the east pins and the
sequencer, so every port of the top has a buffer of its own. The die,
the partitions' places and the pins stay as they are. The row halo around
the partitions would cut the strip, so the top's tap-cell hook makes its
rows again, each with a tap cell at both ends.

Planned sizes
~~~~~~~~~~~~~

The first plan sized the block at about 112,000 placed cells. Synthesis
of the frozen RTL corrects every level, as the table shows. The slice
holds its 256 slot records and running heads in registers (about
14,000 flops), which no cell estimate of 20,000 could hold. The
sequencer and the top came out smaller than planned, since their queues
and the distributor's buffers need fewer flops than estimated. The
planned size of a level is now the figure of the frozen RTL, and the
limit on the slice's cells is twice that (120,000).

.. list-table::
   :header-rows: 1

   * - Level
     - First plan
     - Corrected (synthesis at RTL freeze, buffers included)
   * - ``cqe_slice``
     - about 20,000 cells
     - about 60,000 (64,817 cells, 60,806 besides buffers and ties)
   * - ``cqe_seq``
     - about 22,000 cells
     - about 16,500 (16,495 cells)
   * - ``cqe_top``, its own logic
     - about 10,000 cells
     - about 4,500 (4,537 cells)
   * - Whole block, four slices, sequencer and top
     - about 112,000 placed cells
     - about 280,300 cells before scan, tree and repair buffers

Routing demand
~~~~~~~~~~~~~~

Cell area alone does not size the slice. With its 256 slot records and
running heads in flat arrays, the slice asked global routing for 88% of
the M2 to M6 resource that the platform leaves after its 25% reserve,
and for 107% once the clock tree and hold buffers were in (run 011). A
44% outline did not help, since the wire grew with the core. Every
record bit fed 256-wide read multiplexers, compares and one-hot vectors
that synthesis built from records all over the slice, so a record's
flops were pulled apart (a record gate's clock net spanned 242 µm on
average).

The records are therefore held in 16 banks (``cqe_slice_bank``), each
with 16 slot records and the running heads of 16 connections. A bank
decodes its own slots from its upper line and the shared lower lines,
and it returns one result for each read (descriptor stage zero, forward
stage one, the candidate's head, the posted status, the picked record)
and for the chain search, which the slice ORs over the 16 banks. The
pick's group of 16 slots is a bank, so stage B picks inside one bank.
Synthesis keeps each bank a module of its own (``SYNTH_KEEP_MODULES``),
so that its logic is built from its own records and placed beside them.
The banks hold the same registers and give the same results cycle for
cycle.

.. list-table::
   :header-rows: 1

   * - Placed slice (run-008 outline)
     - Cells
     - Estimated wire
     - Demand of the resource
     - Overflow
   * - flat arrays (run 011)
     - 67,715 at synthesis
     - 1,571 mm
     - 88.0%
     - 165,768
   * - 16 banks (run 014)
     - 65,532 at synthesis
     - 648 mm
     - 34.7%
     - 0

Budgets
-------

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered at the boundary. Inside a partition
a port path may take 20% of the 1,176 ps period, 235 ps including the
35 ps of setup uncertainty. Each port's budget therefore gives the
outside 80%, which is 941 ps.

Between two partitions the path is the sender's 235 ps, the top's
wiring and the receiver's 235 ps. The top's wiring is planned at no more
than 470 ps (40% of the period), which leaves 1,176 − 2 x 235 − 470 =
236 ps. Of these, 100 ps cover the skew allowed across the hierarchy and
136 ps the OCV of the clock branches that the two ends do not have in
common and of the top's wiring. With all 595 ps of insertion on such
branches at ±5% that OCV is 60 ps,
and 5% of the 470 ps of wiring adds 24 ps, which leaves 52 ps. A flat path
also counts the 35 ps of uncertainty once rather than twice.

Hold counts from the mean clock edge at a partition's core ports
(``-min 0`` on inputs and outputs), so a path from an input port to its
first register needs only the register's own hold and the 10 ps of hold
uncertainty. The 100 ps of skew allowed across the hierarchy is carried
by the top's wiring, whose hold repair gives each crossing the delay that
the clock arrivals of its two ends call for. Even the whole 100 ps at FF
is about 230 ps at SS, inside the 470 ps that the wiring may take. An
earlier split (``-min -50`` on both sides of every partition port) left a
port path about 60 ps to find at FF within about 200 ps at SS, which
hold buffers behind logic cannot give (review row P1). The ring ports,
with 4.0 ns outside, keep ``-min -50``.

The ring ports split the 5.0 ns ``ring_clk`` period the same way, with
1.0 ns inside and 4.0 ns outside. The top's ring wiring between two
nodes then has 3.0 ns.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
     - Top's wiring to the partition
   * - ``desc_*``
     - 530 ps
     - 646 ps, to ``u_dist``'s registers
     - top logic only
   * - ``wack_*``
     - 640 ps
     - 536 ps
     - 941 − 640 = 301 ps, to ``u_seq``
   * - ``cqe_*``
     - 590 ps
     - 586 ps
     - 941 − 590 = 351 ps, to ``u_seq``
   * - ``ring_in``
     - 2.0 ns
     - 3.0 ns, to the top ring node
     - top logic only
   * - ``ring_out``
     - 2.0 ns
     - 3.0 ns
     - 4.0 − 2.0 = 2.0 ns, from ``u_seq``

The sequencer's ``wack_*`` and ``cqe_*`` ports take the common partition
budget of 941 ps. The block's ``wack_*`` and ``cqe_*`` pins lie on the
east edge beside the sequencer, where 301 ps and 351 ps cover a short
distance with room to spare.
The budgets of the scan ports are given in the timing constraints
document. In ``func`` the top leaves 588 ps inside the block for its scan
ports. The sequencer's chains 0 to 2 take 400 ps of them (776 ps outside),
because a chain's end can lie 260 µm from its port in the 290 µm strip,
and the top's wiring keeps 188 ps. The slices keep the common 941 ps.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail is divided between the
levels, whose drops add. Each partition may drop 1.0% in its grid and
the top's grid 2.0%. Each SRAM is assumed to draw
2 mW at full activity, which is 6 mW in a slice and 10 mW in the
sequencer, most of it in the bank column. At most 35% of the cells of
each level are SLVT.

The partitions' grids end on M6, where their supply pins are. The top
carries M7 straps onto those pins every 10.8 µm, M8 straps across the
die every 5.4 µm and M9 straps in VSS and VDD pairs every 6.25 µm, the
first VSS strap centred 10 µm in from the core edge and its VDD partner
2 µm east of it, all 1.6 µm wide on M8 and M9. In run 019 the M8 and M9
straps were four times as sparse, and the top's drop read 4.06% on VDD. The block is fed from the chip's bump array above it. Its drop
analysis takes VDD and VSS bumps in a checkerboard, so that each rail
has a bump every 50 µm along both axes:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (µm)
     - y (µm)
   * - VDD
     - 14.16 + 50 i, i = 0 to 8
     - 25 + 50 j, j = 0 to 5
   * - VSS
     - 37.16 + 50 i, i = 0 to 7
     - 50 + 50 j, j = 0 to 4

Each point lies on the centre line of an M9 strap of its rail. The top's
sign-off configuration feeds the grid at exactly these points, not over
every strap. Until run 019 the table stopped the VDD columns at i = 7
(364.16 µm), which left the east 62 µm of the die, the sequencer's
strip, without a VDD bump, against the rule of a bump every 50 µm; the
column at 414.16 µm lies on the last VDD strap.

Verification
------------

The message protocol and the slice pipeline are model-checked in two
small Murphi models, described in the model check document
(``make model``). Each counterexample becomes a test case under
tests/cases/. The reference model and the self-checking top-level
testbench are in tb/. The testbench checks each entry against the
reference model and runs one test per area (``+test=workload``,
``latency``, ``multipacket``, ``backpressure``, ``lookup``,
``design_review``, ``core_reset``, ``ring_reset``, ``both_resets``,
``ring``, ``errors`` and ``cases``). The workload run measures the
throughput and gives the activity for power. The sign-off command
``signoff`` judges each level against the specification's limits in
signoff/. The
project's own scripts cover the scan shift simulation, the four-state
simulation after reset, flat timing across the hierarchy with the clock
spread, and the floorplan check. The design review lists which test or
run covers each fault found in this plan, and runs/ records what has
been run and with what result.
