Bamburgh-CQE interface
======================

Bamburgh-CQE is the multipath completion queue engine of one port of a
400G RDMA NIC. Packet descriptors enter on the west edge, write
acknowledgments enter on the east edge, and 256-bit completion entries
leave on the east edge. A completion entry posts only when every packet
of its message has arrived, every data write of the message is
acknowledged, and every earlier message on its connection has posted.
This page gives what you see at the ports and at the ring registers, and
it is written so that you can verify the block from it. Bit positions
count from 0 at the least significant bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Every port below except the ring
       ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asynchronous to ``clk`` at the port.
   * - ``ring_clk``
     - in
     - Register ring clock, 200 MHz (5.0 ns), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asynchronous to ``ring_clk`` at the port.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan controls. Both must be 0 in functional operation.
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - Scan chains (see Test ports).

Both resets are passed through a two-flop synchronizer in every
partition, for assertion and for release alike, so that the logic enters
and leaves reset on a clock edge. Reset takes effect two to three cycles
of the domain's clock after the port falls, and the partitions of one
domain can enter and leave reset up to one cycle apart. The clock of a
domain must run while its reset is asserted. ``ring_clk`` must also run
while ``rst_n`` is asserted, and it can stop between ring accesses.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - All core logic: distributor buffers, lookups, slot records,
       running heads, count and context pipelines, output FIFO, and the
       core side of every ring node. The count RAM, the connection state
       and the reorder windows are swept to zero after release. The
       fragment and context memories keep stale content, which is never
       read before it is written again.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring side of every ring node: frame buffers, the request
       handshake and the ring output register.

The core minimum covers the synchronizer, the one-cycle spread between
partitions and at least four ``ring_clk`` cycles, so that every ring node
sees its core in reset. The ring minimum covers its synchronizer and is
longer than the core side's handshake synchronizers (seven ``clk``
cycles). Each reset can be asserted alone, at any time, and the two can
overlap in any way.

While the core is in reset, ``desc_ready``, ``wack_ready`` and
``cqe_valid`` are 0. After ``rst_n`` rises the count RAM is swept with 128
writes while ``wack_ready`` stays 0, and the connection state with 256
writes while ``desc_ready`` stays 0. ``wack_ready`` rises about 130
cycles after release and ``desc_ready`` about 260. A completion entry
that was on ``cqe_valid`` when the reset took effect is lost, and so are
all messages in flight. The receive pipeline must not present, after a
core reset, an acknowledgment of a write that it issued before the
reset.

While the ring is in reset, every ring node drives ``ring_out`` to 0x00
and ignores ``ring_in``. A core whose ring side is reset in the middle of
an access finishes that access and drops its answer. A frame addressed
to a node whose core is in reset is answered with status 01. An access
whose request is in flight when ``rst_n`` falls is either answered 01 and
not done, or answered 00 and done, before the reset or after it.

Descriptor port (west edge)
---------------------------

``desc_valid``, ``desc_ready`` and ``desc_data[127:0]`` form a valid and
ready interface. A descriptor transfers in each cycle in which both
``desc_valid`` and ``desc_ready`` are 1. ``desc_valid`` must not fall, and
``desc_data`` must not change, until the transfer. ``desc_ready`` is
driven by a register and can fall while ``desc_valid`` is 0.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [7:0]
     - ``slot``
     - Message slot, the receive pipeline's handle for a message in
       flight.
   * - [17:8]
     - ``conn``
     - Connection (0 to 1,023). Bits [1:0] select the slice.
   * - [23:18]
     - ``pkt_index``
     - Packet index within the message, 0 to ``pkt_last``.
   * - [29:24]
     - ``pkt_last``
     - Packet count minus one (1 to 64 packets).
   * - [31:30]
     - reserved
     - Ignored.
   * - [47:32]
     - ``msn``
     - Message sequence number on the connection.
   * - [51:48]
     - ``opcode``
     - Completion opcode.
   * - [63:52]
     - reserved
     - Ignored.
   * - [83:64]
     - ``length``
     - Message length in bytes.
   * - [95:84]
     - reserved
     - Ignored.
   * - [127:96]
     - ``immediate``
     - Immediate data.

``opcode``, ``length`` and ``immediate`` are read only from the packet
whose ``pkt_index`` equals ``pkt_last``. ``pkt_last`` and ``msn`` must be
the same in every packet of a message.

The receive pipeline must keep these rules:

* A slot is unique within the connection's slice (connections with equal
  ``conn[1:0]``) from the first descriptor of its message until the
  completion entry that carries it has transferred on the east edge.
* Messages on one connection carry consecutive MSNs, starting from the
  start head written to the connection state (see Slice registers).
* A descriptor's MSN is less than 64 ahead of the oldest message of its
  connection that has not posted. A descriptor whose ``msn[7:0]`` is
  between 64 and 255 ahead of its connection's running head (modulo 256)
  is dropped: it opens no slot, changes no state and is counted in the
  slice's ``msn_range_errors`` register.
* Every packet of a message is presented exactly once. A repeated packet
  is ignored within the limits given in Ordering and races.
* A packet's write is issued only after its descriptor has transferred.
  Its acknowledgment can then be presented from the next cycle on. The
  engine relies on no longer delay: an acknowledgment that reaches its
  slice before the descriptor that opens its slot is held as an early
  acknowledgment (see Ordering and races).

Acknowledgment port (east edge)
-------------------------------

``wack_valid``, ``wack_ready`` and ``wack_data[31:0]`` form a valid and
ready interface with the same rules as the descriptor port.

.. list-table:: Acknowledgment fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [7:0]
     - ``slot``
     - Slot of the message whose writes are acknowledged.
   * - [17:8]
     - ``conn``
     - Connection of the message.
   * - [23:18]
     - ``msn``
     - Bits [5:0] of the message's MSN.
   * - [29:24]
     - ``count_m1``
     - Number of writes acknowledged, minus one (1 to 64).
   * - [31:30]
     - ``status``
     - 00 for success. Any other value reports a failed write.

The acknowledgments of one message must add up to exactly its packet
count. An acknowledgment whose ``conn`` and ``msn`` do not match the
message open in its slot is ignored by the slice and counted in its
``tag_errors`` register. One that reaches a slot with no open message is
held as an early acknowledgment instead. It is not counted, and its
status appears in the entry of the slot's next message. Either one is
still added to the slot's count in the sequencer, so the count runs
ahead of the slot's target and the slot's messages can complete at the
wrong count, or never, until the next core reset. Such an acknowledgment
breaks the port's rules and is not corrected.

``wack_ready`` is 0 during reset and during the count RAM sweep. It can
also fall for a cycle when the count RAM serves an early
acknowledgment's second forward or a ring read.

Completion port (east edge)
---------------------------

``cqe_valid``, ``cqe_ready`` and ``cqe_data[255:0]`` form a valid and ready
interface driven by the block. An entry transfers in each cycle in which
both are 1. ``cqe_valid`` stays 1 and ``cqe_data`` stays unchanged until the
transfer. ``cqe_ready`` can be held low for any time; completions then
wait in the sequencer and the slices, and neither input port is stalled
by it.

.. list-table:: Completion entry fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [7:0]
     - ``slot``
     - Slot of the message. The slot can be reused once this entry has
       transferred.
   * - [17:8]
     - ``conn``
     - Connection.
   * - [19:18]
     - ``status``
     - OR of the ``status`` fields of all acknowledgments of the message.
       Nonzero means that at least one write failed.
   * - [23:20]
     - ``opcode``
     - From the message's last packet.
   * - [27:24]
     - ``flags``
     - From the connection state.
   * - [31:28]
     - reserved
     - 0.
   * - [47:32]
     - ``msn``
     - MSN of the message.
   * - [59:48]
     - ``cq``
     - Completion queue, from the connection state.
   * - [63:60]
     - reserved
     - 0.
   * - [83:64]
     - ``length``
     - From the message's last packet.
   * - [95:84]
     - reserved
     - 0.
   * - [127:96]
     - ``immediate``
     - From the message's last packet.
   * - [255:128]
     - reserved
     - 0.

Entries of one connection leave in MSN order, with no gap and no
repetition. Entries of different connections can interleave in any
order.

Register ring (south edge)
--------------------------

``ring_in[7:0]`` and ``ring_out[7:0]`` carry one byte in each ``ring_clk``
cycle through six nodes in this order: the top, slices 0 to 3 and the
sequencer. Each node delays a passing byte by one cycle, so a frame that
no node takes returns on ``ring_out`` 6 cycles after it entered. The idle
byte is 0x00. A frame is 11 bytes long, sent on consecutive cycles:

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - [7]
     - Start, always 1.
   * - 0
     - [6]
     - Response: 0 in a request, 1 in a response.
   * - 0
     - [5:3]
     - Node: 0 top, 1 to 4 slices 0 to 3, 5 sequencer.
   * - 0
     - [2]
     - Write: 1 for a write, 0 for a read.
   * - 0
     - [1:0]
     - Status in a response: 00 done, 01 core in reset, 10 no such
       address. 00 in a request.
   * - 1, 2
     - [15:0]
     - Address, byte 1 holding bits [15:8]. Bits [15:12] select the
       space and bits [11:0] the index.
   * - 3 to 10
     - [63:0]
     - Data, byte 3 holding bits [63:56]. Write data in a request, read
       data in a response (0 for a write or a failed access).

A node that receives a request with its own number takes the whole frame
off the ring (it forwards idle bytes in its place), performs the access
in the core domain, and then sends the response frame. Every other frame
passes unchanged, and responses are never taken. A response carries the
request's node, write bit and address. The ring master keeps
one request outstanding: it sends the next request only after the
response to the last one has come back. A byte with bit 7 set that
arrives while a node is idle starts a frame; bytes inside a frame are
not examined for it.

Each access crosses into the core domain through a request and
acknowledge handshake with two-flop synchronizers, with the address and
data held stable while the request is up. A ring access to a memory has
priority over the functional access, which waits one cycle. Two waits
come first: an access to ``conn_state`` or ``window`` waits for the
sweep after a core reset, and a read of ``window[c]`` waits until the
done bits of messages that have posted are cleared. A read of
``ack_count`` during the count RAM sweep does not wait and returns 0,
which every row holds once the sweep ends. Writes of narrower
registers use the low bits of the data field, and reads return them
zero-extended. The error and event counters saturate at their top
value. A write clears a counter, and an event in the same cycle still
counts.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``identity``
     - R
     - [7:0] node number (0), [15:8] 0x43.
   * - 0x0001
     - ``desc_count``
     - R, W clears
     - [31:0] descriptors transferred.
   * - 0x0002
     - ``desc_stall_cycles``
     - R, W clears
     - [31:0] cycles with ``desc_valid`` 1 and ``desc_ready`` 0.

Slice registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``identity``
     - R
     - [7:0] node number, [15:8] ``LOOKUP_ENTRIES``.
   * - 0x0001
     - ``window_errors``
     - R, W clears
     - [15:0] messages whose done bit was found already set (one MSN
       completed twice).
   * - 0x0002
     - ``msn_range_errors``
     - R, W clears
     - [15:0] descriptors dropped by the MSN range rule.
   * - 0x0003
     - ``tag_errors``
     - R, W clears
     - [15:0] acknowledgments ignored because their ``conn`` and ``msn``
       do not match the message open in their slot.
   * - 0x0004
     - ``evictions``
     - R, W clears
     - [31:0] lookup entries evicted to the fragment memory.
   * - 0x1000 + c
     - ``conn_state[c]``
     - R, W
     - Connection state of local connection c (connection
       ``4 * c + slice``): [11:0] ``cq``, [15:12] ``flags``, [23:16]
       ``start_head``, [31:24] reserved, read as 0. A write also sets
       the connection's running head to ``start_head`` and clears its
       window. Write only a connection with no message in flight.
   * - 0x2000 + c
     - ``window[c]``
     - R
     - Done bits of local connection c, bit ``m`` for MSN bits [5:0] =
       ``m``. Only messages that completed ahead of their head are
       marked. Bits of MSNs below the running head read 0. Done bits are
       set and cleared in the background, after posts. While the slice
       takes descriptors at full rate, neither how late a bit is set nor
       how long a read waits has a bound. Within about 3,000 cycles of
       the slice's last descriptor and acknowledgment, ``window[c]``
       shows every waiting message.
   * - 0x3000 + c
     - ``head[c]``
     - R
     - [7:0] running head of local connection c: bits [7:0] of the MSN
       that posts next.

Sequencer registers (node 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``identity``
     - R
     - [7:0] node number (5), [15:8] 0x43.
   * - 0x0001
     - ``cqe_count``
     - R, W clears
     - [31:0] completion entries transferred.
   * - 0x0002
     - ``wack_count``
     - R, W clears
     - [31:0] acknowledgments transferred.
   * - 0x0003
     - ``reread_count``
     - R, W clears
     - [31:0] early acknowledgments forwarded again.
   * - 0x1000 + r
     - ``ack_count[r]``
     - R
     - Row r (0 to 127) of the count RAM: row {slice, slot[7:3]}, lane
       slot[2:0] in bits [8 * lane + 7 : 8 * lane].

An address that is not listed, or a write to a read-only address, is
answered with status 10 and changes nothing.

Ordering and races
------------------

Where two requests can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Descriptor and acknowledgment of one slot in one cycle
     - The acknowledgment is counted in the sequencer's count RAM
       whatever the slot's state. If the forwarded count reaches the
       slice before or in the same cycle as the descriptor that opens
       the slot, the slot records it as early and asks for the count to
       be forwarded again after it opens. The message completes exactly
       once.
   * - Early acknowledgment
     - As above. The status of an early acknowledgment is kept and
       appears in the entry.
   * - Two or more slices post in one cycle
     - The sequencer takes one post request a cycle in round-robin
       order. The order between slices is free. Order within a
       connection is kept, since one connection lives in one slice.
   * - Ring write to ``conn_state`` during a post's read of it
     - The ring access takes the memory first and the post's read
       follows one cycle later. A post of that connection then sees
       either the old or the new state; the order is free, because the
       rule forbids writing a connection with messages in flight.
   * - Eviction and refill of one slot in consecutive cycles
     - No fragment is lost: the refill reads the bitmap that the
       eviction wrote.
   * - A message completes in the cycle in which its connection's head
       reaches its MSN
     - The message posts directly after the message ahead of it.
   * - Two messages of one connection with equal ``msn[5:0]`` in flight
     - Not allowed by the MSN range rule. The later one is dropped if its
       ``msn[7:0]`` is 64 or more ahead. Otherwise both slots open, and
       once both messages have completed ahead of the head, one of them
       finds its done bit set and is counted in ``window_errors``. What
       posts when the head reaches their MSN is undefined.
   * - Repeated packet of a message
     - Ignored until its message posts. After that it is dropped and
       counted in ``msn_range_errors`` while the connection's running
       head is 1 to 192 MSNs past it (modulo 256) and its connection
       state has not been written since. Any other repeat can open its
       slot as a new message and block the slot, so it must not be
       presented.
   * - A second forward that arrives after its message has posted
     - The message has already completed through a later acknowledgment,
       and its entry is correct. The late forward then finds the slot
       closed, and the slot's next message asks for one more forward
       that changes nothing. If the slot has been opened again, the late
       forward is ignored and counted in ``tag_errors``.
   * - Ring read of ``ack_count`` during an acknowledgment
     - The ring read takes the read port first, and the
       acknowledgment's update follows.

Throughput and latency
----------------------

The block accepts one descriptor and sends one completion entry in every
cycle while these hold:

* No slice has more partly received messages than ``LOOKUP_ENTRIES``
  (16). A descriptor of a message that is not in the lookup costs one
  extra cycle in its slice.
* Slots are allocated so that, in every run of 16 consecutive messages,
  no context bank serves more than 8. The bank of a slot is
  ``slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6]``. The messages are
  counted in the order in which their descriptors transfer. Contiguous
  allocation from one counter keeps this rule, and so does allocation
  by a stride that is a power of two up to 64. Other strides can break
  it (a stride of 3 puts 9 of 16 messages on one bank).
* ``cqe_ready`` is 1.

From the acknowledgment that completes a connection's head message to
its completion entry on ``cqe_valid``, without contention, the latency is
at most 14 cycles.

Test ports
----------

``scan_in[21:0]`` and ``scan_out[21:0]`` carry 22 scan chains, each within
one partition and one clock domain. In the functional mode ``scan_en`` and
``test_mode`` are 0 and ``scan_out`` carries no function.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
     - Clock
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - slices 0 to 3
     - ``clk``
   * - 3, 7, 11, 15
     - slices 0 to 3
     - ``ring_clk``
   * - 16 to 18
     - sequencer
     - ``clk``
   * - 19
     - sequencer
     - ``ring_clk``
   * - 20
     - top
     - ``clk``
   * - 21
     - top
     - ``ring_clk``
