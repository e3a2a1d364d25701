005 Committed outlines, scan, first clock tree and routing
=========================================================

The partitions were placed in the outlines of run 004, then the flow was
taken past placement for the first time: scan insertion, the clock tree
with its own repair, global and detailed routing. The sequencer was taken
to a routed layout twice, first without and then with scan. The top was
placed once on placement views of the partitions, to try its floorplan,
grid and chains.

Commands::

    make place-slice place-seq
    make finish-seq
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/cqe_top/config.mk \
      WORK_HOME=$PWD/build/flow/cqe_top NUM_CORES=4 place

Placement in the committed outlines
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Scan
     - Utilization (placed)
     - WNS (ps)
     - TNS (ps)
   * - cqe_seq
     - no
     - 52.8%
     - +4.4
     - 0
   * - cqe_seq
     - yes
     - 56.2%
     - +0.3
     - 0
   * - cqe_slice
     - no
     - 61.0%
     - -298.5
     - -546,972

The slice in the smaller outline misses by more than it did in run 003
(-213 ps), on the same register groups: the 256-entry record flags
(-190 to -285 ps), the candidate queue and window engine (-298 ps) and
the lookup's use and eviction bits (-238 to -274 ps). Its repair after
the tree crept from -359 to -323 ps in 750 iterations and was stopped.

The slice's RTL was then pipelined further (the record flag updates,
the candidate pick and the lookup's eviction choice). Placed with scan
in the same outline it meets setup:

.. list-table::
   :header-rows: 1

   * - Slice RTL
     - Cells at synthesis
     - Cell area at synthesis (um2)
     - Utilization (synthesis, placed)
     - WNS (ps)
     - TNS (ps)
   * - before (run 004)
     - 58,154
     - 8,806
     - 54.0%, 61.0% (no scan)
     - -298.5
     - -546,972
   * - pipelined, one edit before the final file, with scan
     - 69,277
     - 9,987
     - 60.1%, 66.9%
     - +8.7
     - 0
   * - pipelined, final file, with scan
     - 66,244
     - 9,842
     - 59.3%, 66.2%
     - -51.6
     - -119.7

In the final file every register-to-register path meets setup, the
tightest at +23.9 ps. The misses are on output ports: a ``scan_out`` at
-51.6 ps, whose chain ends far from its pin, and one ``post_data`` and
two ``ctx_data`` bits at -11.0 and -8.8 ps, which leave a register with
no logic and swing by about 25 ps between placements. The slice's
placement is within the 59 ps target.

The final file has 58,853 cells besides buffers and ties (7,388), inside
the size check's 60,000. The head latency grew from 11 to 12 cycles
(bound 14). The pipelined
slice no longer fits the outline at the specified 54%: after the tree,
hold repair added 5% of area and detailed placement failed
(``[ERROR DPL-0036] Detailed placement failed.``). Hold repair after the
tree now stops at 70% utilization, and the outline is to be derived
again from these areas: 11,597 um2 of cells and macros at 54% needs a
core of 21,477 um2 against 19,550 today, 10% more.

The top, placed on the routed sequencer's views and the pipelined
slice's placement views (the edit before the final file), meets setup at +5.7 ps (TNS 0) with the scan
controls held at 0 as in sign-off. The flow's own timing of the scan
controls misses by 77 ps into the sequencer's ``test_mode`` pin, a path
that sign-off does not have.

Scan adds 13% to the sequencer's cell area (2,855 to 3,230 um2). The
chains are 1,557, 1,557 and 1,556 flops on ``clk`` and 106 on
``ring_clk``.

Hold at the partition input ports
---------------------------------

After the tree, hold repair at the fast corner stopped at -62 ps with
4,141 endpoints failing at first, every one of them behind an input
port. From the tree stage's log::

    final |  0 |  4544 |  0 |  +5.1% | -62.262 | -38917.625 | u_ack.rr_full[3]$_SDFF_PN0_/D
    [ERROR RSZ-0060] Max buffer count reached.

With the hold buffers (HB1xp67 to HB3xp67) freed for hold repair and the
buffer limit raised to 40%, repair stopped at the same -62 ps without
reaching the limit, because a further buffer would break setup on the
same path. One such path, read after the tree:

.. list-table::
   :header-rows: 1

   * - Path ``rr_valid[3]`` to ``u_ack.rr_full[3]``
     - Setup, slow corner
     - Hold, fast corner
   * - Mean clock arrival (port reference)
     - 252.9 ps
     - 131.8 ps
   * - Capture flop's clock
     - 209.5 ps
     - 152.0 ps
   * - Logic after the port
     - 4 cells, 84 ps
     - 4 cells, 32 ps
   * - Slack
     - +50.8 ps
     - -53.7 ps

The partition port budgets allow an input to change 50 ps before the
clock and to settle 941 ps after it. Hold therefore needs about 60 ps
of delay inside at the fast corner, and setup leaves about 200 ps at the
slow corner, while each hold buffer is about twice as slow at the slow
corner. Only an input that enters a flop with no logic in front meets
both. The fix is in the RTL of both partitions: register each input
port before any logic. The head latency path enters a partition three
times (acknowledgment into the sequencer, forward into the slice, post
into the sequencer), so it would grow from 11 cycles to 14, the bound
itself. The change is left for the next pass and stands in
signoff/pending.

Top placement trial
-------------------

The top placed in its outline with the partitions' placement views. The
only setup failures were the ``test_mode`` arcs of the partition views
(up to -1,448 ps), because the partitions were placed before the flow
left the scan controls free, so ``test_mode`` reached every clock gate
without a buffer. Views of the partitions placed with scan do not have
these arcs.
