016 Directed tests for the slot bank mutants
============================================

The slice keeps its 256 slot records in 16 banks (``cqe_slice_bank``), and
bank b holds the records of slots 16b to 16b + 15 and the running heads of
local connections 16b to 16b + 15. Each bank decodes, compares and selects
locally and passes one result of every read to the slice. The top's draw on
this RTL (``make mutants``, signoff 1.6d) caught 26 of 30 mutants and 18 of
20 control mutants, and it left four survivors in the banks and two in the
slice. Each survivor was read against the interface specification and the
plan to find an input sequence that shows it at a port, and four directed
steps were added inside the existing runs. The RTL is that of commit
cbe656f and was not changed.

Every new step passes on the RTL. Each step was then run once on the draw's
mutated netlist (``mutated.v`` of the draw, built with this testbench and
selected with ``+signoff_mutant=N``) with its mutant switched on, where it
fails. Mutants are named by their number in the draw's ``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Step
     - Failure with the mutant
   * - 22, ``cqe_slice_bank.sv:385``, ``record_msn`` bit 0 of slot 110 of
       slice 3 stuck at 0 in the picked record's read
     - A reread of slot 110 asks for MSN bit 0 cleared, the forward misses
       the record's tag, and the message never completes
     - ``design_review``, DR3 early acknowledgment in every slot of every
       slice, second pass
     - ``slot 110 of slice 3 (conn 795 msn 16593) did not post within 2000
       cycles``
   * - 26, ``cqe_slice_bank.sv:178``, ``record_early`` bit 4 of bank 8 of
       slice 1 stuck at 0
     - An acknowledgment that reaches slot 132 before its descriptor is
       forgotten, so no reread is asked for and the message never
       completes
     - ``design_review``, DR3 early acknowledgment in every slot of every
       slice, first pass
     - ``slot 132 of slice 1 (conn 793 msn 14788) did not post within 2000
       cycles``
   * - 23, ``cqe_slice_bank.sv:90``, bit 9 of the constant ``'0`` inverted
       in ``select()`` for ``candidate_conn_decode`` of bank 15 of slice 1
     - A completed head message that could not post at once posts with the
       upper head bits of local connection 249 ORed into its MSN bits [7:6]
     - ``backpressure``, local connection 249 of every slice raised to a
       start head of 0xC0 or above
     - ``entry conn 517 msn 25019 slot 162 fields ...0f9561fb0e5205a2,
       expected ...0f9561bb0e5205a2``
   * - 91 (control), ``cqe_slice.sv:1501``, ``pick_waiting`` of slice 0
       stuck at 1
     - The window engine sets the done bit of a message that posted in the
       cycle of its pick, and the bit stays set below the running head
     - ``design_review``, DR1 window marks racing the chain, one connection
       of every slice
     - ``ring: read of node 1 address 20eb returned 000000000000000a,
       expected 0000000000000000``
   * - 90 (control), ``cqe_slice.sv:1575``, ``window_port_free`` of slice
       3 stuck at 1 in ``engine_write_go``
     - An engine write that meets a ring read of the window is written to
       the word being read, and the engine repeats it later
     - ``design_review``, DR1 window reads while a slice sets done bits,
       every slice in turn
     - ``ring: read of node 4 address 20fa returned 4d002ce04609c028,
       expected 0000000000000000``
   * - 21, ``cqe_slice_bank.sv:194``, bit 12 of ``~post_vector`` stuck at 1
       in the ``record_ready`` update of bank 14 of slice 1
     - None under legal inputs (see below)
     - None
     - Passes (``design_review`` on the mutated netlist)
   * - 97 (control), ``cqe_slice.sv:944``, gate enable of ``d1_same_slot``
       of slice 2 stuck at 1
     - None under any inputs (see below)
     - None
     - Passes (``design_review`` on the mutated netlist)

Mutant 90 was caught in the first draw by the backpressure run, where a
background read of slice 3's idle connection happened to meet an engine
write. The connection state writes added to that run moved the background
reads, and a second draw with the first three steps left it as a
survivor. The fourth step catches it on purpose.

New steps
---------

DR3, an early acknowledgment in every slot of every slice. You send one
single-packet message to every slot of every slice, each acknowledged
before its descriptor, so that every slot records the acknowledgment as
early and asks for a reread. The reread carries the record's connection
and MSN bits [5:0] back through the sequencer, and the forward must match
the record's tag. One connection per slice carries the messages, with a
start head of 0x40. The first pass goes up the slots, so MSN bits [5:0]
equal slot bits [5:0]. The second pass goes down the slots and continues
the MSNs, so MSN bits [5:0] are the complement of the slot's. Every record
bit that a reread reads therefore takes both values in every slot, and so
does each status bit, which is set to slot bits [1:0] and then to their
complement. Batches of 16 messages per slice are sent with the next
batch's acknowledgments, and the step waits for the batch two back to post
before it sends the next descriptors, so that a stuck message fails at
once with its slot and at most 32 messages of a connection are in flight.
It costs about 4,200 cycles.

DR1, window marks racing the chain. A message that completes ahead of its
head is marked waiting, and the window engine picks it to set its done
bit. When its head posts in the cycle in which the next message becomes
waiting, the chain posts that message in the same cycle as the engine's
pick, and the engine must drop the set. The step completes the next
message one cycle before its head, first by their last descriptors and
then by their last acknowledgments, on one connection of every slice at
once, and then reads each connection's window word, which must be 0. The
race also occurs in several older steps (DR1 reused slots, DR4 patterns
and the errors run among them), but they find a stale bit only by chance,
when a later message with the same MSN bits [5:0] meets it and counts a
window error. It costs about 750 cycles.

DR1, window reads while a slice sets done bits. Three connections of one
slice each hold a delayed head and 62 complete successors, whose
acknowledgments arrive in consecutive cycles, so that the window engine
sets a done bit in every third cycle for about 560 cycles. Meanwhile the
window word of an idle connection of the slice is read over the ring
again and again, and it must read 0. A ring read of the window takes the
port for one cycle, and an engine write in that cycle must wait. Reads
follow each other about 136 cycles apart, which moves their phase against
the engine's three-cycle rhythm by about a cycle each time, so each slice
sees about five reads and some of them meet a write. The slices are
visited in turn, with the next slice's descriptors sent during the reads
of the one before. A last read of one chain connection per slice waits
until the done bits are cleared, because slots that still wait for their
clear hold up the full-rate patterns of DR4 (the stride-3 pattern ran at
955 entries per 1,000 cycles without it). It costs about 3,800 cycles.

Whether a read meets a write depends on timing, so the step was also run
on a copy of the RTL in the build folder with the mutation of survivor 90
switched on in one slice at a time. It fails in every slice. In slices 1
to 3 the new step fails first, and in slice 0 the window read of the older
DR1 chain step already meets a write.

Backpressure, a raised connection in bank 15. A completed head message
that cannot post at once, because ``cqe_ready`` holds the posts back, waits
as a candidate and posts with the upper head bits of its own connection.
While the first phase runs, the ring background now writes local
connection 249 of every slice with a start head of 0xC0 to 0xFF and keeps
it idle. The prompt phase and the phase with ``cqe_ready`` held low then
post many candidates on connections with heads from 0x80 to 0xBF, and a
read that also takes connection 249's bits sets bit 6 of their MSN. This
covers one connection of the 256 in each slice. Covering every connection
would take 1,024 connection state writes of about 136 cycles each, about
140,000 cycles, which is several times the 40 s that all runs may take
together. The four writes run beside the traffic, and the prompt phase
waits for them, which adds about 600 cycles to the run.

Survivors left
--------------

Survivor 21 cannot change an output under the interface's rules.
``record_ready`` is set only for a completion at its head that cannot post
in that cycle, and the ready pick clears it when it takes the record into
the candidate queue, two cycles before the record can post. A ready record
is not waiting, so no chain takes it, and a message completes once, so no
post of the record's slot falls while the flag is set or in the cycle in
which it is set. The clear by ``post_vector`` is therefore redundant. A
monitor on a copy of the RTL in the build folder, checking every bank of
every slice for a post that meets a ready flag or a ready update, never
fired in the twelve runs.

Survivor 97 cannot change an output under any inputs. ``d1_same_slot`` is
read only when ``last_alloc_valid`` is set, that is when stage D1 let its
descriptor go and allocated a lookup entry in the cycle before. If D1 holds
a descriptor in that cycle, it was loaded in the cycle before, when the
gated register took exactly the value that an ungated one takes. In every
other cycle the register is not read. The same monitor copy compared it
with a register loaded in every cycle and found no difference in the
twelve runs. The mutant also survived the draws of run 009.

The monitors ran with the first versions of the DR1 mark race and DR3
steps, before the last two steps were added.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - First three steps
     - All four steps
   * - ``cqe_top``, all
     - 26 of 30
     - 29 of 30 (21 survives)
     - 29 of 30 (21 survives)
   * - ``cqe_top``, control
     - 18 of 20
     - 18 of 20 (90 and 97 survive)
     - 19 of 20 (97 survives)

Each of the two later draws was made with ``signoff run
signoff/cqe_top.toml -j 2 --only mutants`` and took about 28 minutes. The
draw picks the same mutants as before, since the RTL did not change. In
both later draws mutant 91 was caught first by the backpressure run, which
the draw runs before ``design_review``: there a stale done bit of slice 0
was found again by a later message and counted in ``window_errors``
(``read of node 1 address 0001 returned 0000000000000001``). That catch
depends on timing, and the DR1 step is the one that aims at it.

Bench wall time, all twelve runs from ``scripts/sim_rtl.sh`` one at a time
on the same machine, is given below, with the range of two repeats after
the change. The totals vary by a few seconds with the load of the machine,
so the cycle counts are the firmer measure. The design review run now
takes about 10,000 cycles more, which leaves little of the 40 s that all
runs may take together.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
     - Cycles before
     - Cycles after
   * - ``design_review``
     - 5.28
     - 8.03 to 8.62
     - 14,667
     - 24,195
   * - ``backpressure``
     - 3.46
     - 3.09
     - 8,698
     - 9,297
   * - All twelve
     - 37.73
     - 35.94 to 39.74
     -
     -

What was not run
----------------

The bench was run through ``scripts/sim_rtl.sh`` and not through the
sign-off's bench check, so the sign-off's own bench time is not known.
Coverage, the four-state reset check and the sequencer's draw were not run
again. The mutants 22, 23, 26, 90 and 91 were each switched on in the one
run that holds their step, not in all twelve.
