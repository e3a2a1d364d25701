007 The project's own checks on bad inputs
==========================================

Each check that the project writes was run once on an input made wrong
on purpose, to show that it fails. The bad inputs were made in scratch
folders of the build machine and are not committed; this record says
how each was made.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan check, chains
     - The sequencer placed with scan, with the SI pin of one flop of
       chain 2 disconnected by an odb script
     - ``FAIL chains chain 2 stops after 4 flops without reaching
       scan_out[2]``, ``1552 of 4776 scan flops are on no chain``, exit 1
   * - Floorplan check, macros
     - The sequencer with ``u_ackcnt`` mirrored, and the slice with
       ``u_window`` turned R90
     - ``FAIL orientation u_ackcnt is MY, expected R0``, ``FAIL halo 134
       rows reach into the halo of u_ackcnt``; ``FAIL orientation
       u_window is R90, expected R0``; exit 1 in both
   * - Floorplan check, missing report
     - Run in a work folder without the synthesis report
     - ``FAIL utilization ... synth_stat.txt is missing``
   * - Four-state reset check
     - A copy of the RTL with ``out_valid <= 1'b0;`` removed from the
       reset branch of ``cqe_seq_fifo``
     - ``FAIL cqe_top, sink ready 1: cqe_valid unknown in 31 samples
       from 4.704 ns``, ``RESET CHECK FAIL``, 4 of 6 runs fail
   * - Four-state reset check, tools
     - ``iverilog`` taken off the path; a 1 s time limit; a planted
       early ``$finish``
     - ``iverilog not found`` (exit 1); ``time-out after 1 s``; ``no
       verdict line``
   * - Scan shift
     - A chain file with chain 1 one flop too long; no chain file; a
       netlist with one SI moved to the net before its flop
     - ``listed with 1558 flops and names 1557``; ``chain file ... is
       missing``; chain 3 measured 105 instead of 106 with 275 errors;
       ``SCAN SHIFT FAIL`` in each
   * - Flat timing
     - The sequencer's SPEF removed; the slice's SPEF read under the
       sequencer
     - ERROR in all four sessions (``3_place.spef is missing``; ``names
       343673 nets or pins that the netlist does not have``)
   * - Clock tree
     - The spread limit lowered to 60 ps on a routed sequencer (89.6 ps);
       a copy of the constraints with ``set_max_transition 60
       -clock_path [all_clocks]``
     - FAIL on the two slow rows; FAIL in all four sessions, since the
       script does not measure clock slew
   * - Level figures
     - The SLVT limit lowered to 10% and the channel limit to 6 um
     - FAIL on the slice's SLVT share (15.2%) and on the four channels
       (6.006 and 6.054 um)

The flat timing, clock tree and level figure scripts were developed on
the placed databases of run 003 and a routed copy of the sequencer, so
their passing rows on final data are still to come. The checks of the
sign-off command itself are not tested here.
