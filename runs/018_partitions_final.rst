018 Final partitions at RTL freeze
==================================

Both partitions were built again from the frozen RTL (commit 773183a) and
signed off whole in both modes. The slice's post and context words now
leave from two copies of each output register behind select registers,
so ``post_ready`` and ``ctx_ready`` reach only the valid bits and the
select registers. The sequencer was built for the first time with the
42 um port gap of run 015 and the chains stitched by clock gate. Four
flow changes came with them:

* each synchronizer's first stage is placed beside its second ahead of
  the tree (flow/lib/cts_pre.tcl);
* repair keeps slew 10% under the limits from the tree on
  (``SLEW_MARGIN``, flow/stages.mk);
* an SRAM clock pin hangs only on a register leaf that drives no clock
  gate (flow/lib/cts_post.tcl);
* each partition gets a typical timing view, written in a session of its
  own like the slow and fast views, for the top's clock checks at TT.

Commands::

    make finish-slice FLOW_CORES=8
    make finish-seq FLOW_CORES=4 FLOW_WORK=<work folder>
    make views-slice FLOW_CORES=3 -o finish-slice
    make views-seq FLOW_CORES=3 -o finish-seq
    signoff run signoff/cqe_slice.toml -j 8 --out build/signoff/cqe_slice
    signoff run signoff/cqe_seq.toml -j 6 --out build/signoff/cqe_seq
    make scan-sim-slice SCAN_STAGE=6_final
    make scan-sim-seq SCAN_STAGE=6_final
    make -f scripts/measure.mk clock-tree CLOCK_SCOPES=cqe_slice
    make -f scripts/measure.mk clock-tree CLOCK_SCOPES=cqe_seq

The sequencer ran in a work folder of its own while its earlier layout
was being signed off, and the folder was then moved to
build/flow/cqe_seq. Both layouts are from the committed scripts at commit
c2e823d. The slice was started again from its tree stage after the SRAM
leaf change, and the sequencer as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cqe_slice``
     - ``cqe_seq``
   * - Verdict
     - OPEN: size, slack, clocks, electrical, record
     - OPEN: slack, record
   * - Setup at SS
     - -20.2 ps on 11 endpoints (run 017: -36.6 on 114)
     - -8.9 ps on 6 endpoints; outputs -8.2 ps on 7
   * - Hold at FF
     - -4.6 ps on 100 endpoints, 107.7 ps in all (run 017: -13.9 on 48)
     - -25.2 ps on 35 endpoints, 447.2 ps in all; -8.7 ps at TT
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Wire, utilization, placed cells
     - 603 mm, 61.4%, 69,756
     - 197 mm, 61.0%, 22,878
   * - Static IR drop
     - 0.43% (3.0 mV)
     - 0.54% (3.7 mV)
   * - Clock latency and skew at SS (sign-off)
     - 386.6 ps mean, 64.5 ps
     - 229.6 ps mean, 65.2 ps
   * - Insertion and spread of ``clk`` at SS, level alone (``make clock-tree``)
     - 425.0 ps, 66.3 ps (run 017: 412.6, 99.5)
     - 291.1 ps, 75.7 ps (first build of this run: 297.3, 134.2)
   * - Clock slew at TT
     - 81.1 ps on 8 pins (at most 60)
     - 34.6 ps
   * - Cells, sign-off's count
     - 60,806 besides buffers and ties (at most 60,000); 64,817 at synthesis
     - 15,062
   * - Scan shift
     - 4 of 4 chains, ``SCAN SHIFT PASS``
     - 4 of 4 chains, ``SCAN SHIFT PASS``

Sign-off's own lines for the slice::

    OPEN  size         fail cells: 60806 cells (at most 60000), buffers and ties aside; 40000 planned
    OPEN  electrical   fail slew/func/SS: 20 pins over; worst forward_slot[6]$_DFF_P_/SI 0.3857 ns (at most 0.32)
                       fail slew/func/FF: 20 pins over; worst g_bank[2].u_bank/_4288_/A2 0.3544 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.020244 ns (at least 0), scan_in[2] to ring_addr_lines[17]$_SDFFCE_PP0P_/SI;
                       11 of 28838 endpoints miss, by 0.04824 ns in all
                       fail hold/func/FF: -0.004588 ns (at least 0), post_ready to post_second_valid$_SDFF_PN0_/D;
                       100 of 28833 endpoints miss, by 0.1077 ns in all
    OPEN  clocks       fail slew/func/TT: 81.147 ps (at most 60), u_ring_node.ring_out[7]$_SDFF_PN0_/CLK; 8 of 14055 pins over

and for the sequencer::

    OPEN  slack        fail setup/func/SS: -0.008937 ns (at least 0), cqe_ready to u_release.u_fifo.show_first[5]$_SDFFCE_PN1P_/D;
                       6 of 10386 endpoints miss, by 0.02636 ns in all
                       fail output_setup/func/SS: -0.008211 ns (at least 0), u_release.u_fifo.show_second[6]$_SDFFCE_PN0P_/QN
                       to cqe_data[81]; 7 of 266 endpoints miss, by 0.03126 ns in all
                       fail hold/func/FF: -0.025178 ns (at least 0), ctx_valid[3] to
                       u_release.g_ctx[3].u_ctx_skid.write_pointer$_SDFFE_PN0P_/D; 35 of 10381 endpoints miss, by 0.4472 ns in all

The shift mode gives the same slack misses at the same corners.

Output registers of the slice
-----------------------------

The setup misses behind ``post_ready`` are gone. Both output stages are a
queue of two words held in two copies of the output register; a word is
written into the copy after the one shown, and a transfer flips the
select registers, six pairs for the post word and nine for the context
word. The port register's load enable no longer exists, and the copies'
clock gates open from registers alone. What is left at SS is the scan
input of chain 2 in the functional mode: the first flop of the chain is
clocked 64 ps before the slice's mean arrival, against which the port
budget counts. At FF, 100 endpoints miss hold by 1.1 ps on average, the
worst behind ``post_ready`` into ``post_second_valid``.

Clock slew and electrical slew
------------------------------

The ring reset synchronizer's two flops now stand together, and their
pins no longer exceed the clock slew limit. Eight other ``ring_clk``
pins do, up to 81.1 ps at TT, at the end of one of the ring tree's leaf
nets (``u_ring_node.ring_out[7]``). The tree builder's clusters of the
small ``ring_clk`` tree span the ring node's flops, and a leaf's far
sinks see the wire's slew. This was not changed.

The 10% slew margin did not clear the slice's slew misses: after detailed
routing 20 pins exceed 0.32 ns at SS and at FF, against 11 at FF in run
017. The worst are a scan input at the end of a long stitch wire
(``forward_slot[6]`` SI, 0.3857 ns at SS) and the inputs of a bank's
logic behind one placement buffer (``g_bank[2]``). The margin acts only
in the flow's repairs up to global routing, and no repair runs on the
routed layout. A scripted repair on the routed database was not written.

Sequencer clock tree and ports
------------------------------

The first build of this run hung each SRAM's clock pin on the nearest
leaf of the tree. The leaf of ``u_ctx3`` drove clock gates, which the
tree builder puts earlier than the registers' leaves, and ``make
clock-tree`` read that pin at 163.1 ps, 53 ps before the earliest flop,
with ``u_ctx2`` at 297.3 ps: a spread of 134.2 ps at SS. Sign-off of that
build passed every check but slack (setup -36.6 ps at SS on ``cqe_ready``
into ``u_release.cqe_event``; hold -31.7 ps at FF behind ``ctx_valid[3]``).
With register leaves only, the spread is 75.7 ps, and the setup miss on
``cqe_ready`` fell to 8.9 ps.

The worst hold misses at FF lie behind the slice-facing ``ctx_valid``
ports in the port gap, into the skid buffers' control flops. Their leaf hangs 60 um from its
parent buffer, whose net spans 66 um of the column, and at FF that wire
puts them about 33 ps after the flop that the port budgets count from,
while the gate-bound mean moves earlier. Hold repair stopped with
RSZ-0064: the same endpoints have no setup to spare at SS. A tree stage
with buffers every 40 um along the tree (``CTS_BUF_DISTANCE = 40``, in a
work folder of its own) left hold at FF after the tree at -21.5 ps
against -20.9 ps, and was not kept.

Not run
-------

The partitions' insertion delay across the hierarchy is measured on the
top (run 019). No scripted repair of the routed layouts was run. The
mutant draws of these sign-offs passed; the top's draw of run 016 stands.
