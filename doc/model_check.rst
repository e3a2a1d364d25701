Model check
===========

The completion ordering of Bamburgh-CQE is checked in two Murphi models
under model/murphi/, run with the rumur model checker. The messages model
follows every message between the receive pipeline, the sequencer, one
slice and the host, one transfer at a time. The slice pipeline model
follows one slice cycle by cycle with its tables. Both are scaled down to
the smallest sizes at which requests collide, and both treat a message
that a state does not expect as an error.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``) and a C compiler. Run every
configuration with::

   make -C model/murphi model

and check that each seeded fault is still found with::

   make -C model/murphi model-faults

Each configuration is generated from its model with some constants
edited, compiled with ``cc -O2 -mcx16`` and run on 4 threads
(``THREADS``) with a limit of 300 s (``TIME_LIMIT``). Sources, verifiers
and logs go to build/model/, and a counterexample trace is in
build/model/NAME.log. A configuration fails when rumur or the compiler is
missing, when the verifier reports an error, crashes or runs out of time,
or when its log holds no state count. In ``model-faults`` a configuration
fails when the verifier finds nothing or stops with another message.

Messages model
--------------

The receive pipeline opens a message on a free slot with the next MSN of
its connection and sends its descriptors in any order through a queue to
the slice. Each write is acknowledged after its descriptor has entered
that queue, singly or together, with a success or failure status. The
sequencer adds the count to the slot's lane in the count RAM and queues a
forward to the slice. The slice takes the descriptor queue and the
forward queue in any interleaving, including both in one cycle, and
posts into a one-entry post queue. The host takes an entry when it likes,
checks it and releases the slot.

Scaled sizes:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - Connections on the slice
     - 256
     - 2
   * - Slots
     - 256
     - 2 (3 with single-packet messages)
   * - Packets per message
     - 1 to 64
     - 1 or 2
   * - Head and ``msn[7:0]``
     - modulo 256
     - modulo 4
   * - Window and tag ``msn[5:0]``
     - 64
     - 2
   * - Count RAM lane
     - modulo 256
     - modulo 4
   * - Descriptor and forward queues
     - several stages
     - 1 entry each

A count modulo 4 is the smallest power of two at which no stale count can
match a target with two packets per message, and an MSN modulo 4 keeps the range rule's proportion
(a descriptor is dropped when it is 2 or 3 ahead of the head, as 64 to 255
are in the block).

Properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - An open slot belongs to the message that the receive pipeline has
       on it. A descriptor for a slot that another message holds is an
       error. The slot is released only when its entry is taken.
   * - Data
     - Every entry carries its own slot, connection, MSN and context, and
       its status is the OR of the statuses of all its acknowledgments.
       The acknowledged flag is never set before every write of the
       message has been acknowledged.
   * - Order
     - Entries of a connection come in MSN order with no gap or repeat.
       At most one message of a connection is postable, and it is the
       head.
   * - Deadlock
     - A message whose descriptors and forwards have all been taken is
       open, arrived and acknowledged, and a complete head message is
       postable. A state in which only self-loops remain is an error. In
       the three-slot configuration rumur also proves that every state
       can reach a state with no message in flight.
   * - MSN range rule
     - A descriptor 2 to 3 ahead of the head on a free slot leaves the
       slice exactly as it was.

Slice pipeline model
--------------------

Every rule firing is one slice cycle, with at most one descriptor, one
forward and one entry taken from the post queue. A descriptor that hits
the lookup merges its packet at once. A descriptor of a spilled message
reads ``u_frag`` in its cycle and merges in the next, during which no
descriptor is taken. This is the one extra cycle of the specification. A
descriptor that needs an entry while the lookup is full evicts the least
recently used entry to ``u_frag``. A message that becomes fully received
frees its entry and never takes a new one, and a single-packet message
takes none. After every post the head advances and all records are
compared with the next MSN in the same cycle. A slot that opens with its
early flag set asks for a second forward through a one-entry request
register. The window update reads a word in one cycle and writes it in
the next.

Scaled sizes are those of the messages model with 3 slots, a lookup of 1
entry (2 in one configuration) and a one-entry post queue. A forward
carries the whole acknowledgment of its message, because the counts are
checked in the messages model, and it can come at any time after the
message is opened in the receive pipeline, also before the slice has
seen any descriptor of it.

Properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Fragments
     - A partly received message is either in the lookup or spilled,
       never both, and the bitmap held in the lookup or ``u_frag`` is
       exactly the set of packets taken. A message is arrived exactly
       when every packet has been taken. No merge may find its bit
       already set, and ``u_frag`` is accessed at most once a cycle.
   * - Order
     - Entries of a connection leave the post queue in MSN order, and at
       most one message of a connection is postable, the head.
   * - Deadlock
     - A complete head message is postable. A state in which only
       self-loops remain is an error, for example a full lookup whose
       refill cannot evict. In one two-slot configuration rumur also
       proves that every state can reach a state with no message in
       flight.
   * - Window
     - A window write never finds the done bit of its MSN already set.

Results
-------

All runs use 4 threads. The times are those of the verifier as measured
by ``make -C model/murphi model``, which takes about 7 minutes in all
with generation and compilation.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sizes
     - States
     - Time
     - Result
   * - ``messages``
     - 2 slots, 2 packets, failed writes
     - 6,441,448
     - 61 s
     - pass
   * - ``messages_three_slots``
     - 3 slots, 1 packet, liveness
     - 424,722
     - 16 s
     - pass
   * - ``messages_wait_second_forward``
     - as ``messages``, post held for the second forward
     - 3,151,844
     - 28 s
     - pass
   * - ``slice_pipeline``
     - 3 slots, lookup of 1
     - 4,078,000
     - 122 s
     - pass
   * - ``slice_pipeline_two_entries``
     - 3 slots, lookup of 2
     - 3,661,040
     - 126 s
     - pass
   * - ``slice_pipeline_window``
     - 2 slots, lookup of 1, window update
     - 1,229,916
     - 19 s
     - pass
   * - ``slice_pipeline_liveness``
     - 2 slots, lookup of 1, liveness
     - 61,680
     - 5 s
     - pass

Seeded faults show that the checks fire, and deliberately false
invariants show that the races are reached. ``model-faults`` requires
each of them to stop with its own message.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Change
     - Found as
   * - ``messages_no_head_bypass``
     - A message that completes in the cycle in which its head moves onto
       it is tested against the old head only.
     - The message waits at the head with no compare left to find it
       (7 steps).
   * - ``messages_stale_reread``
     - A second forward that finds its message gone is made an error.
     - Reached in legal traffic (10 steps, see below).
   * - ``messages_stale_reread_reopened``
     - As above, without the stop at a closed slot.
     - The slot has been reopened by another message (12 steps).
   * - ``messages_reach_second_forward``
     - A message may not be completed by its second forward.
     - A single-packet message acknowledged in the cycle in which its
       slot opens completes through the second forward (8 steps).
   * - ``slice_pipeline_late_write``
     - An eviction write lands one cycle late.
     - Slot 0 is evicted by the first packet of slot 1, and its refill
       in the next cycle loses packet 0 (4 cycles).
   * - ``slice_pipeline_stale_window``
     - The window keeps the done bits of posted messages.
     - A later message with the same MSN bits finds its bit set
       (13 steps).
   * - ``slice_pipeline_reach_full_lookup``
     - No refill while the lookup is full and a message waits.
     - Reached in 7 steps. This is the state of DR2 in the design
       review.
   * - ``slice_pipeline_reach_two_entries``
     - No refill while a lookup of 2 entries is full.
     - Reached.

Second forward after its message has posted
-------------------------------------------

The rules put no bound on how long a second forward takes. A message can
therefore complete and post before the second forward that its early
acknowledgment asked for returns. ``messages_stale_reread`` stops when the
late forward finds its slot closed (10 steps).
``messages_stale_reread_reopened`` goes on to the slot reopened by another
message (12 steps):

#. A two-packet message opens on slot 1, and the write of packet 1 is
   acknowledged.
#. The forward and the descriptor of packet 1 reach the slice in one
   cycle. The forward is taken as early, and the slot opens and asks for
   a second forward.
#. Packet 0 arrives and is acknowledged, and the message completes.
#. The sequencer reads the lane for the second forward and queues it.
#. The message posts, the host takes the entry and the slot is reopened
   by a single-packet message of the other connection.
#. The second forward reaches the slice and does not match the new
   message.

The entries are all correct. The cost is a count in ``tag_errors`` in
legal traffic, or, when the slot is still closed, an early flag that makes
the next message on the slot ask for one needless second forward. The
slice cannot tell a second forward from an acknowledgment with status 00.
The specification does not say which outcome you should expect. When the
post of a message waits until its second forward has returned, the race
is gone (``messages_wait_second_forward`` passes with the stale forward
made an error). At the ports the case needs a second forward that is
slower than the entry's round trip through the host plus a new
descriptor, which is not expected, because the second forward takes the
count RAM ahead of acknowledgments.

Test cases
----------

Every race above is played at the ports by a case in tests/cases/:

.. list-table::
   :header-rows: 1

   * - Case
     - Race
   * - ``early_ack``
     - Acknowledgment ahead of its descriptor, in the same cycle and in
       the cycle after.
   * - ``head_race``
     - Successor completes around the cycle in which the head reaches it
       (the ``messages_no_head_bypass`` trace).
   * - ``evict_refill_chain``
     - 33 partly received three-packet messages on one slice. Every
       second packet refills the slot that the descriptor before it
       evicted (the ``slice_pipeline_late_write`` trace at full size).
   * - ``full_lookup_waiting``
     - A late head is spilled under a full lookup while 40 successors
       wait, then refills and releases them.
   * - ``early_reread_reuse``
     - The second write of an early-acknowledged message lands 1 to 4
       cycles after its first descriptor, and the slot is then reused.

The cases ``evict_refill_chain`` and ``full_lookup_waiting`` are written
by model/murphi/write_cases.py for ``LOOKUP_ENTRIES`` = 32.

Decisions
---------

These choices were made where the specification leaves room, and the
models rest on them:

* A message has "posted" for the MSN rule of the receive pipeline when
  its entry has transferred on the east edge, the only event the
  pipeline sees.
* A forward that reaches a slot in the cycle in which the slot opens is
  applied first, as early. The early flag is cleared when the slot opens
  and becomes a request for the second forward. Its status stays in the
  record until the message posts.
* A second forward carries status 00 and the lane as read when the
  sequencer serves it, so it also counts acknowledgments that came after
  the request.
* The completion test of a message uses the head at the start of the
  cycle, and also the next head when its connection posts in the same
  cycle. The compare after a post uses the records at the start of the
  cycle.
* A post can enter the post queue in the cycle in which the entry ahead
  of it leaves.
* Only a refill costs the extra cycle. An opening descriptor that must
  evict writes ``u_frag`` in its own cycle, as the port is free then.
* A refill evicts only when its merged bitmap is not yet full, so a
  completing refill needs no entry.
* The lookup keeps its entries in order of use, and a hit moves its entry
  to the front.
* The window word of a connection is cleaned of bits below the head by a
  count of posts since its last write. A pending window update is
  cancelled when its message posts.
* Posts of different connections on one slice leave in any order in the
  messages model and lowest slot first in the pipeline model.

What the models leave out
-------------------------

The models leave out the ring and its accesses (``conn_state`` writes,
counter and window reads), core and ring reset, the distributor, the
context memory banks and ``ctx_ready`` stalls, the sequencer's arbitration
between slices, repeated packets, acknowledgments with a wrong tag, and
MSN bits [15:8]. The messages model has not been checked with three slots
and two-packet messages, because that run did not finish in 400 s (more
than 36 million states). Its liveness proof covers only three slots with
single-packet messages. The slice pipeline model checks the window update
and proves liveness on two slots only, because the liveness proof of the
three-slot configuration runs far past the time limit. Its forwards carry
no counts or statuses.
