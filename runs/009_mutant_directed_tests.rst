009 Directed tests for the surviving mutants
============================================

The sequencer's own mutant draw caught 25 of 30 in run 006, one short of
the 26 required, and the top's draw left six survivors in the slice. Each
survivor was read against the RTL to find an input sequence that makes it
visible at a port or a register, and a directed step was added inside the
existing twelve runs. The RTL is that of commit 17cff2d and was not
changed. Every new step passes on the RTL, and each was run once on the
draw's mutated netlist with its mutant switched on, where it fails.
Mutants are named below by their draw and their number in the draw's
``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Step
     - Failure with the mutant
   * - seq 1, ``cqe_seq_ack.sv:101``, ``rr_full[1]`` stuck at 0 in the
       reread gate enable
     - The reread register of slice 1 keeps loading while it is full, so
       the slice's next request overwrites a waiting one
     - ``design_review``, DR3 reread burst
     - ``slot 142 of slice 1 (conn 793 msn 31488) did not post within
       3000 cycles``
   * - seq 24, ``cqe_seq_ack.sv:150``, ``last_reread`` stuck at 0
     - A reread never yields to a waiting acknowledgment
     - ``design_review``, DR3 reread burst
     - ``acknowledgment port refused 16 cycles in a row while rereads
       were served``
   * - seq 95 (control), ``cqe_ring_node.sv:77``, state test inverted in
       ``request_abandoned``
     - A request is never abandoned when the core resets, and a response
       already being sent is zeroed
     - ``core_reset``, core resets swept across reads of node 5
     - ``ring: no frame came back for node 5 address 0000``
   * - top 24, ``cqe_slice.sv:1288``, ``status_vector[70]`` of slice 0
       stuck at 0
     - The status of slot 70 is never merged into its entry
     - ``errors``, a failed write in every slot of every slice
     - ``entry conn 428 msn 9223 slot 70 fields ... expected ...``
   * - top 20, ``cqe_slice.sv:208``, ``clear_done`` lost in ``d1_fix``
       of slice 2
     - A descriptor blocked by a pending window clear stays blocked
       when the clear finishes
     - ``design_review``, DR1 slots of a posting chain opened again
     - ``slot 128 of slice 2 (conn 78 msn 57859) did not post within
       3000 cycles``
   * - top 100 (control), ``cqe_slice.sv:1322``, ``event_a_msn ==
       chain_msn`` stuck at 1 in slice 1
     - A message completed by its last packet while its connection's
       chain posts is taken for the head
     - ``design_review``, DR1 completions beyond a gap
     - ``entry conn 805 msn 43290 out of order, head is 25``
   * - top 102 (control), ``cqe_slice.sv:572``, ``ring_go`` of slice 3
       always true in the wait state
     - A connection state write during the sweep is answered without
       taking effect
     - ``both_resets``, connection state write during the sweep
     - ``slot 12 of slice 3 (conn 247 msn 20320) did not post within
       2000 cycles``
   * - top 105 (control), ``cqe_slice.sv:1236``, ``f2_flags_read.acked``
       of slice 1 stuck at 0
     - A reread that reads the full count after the message was already
       acknowledged completes it a second time
     - ``cases``, ``reread_after_ack``
     - ``read of node 2 address 0001 returned 0000000000000003, expected
       0000000000000000``
   * - seq 4, ``cqe_seq_ctx_queue.sv:99``, live bit of entry 6 of bank 0
       kept at its pop
     - A context retired by a newer one of its slot comes back to life
       at its pop, and the slot's next lookup ORs the old context in
     - ``design_review``, DR4 bank 0 slot reopened while a chain keeps
       its old context queued
     - ``entry conn 241 msn 48129 slot 10 fields ... expected ...``

The reread burst also bounds the acknowledgment port: with rereads of all
four slices waiting, the port refuses an offered acknowledgment for at
most two cycles in a row. The RTL refuses for at most one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``cqe_seq``, all
     - 25 of 30
     - 28 of 30
   * - ``cqe_seq``, control
     - 19 of 20
     - 20 of 20
   * - ``cqe_top``, all
     - 28 of 30
     - 30 of 30
   * - ``cqe_top``, control
     - 16 of 20
     - 19 of 20

The top's draw was made before the DR4 queue step was added, and the
sequencer's after it.

Bench wall time, one run at a time from ``scripts/sim_rtl.sh`` on the same
machine, is given below. The DR4 queue step costs a core reset and its
sweep, so it aligns the old context with entry 6 only, and the other
seven entries of each queue stay unvisited by it. Through ``signoff`` the
bench check passes at both levels, with run times adding up to 34.5 s
(``cqe_seq``) and 32.8 s (``cqe_top``) under four parallel jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - ``design_review``
     - 3.52
     - 4.70
   * - ``core_reset``
     - 2.16
     - 2.77
   * - ``both_resets``
     - 2.02
     - 2.77
   * - ``errors``
     - 2.05
     - 2.28
   * - ``cases``
     - 2.80
     - 3.61
   * - All twelve
     - 26.69
     - 31.95

Survivors left
--------------

Seq 14, ``cqe_seq_ack.sv:78``, the reset of ``wack_event`` lost. The
register takes ``wack_valid && wack_ready``, and ``wack_ready`` is a
register that reset clears. At the first reset edge ``wack_event`` can
still take a 1 from a transfer in the last cycle before the reset, but
``wack_count`` is cleared in that cycle, and from the second reset edge
``wack_event`` is 0. The counter therefore differs only after a
synchronized core reset of a single ``clk`` cycle, which needs ``rst_n``
low for less than two cycles against the 32-cycle minimum. No legal
input shows it.

Seq 20, ``cqe_ring_node.sv:100``, ``!acknowledge_sync`` taken as always
true in the issue state. The core drops ``acknowledge`` in the cycle
after ``request_sync`` falls, so ``acknowledge`` is low within about four
``clk`` cycles (less than one ``ring_clk`` cycle) of ``request`` falling,
and ``acknowledge_sync`` two to three ``ring_clk`` cycles later. The
issue state is entered at least 11 ``ring_clk`` cycles after ``request``
last fell, since a whole response or a ring reset and ten bytes of a new
frame lie between them. The condition is therefore always true when it
is tested, at the stated clock frequencies.

Top 95 (control), ``cqe_slice.sv:1104``, the gate enable of
``d1_same_slot`` taken as always on. The register then also loads while
stage D1 holds. It survived every run including the new ones, and no
analysis has been done on whether it can be observed.
