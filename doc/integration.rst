Integration notes
=================

Bamburgh-CQE is built as three levels: the tracker slice ``cqe_slice``,
hardened once and placed four times (``u_slice0`` to ``u_slice3``), the
sequencer ``cqe_seq`` (``u_seq``), and the top ``cqe_top``, which holds the
distributor ``u_dist``, the top ring node and the reset synchronizers of
its own logic. Slice k serves the connections with ``conn[1:0]`` = k.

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
context has completed.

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
