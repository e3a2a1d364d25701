017 Routed slice and its first whole sign-off
=============================================

The banked slice of run 014 was taken again through the whole flow with
its post and context output registers loaded through a mux instead of a
clock gate (commit e2bb66a), and then through sign-off in both modes. It
routes without a violation, and DRC, LVS, IR drop, equivalence, gate
simulation, crossings, antennas and the grid pass. Sign-off is open on
its size, on the ports behind ``post_ready`` and on two clock pins of the
ring reset synchronizer.

Commands::

    make finish-slice FLOW_CORES=8 FLOW_WORK=$PWD/build/flow2
    make views-slice FLOW_CORES=3
    signoff run signoff/cqe_slice.toml -j 8 --out build/signoff/cqe_slice
    make scan-sim-slice SCAN_STAGE=6_final

The flow ran in a work folder of its own while run 014's layout was still
in use, and the folder was then moved to build/flow/cqe_slice. The flow is
that of commit e2bb66a. The views and the scan simulation are from the
final layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014 (global route)
     - Run 017 (sign-off)
   * - Setup at SS
     - -63.9 ps
     - -36.6 ps on 114 endpoints
   * - Hold at FF
     - -10.2 ps
     - -13.9 ps on 48 endpoints
   * - Router violations, DRC
     - 0 (detailed route)
     - 0 and 0 (22,353 markers in the 13 rules that stock blocks break)
   * - Wire
     - 612 mm
     - 605 mm
   * - Utilization, placed cells
     - 61.1% after the tree
     - 61.5%, 69,857
   * - Static IR drop
     -
     - 0.43% (3.0 mV)
   * - Clock latency, skew at SS
     -
     - 384 ps mean, 46.6 ps
   * - Scan shift, 4 chains
     -
     - pass (``SCAN SHIFT PASS``)

Sign-off's own lines::

    FAIL  size         fail cells: 61218 cells (at most 60000), buffers and ties aside; 40000 planned
    OPEN  slack        fail setup/func/SS: -0.036619 ns (at least 0), post_ready to post_data[24]$_DFFE_PP_/D;
                       114 of 28792 endpoints miss, by 2.455 ns in all
    OPEN  slack        fail hold/func/FF: -0.013904 ns (at least 0), post_ready to post_data[9]$_DFFE_PP_/D;
                       48 of 28787 endpoints miss, by 0.2421 ns in all
    OPEN  clocks       fail slew/func/TT: 112.89 ps (at most 60), u_ring_reset_sync.stage1$_DFF_P_/CLK; 2 of 14033 pins over
    OPEN  electrical   fail slew/func/FF: 11 pins over; worst g_bank[13].u_bank/_4418_/A 0.3275 ns (at most 0.32)

The structure check also listed 28 unread descriptor bits. These are the
reserved fields and ``conn[1:0]``, which only select the slice, and they now
stand under ``[[allow]]`` in signoff/cqe_slice.toml, where the check passes.

Output registers
----------------

A mux in place of the clock gate did not close the ports. ``post_ready``
now reaches the 42 load enables of the post output register through a
buffer tree. That path misses setup at SS by 36.6 ps, and its fast side
misses hold at FF by 13.9 ps, because the register's clock arrives after
the mean arrival that the port's budget counts from. Sign-off's report
lists the worst paths of each group only, so it was not read whether
``ctx_ready`` is among the 114 endpoints. The port must reach only a few flops, for example two copies of
the output register that alternate behind a select register, as the
sequencer's output FIFO does since run 013. That change is not made here.

Size
----

The banked slice has 61,218 cells besides buffers and ties, against 58,853
for the flat arrays. Per-bank synthesis builds fewer buffers (65,228 cells
in all against 67,715) and more logic cells, since each bank decodes its
own 16 slots. The bound is 1.5 times the planned 40,000.

Not run
-------

The slice's insertion delay was not measured across the hierarchy, since
the top is not routed on these views. The mutant draw of this sign-off
ran on the slice alone and passed. The top's draw of run 014 left four
survivors in the banks, which run 016 takes up.
