013 Output register copies behind the sequencer's cqe_ready
============================================================

Run 012 left the routed sequencer 24.7 ps short of setup at SS on 87
endpoints, 76 of them from ``cqe_ready`` into the FIFO's output register
``u_fifo.out_data``. The FIFO now shows its words from two copies of that
register, and ``cqe_ready`` only moves select registers that pick the copy
behind the flops. The skid buffers take ``in_valid`` behind their next-state
logic, and each bank queue selects its head by a one-hot copy of the read
index. Setup at SS went from -24.7 ps on 87 endpoints to -17.7 ps on 53,
most of them ``post_data`` and ``rr_data`` paths into skid entries behind
port hold cells, and one ``cqe_ready`` path misses by 0.8 ps. Hold at FF
misses by 3.8 ps on one endpoint behind ``ctx_valid[3]``. The sign-off
stays open.

Commands::

    make finish-seq FLOW_CORES=6
    make views-seq FLOW_CORES=6
    signoff run signoff/cqe_seq.toml -j 6 --out build/signoff/cqe_seq
    make scan-sim-seq SCAN_STAGE=6_final
    make bench SIGNOFF_CORES=6
    make coverage SIGNOFF_CORES=6
    make mutants SIGNOFF_CORES=6
    make reset-check

The layout was made twice. The first (013a, commit ccaad97) carried the
RTL changes alone; its sign-off failed on clock slew (below). The second
(013b, commit d4912ea) adds the sequencer's own hook after the tree and
is otherwise the same: synthesis, floorplan, placement and the tree came
out as in 013a (``4_cts_summary.rpt`` matches). Placed, the sequencer
missed setup at SS by 1.1 ps on one select register, with the scan
controls free (``3_place_summary.rpt``). The trial below ran in a work
folder of its own, which is not committed.

Cause at the output register
----------------------------

The worst path of run 012 at SS, from its sign-off::

    0.9410    1.1686 ^ input external delay
    0.0033    1.1719 ^ cqe_ready (in)
    0.0171    1.1890 ^ input153/Y (BUFx6f_ASAP7_75t_SL)
    0.0169    1.2058 ^ place3823/Y (BUFx6f_ASAP7_75t_SL)
    0.0193    1.2251 v _29011_/Y (NOR2x2_ASAP7_75t_SL)
    0.0324    1.2576 v place3527/Y (BUFx12f_ASAP7_75t_SL)
    0.0475    1.3051 v place3523/Y (BUFx12f_ASAP7_75t_SL)
    0.0150    1.3200 ^ _29140_/Y (NAND2x1_ASAP7_75t_SL)
    0.0210    1.3410 ^ _29141_/Y (OA21x2_ASAP7_75t_SL)
              1.3164   data required time
             -0.0247   slack (VIOLATED)

The port's load enable reached all 108 flops, which lay up to 54 um north
of the pin, through the enable gate and two buffer levels: 172.5 ps from
the external delay to the flops, against 147.8 ps left.

A clock gate in place of the load enable does not help. Its enable is
checked at the gate, ahead of the gated branch and its buffers, and
needs 55 to 66 ps of setup at SS, where a flop's data input needs 18 to
25. Run 006 had one gate there and missed by 36 ps. A trial with the
register in four groups, each behind a gate of its own opened by
``!reset && (!out_valid || out_ready)``, was taken through the tree
(RTL of this run otherwise)::

      941.0 1176.4 ^ input external delay
       19.0 1199.0 ^ input153/Y (BUFx6f_ASAP7_75t_SL)
       13.9 1212.9 v _25850_/Y (NOR2x2_ASAP7_75t_SL)
       14.9 1227.8 ^ _25922_/Y (NOR2x1_ASAP7_75t_SL)
       25.0 1252.8 ^ place3273/Y (BUFx6f_ASAP7_75t_SL)
        7.6 1260.5 ^ u_release.u_fifo.g_out[3].u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      123.4 1299.4   clock network delay (propagated)
      -65.8 1198.5   library setup time
            -61.9   slack (VIOLATED)

The gates' clock pins had 123 to 151 ps of insertion at SS, against
212 ps at an ungated flop of the FIFO (``taken_move``). The tree stage missed by 61.9 ps on the four gates (-55.4 ps
with the scan controls held as in sign-off), against -21.2 ps for the
load enable in runs 010 and 012.

Fix
---

``rtl/cqe_seq_fifo.sv`` keeps two copies of the output register, each
behind a gate that opens from registers alone. While ``out_valid`` is 1,
the copy not shown loads the next word every cycle, and a transfer shows
it. While ``out_valid`` is 0 both copies load, as the one register did,
and the first is shown. Nine pairs of select registers, each the
complement of the other, drive 12 output bits a pair through an AND-OR
behind the flops. ``cqe_ready`` now reaches the 18 select flops,
``out_valid``, ``taken_move`` and ``cqe_event``. In reset both gates shut
and the selects hold, so that ``cqe_data`` keeps its word through reset as
the one register kept it.

The FIFO, the skid buffer and the bank queue were compared cycle by cycle
with the modules of run 012, ports and words shown while the valid is 0
included, over four random runs of 400,000 cycles with resets in
between, in an Icarus bench of their own that is not committed. They
matched in every cycle. A deliberate error in a select register and one
in the head select were each caught within the first 1,100 cycles.

Other paths
-----------

``ctx_valid`` and ``post_valid`` reached the skid buffers' ``in_ready``,
``write_pointer`` and ``entry_valid`` through up to five gates. The skid
buffer now forms its next state for both values of ``in_valid`` from
registers alone, and ``in_valid`` picks one ahead of each register. Kept
wires hold that form through synthesis, where the pick and the reset take
two or three gates. The worst ``ctx_valid`` path holds +3.7 ps at SS in
013a and +2.0 ps in 013b (-13.4 ps in run 012); the one from
``ctx_valid[3]`` to its ``write_pointer`` is an input buffer, an AND3, an
OR3 and an inverter, +23.7 ps in 013a.

In each bank queue the head was selected by ``read_pointer``, whose bit 1
drove 286 loads through a chain of four BUFx5 (588 ps at SS) before the
context banks' write data, which also passes three hold cells. A one-hot
copy of the read index now selects the head, and the worst path into a
bank's write data holds +291.2 ps at SS in 013a and +240.8 ps in 013b
(-13.9 ps in run 012).

Clock slew
----------

013a failed the clocks check: 61.2 ps of slew at TT, over the
specification's 60 ps, on the clock pin of
``u_release.u_fifo.show_second[2]``. After the tree, the common hook
hangs each SRAM's clock pins on the nearest leaf of the register tree. The count RAM's ``rclk`` and ``wclk``, 25 fF each, went on
``clkbuf_leaf_15_clk_regs``, which then drove 60.9 fF: 47 ps of slew at its
output at TT, and 61.2 ps at the select register, a new flop on that leaf.
The sequencer's own hook, ``flow/cqe_seq/cts_post.tcl``, runs the common
one and then gives each SRAM's clock pins a BUFx12 of their own beside
their leaf, driven from the leaf's input net. The worst clock slew in
sign-off went to 37.9 ps (56.9 ps in run 012), and the clocks check
passes.

The port reference register of 013b arrives 3.6 ps later at SS than that
of 013a (235.6 against 232.0 ps), which every input port path loses. The
``post_data`` and ``rr_data`` misses grew from 16 endpoints to 47, and
``show_second[2]``, on the leaf that no longer carries the count RAM, went from
passing to -0.8 ps.

Sign-off
--------

::

    fail setup/func/SS -0.017727 ns (at least 0), post_data[121] to
         u_release.g_post[2].u_post_skid.g_entry[1].stored[37]$_DFF_P_/D;
         53 of 10386 endpoints miss, by 0.3029 ns in all
    fail hold/func/FF -0.003797 ns (at least 0), ctx_valid[3] to
         u_release.g_ctx[3].u_ctx_skid.write_pointer$_SDFFE_PN0P_/D;
         1 of 10381 endpoints miss
    SIGNOFF OPEN cqe_seq (not signed off): 26 passed; open: slack, record

The worst path at SS::

    0.9410    1.1766 v input external delay
    0.0094    1.1860 v post_data[121] (in)
    0.1247    1.3107 v hold4581/Y (HB3xp67_ASAP7_75t_R)
    0.0455    1.3562 v input470/Y (BUFx2_ASAP7_75t_L)
              1.3386   data required time
             -0.0177   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - 013a
     - 013b
   * - Setup WNS at SS
     - -24.7 ps
     - -17.3 ps
     - -17.7 ps
   * - Setup TNS at SS
     - -934 ps, 87 endpoints
     - -108 ps, 17 endpoints
     - -303 ps, 53 endpoints
   * - Worst ``cqe_ready`` setup at SS
     - -24.7 ps
     - +2.2 ps
     - -0.8 ps
   * - Worst ``cqe_data`` output setup at SS
     - +16.6 ps
     - +11.1 ps
     - +13.4 ps
   * - Worst bank write data setup at SS
     - -13.9 ps
     - +291.2 ps
     - +240.8 ps
   * - Worst ``ctx_valid`` / ``post_valid`` setup at SS
     - -13.4 / -6.9 ps
     - +3.7 / -0.7 ps
     - +2.0 / -6.6 ps
   * - Worst ``post_data`` / ``rr_data`` setup at SS
     - +6.7 / +9.8 ps
     - -17.3 / -4.3 ps
     - -17.7 / -6.8 ps
   * - Hold WNS at FF
     - -0.9 ps, ``post_valid[0]``
     - -4.1 ps, ``ctx_valid[3]``
     - -3.8 ps, ``ctx_valid[3]``
   * - Setup WNS at TT / FF
     - +27.3 / +53.8 ps
     - +54.2 / +88.1 ps
     - +58.6 / +88.1 ps
   * - Hold WNS at SS / TT
     - +27.1 / +10.4 ps
     - +19.5 / +6.3 ps
     - +17.6 / +9.3 ps
   * - Worst clock slew
     - 56.9 ps
     - 61.2 ps (TT; the specification's 60)
     - 37.9 ps
   * - Clock insertion and skew
     - 212 and 45 ps
     - 218 and 52 ps
     - 218 and 54 ps
   * - Cells at synthesis, registers
     - 19,158, 4,786
     - 16,495, 4,944
     - 16,495, 4,944
   * - Cell area
     - 3,712.4 um2
     - 3,683.3 um2
     - 3,679.7 um2
   * - Static IR drop
     - 0.53%
     - 0.53%
     - 0.53%
   * - DRC and routing violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Mutants, all / control (own draw)
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Sign-off
     - OPEN (slack, record)
     - FAIL (clocks; slack, record open)
     - OPEN (slack, record)

The 53 setup misses of 013b at SS by start point: ``post_data`` 36
(-17.7 ps), ``rr_data`` 11 (-6.8), ``post_valid`` 2 (-6.6), ``rr_valid`` 2
(-3.3), ``wack_valid`` 1 (-1.7) and ``cqe_ready`` 1 (-0.8). The paths from
the select registers and the copies to ``cqe_data`` hold +13.4 ps at SS.

The new surviving control mutant holds ``!head_live`` at 0 in the bank
queue's pop (``rtl/cqe_seq_ctx_queue.sv`` line 67), a line this run left
as it was; ``head_live`` now comes from the one-hot select. The design was
not changed for it.

Scan shift on the final layout passes on all four chains (1,610, 1,609,
1,609 and 106 flops, no errors)::

    SCAN SHIFT PASS

``make bench SIGNOFF_CORES=6`` passes at all three levels (lock, design
rules and 16 of 16 bench items each), with the figures of run 012. From
the top, ``make coverage`` gives 99.5% of lines and 98.5% of branches, and
``make mutants`` catches 30 of 30 and 19 of 20 control mutants; the one
survivor is the gate enable of ``d1_same_slot`` in the slice, as before.
``make reset-check`` passes on 6 runs at 3 levels; at the end of the
sequencer's runs ``cqe_data`` and ``fwd_data`` are unknown with their
valids at 0.

Not fixed, not checked
----------------------

The ``post_data`` and ``rr_data`` paths into the skid entries (47
endpoints, -17.7 ps) are a hold cell and the port buffer: ``hold4581``, an
HB3xp67 at the port, takes 124.7 ps at SS into 5.2 fF, and the same paths
hold only +11.5 ps at FF. The window lies between the gated entry clocks
and the port reference register, which moves by a few picoseconds from
one layout to the next (above). No RTL change shortens a path with no
logic in it; these were not worked on.

``cqe_ready`` into ``show_second[2]`` (-0.8 ps) passes two port buffers
and an AO21 and an AO32 (79 ps at SS) of the select's next-state logic,
which holds the select in reset and sets it while the FIFO is empty. The
form of the skid buffer, with the next state formed from registers and the
port picking it just ahead of the flop, would suit the select registers
as well. It was not tried.

The hold miss behind ``ctx_valid[3]`` (-3.8 ps at FF) is on a path with
+23.7 ps of setup at SS in 013a. Hold repair after global routing left it
(RSZ-0064). ``post_valid``, ``rr_valid`` and ``wack_valid`` (5 endpoints,
-6.6 ps) were not worked on.

Flat timing, ``make clock-tree``, the top on the new views, and the
slice were not run. The SRAM clock buffers are a hook of
the sequencer alone.
