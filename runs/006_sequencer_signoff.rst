006 First routed sequencer and its sign-off run
================================================

The sequencer was taken from synthesis to GDS with scan, the clock tree
stage of run 005 and the stock routing stages, then signed off whole in
both modes. It is the first level with a full sign-off run.

Commands::

    make finish-seq FLOW_CORES=6
    make views-seq
    signoff run signoff/cqe_seq.toml -j 6

RTL of commit 8ec9102 (the skid entries open from registers). The run's
folders are kept under build/flow/archive/run009 on the build machine and
are not committed.

Verdict
-------

``SIGNOFF FAIL``: every layout check passed, and each of them failed only
on its own pending row, which was written before the level was routed
(``nothing fails under the pending row cqe_*:drc: remove the row``). The
checks with real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - slack
     - setup func SS -22.9 ps, 17 endpoints (``rr_valid[1]`` to
       ``u_ack.g_rr[1].u_rr_gate.u_icg/ENA``)
     - The reread request gates took their enable from the port's valid.
       They now open on an empty register (commit 51cf80d).
   * - slack
     - hold func FF -61.2 ps, 1,115 endpoints; SS -36.9 ps; shift FF
       -11.2 ps
     - Partition input ports, review row P1. Open.
   * - slack
     - output hold func FF -1.3 ps, 14 of 266 outputs (``fwd_data``)
     - Within the 10 ps hold margin that the flow keeps; repair stopped
       on the input ports first. Open.
   * - structure
     - 148 constant outputs
     - The completion entry's reserved fields. Listed under ``[[allow]]``
       with the reason (commit 51cf80d).
   * - electrical
     - ``scan_out[0]`` and ``scan_out[3]`` meet logic with no buffer
     - The stitch now puts a buffer on each scan output (commit 51cf80d).
   * - record
     - no row in runs/signoff.csv
     - Recorded once a run is clean enough to keep.

Figures
-------

From ``build/signoff/cqe_seq/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - -22.9 / +37.1 / +58.9 ps
   * - Setup slack, shift SS
     - +963 ps
   * - Hold slack, func SS / TT / FF
     - -36.9 / -51.9 / -61.2 ps
   * - Clock latency, skew
     - 217 ps, 41 ps
   * - Port skew
     - 16 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Static IR drop
     - 0.52% (3.7 mV), limit 1.0%
   * - Power (workload, TT)
     - 30.5 mW, of which the macros 24.4 mW
   * - Cells placed, utilization
     - 24,201, 60.5%
   * - Wire length
     - 181 mm, most on M3 (88 mm) and M5 (43 mm)

Gate-level simulation on the synthesized and final netlists, equivalence,
crossings, LVS, antenna, grid and macro checks all passed. The SRAM
timing comes from the typical-only views with a 10% derate, so slack
near the macros is an estimate.

The clock tree stage began hold repair at -91 ps with 4,141 failing
endpoints and ended at -62 ps. Every endpoint in the list of failing
hold groups is fed from an input port:

::

    failing hold at fast endpoints by register group (count, worst slack)
      u_release.g_ctx[*].u_ctx_skid.g_entry[*].stored[*]    576    -46.9
      u_release.g_post[*].u_post_skid.g_entry[*].stored[*]    336    -51.0
      u_ack.g_rr[*].stored[*]                              88    -50.7
      u_ack.u_wack_skid.g_entry[*].stored[*]               64    -42.7
      u_ack.rr_full[*]                                      4    -64.0

The skid entries are reached from the port with no logic at all, but
their clocks come through a clock gate and arrive late, so they need
more delay than the paths with logic.

Second run
----------

The sequencer was routed again with the reread gate and scan output
fixes (RTL of commit 51cf80d, in the outline before run 008) and signed
off whole. ``SIGNOFF FAIL``: 24 checks passed, among them structure,
which the listed reserved fields now satisfy.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - slack
     - setup func SS -36.0 ps, one endpoint (``cqe_ready`` to
       ``u_release.u_fifo.u_out_gate.u_icg/ENA``, a port reaching a clock
       gate's enable, as in the skid buffers); output setup -5.0 ps on
       two ``fwd_data`` bits; hold func FF -66.2 ps on 1,115 endpoints
       (review P1); output hold FF -8.2 ps on 25 ``cqe_data`` bits; shift
       hold FF -16.2 ps
   * - mutants
     - 25 of 30 caught in the sequencer's own draw, against 26
   * - electrical
     - ``scan_in[2]`` meets its first scan flop with no buffer
   * - record
     - no row yet

IR drop 0.52%, clock latency 216 ps, skew 50 ps, 0 router and 0 DRC
violations, power 30.7 mW.
