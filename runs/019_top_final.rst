019 Routed top on the final partition views
============================================

The top was built from its floorplan to GDS on the typical, slow and fast
views of run 018's routed partitions, signed off whole in both modes,
and measured across the levels with the project's own scripts: flat
timing, the clock tree from the top's ports to every flop and SRAM clock
pin, and the level figures. Every level now has a routed GDS. The top
routes without a violation, and the clock tree meets both limits across
the hierarchy: 591.6 ps of insertion and 75.5 ps of spread at SS.

Commands::

    make finish-top FLOW_CORES=8 -o views-slice -o views-seq
    signoff run signoff/cqe_top.toml -j 8 --out build/signoff/cqe_top
    make flat-timing MEASURE_JOBS=2
    make clock-tree MEASURE_JOBS=3
    make level-figures

``-o`` keeps make from visiting the partitions, whose views were written
in run 018. The layout is that of commit 9fefab4.

Clock trunk and balance
-----------------------

Three changes to the top's clock tree came before this run:

* the top's registers are balanced to the middle of the partitions'
  flops, the mean over the partitions of each one's earliest and latest
  flop, and no longer to the latest flop of all;
* the trunk buffer that feeds the top's tree is the one that brings its
  registers nearest that target without passing it, since delay can only
  be added;
* the top's clock nets are estimated on M7 and routed on M6 and M7
  (flow/cqe_top/cts_pre.tcl and route_pre.tcl).

A trial on the views of runs 017 and 018 (the top in a work folder of its
own, to its tree stage) showed each step. Balanced on the latest flop,
the top's registers came at a mean of 600.2 ps and up to 610.1 ps at SS,
and two hold cells of 241 to 270 ps on the ``desc_data`` inputs cost
setup (-35.1 ps after the tree). Balanced on the middle, their mean came
at 538.6 ps, and with the clock on M7 at 518.2 ps, where setup after the
tree was -14.4 ps. On M7 the east slices' pins see ``clk`` at 193 ps
instead of 224 ps.

The tree stage's report (``4_cts_clock_balance.rpt``, arrivals at SS
without derates, before hold repair, from the views' clock-tree paths)::

    sink                    pin earliest     mean   latest
    u_seq/clk             302.8    498.4             560.0
    u_slice0/clk          202.1    524.2             565.8
    u_slice1/clk          197.7    519.8             561.4
    top clk                        531.0    541.6    550.0
    u_seq/ring_clk        250.9    330.0             330.9
    top ring_clk                   323.1    324.2    327.2

``make clock-tree`` on the flat routed layout (``build/measure/clock``)::

    session                 clk_insertion  clk_spread  ring_clk_insertion  result
    flat_func_slow                  591.6        75.5               386.7  PASS
    flat_func_fast                  415.2        80.8               273.3  PASS
    cqe_slice_func_slow             425.0        66.3               177.4  PASS
    cqe_seq_func_slow               291.1        75.7               110.1  PASS

    level        sinks     min_ps     max_ps  spread_ps
    cqe_top       1335      537.8      563.8       25.9
    u_seq         4838      516.1      591.5       75.5
    u_slice1     13946      524.7      591.6       66.9

The latest sink is a record flop of ``u_slice1`` at 591.6 ps, 3.4 ps under
the limit, with the sequencer's ``u_ctx2`` SRAM at 591.5 ps. The shift
mode reads the same. The SDCs set no slew limit on clock paths, so the
script does not read clock slew; sign-off's clock check, which reads it
at TT, passes at the top.

Sign-off
--------

The first sign-off of this layout's predecessor (commit 3be056f) found
three faults of the flow, fixed in commit 9fefab4 before this run:

* the top's scan outputs that a partition drives straight kept their
  port's name on the net that the repeaters took the port from, so the
  written netlist joined both ends of the repeaters (loops through
  ``scan_out[4]``, ``[7]`` and ``[19]``), and the gate simulation, power
  and drop benches did not build;
* the trunk, tap, return and delay buffers of the top's clock were on no
  supply net (92 pins);
* the crossings check followed the resets into the partitions' pins,
  where each partition synchronizes them itself.

Sign-off's lines for this layout, from its first whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - OPEN: output setup -6.8 ps at SS on ``scan_out[4]`` from
       ``u_slice1/scan_out[0]``; hold -5.2 ps at FF on 3 endpoints, the
       worst ``wack_valid`` into ``u_seq/wack_valid``
   * - electrical
     - OPEN: slew over 0.32 ns on 10 pins at SS and 1 at TT and FF, the
       worst ``wire3278/A`` at 0.3501 ns (SS) and 0.3534 ns (FF), a
       repair buffer on a scan output wire
   * - ir
     - OPEN: static drop 6.06% on VDD (42.4 mV) and 3.67% on VSS (25.7
       mV) against 2%, from the 48 and 40 bump points that doc/plan.rst
       then gave; the worst node is the sequencer's, at (405.864,
       147.237) um (4.06% on VDD with the bump column added below)
   * - levels
     - OPEN: the partitions' runs are OPEN (run 018)
   * - drc
     - passes on the 258 of the die's 1,290 windows that the command
       draws (47 minutes); 143,412 markers in the 19 rules that stock
       blocks break too are not judged
   * - every other check
     - passes, among them LVS (metal traced to the cells' and
       partitions' pins), equivalence, gate simulation, crossings, the
       clock checks, routing, the grid and the mutant draw

The drop report (``ir/VDD.voltage.csv``) lists each partition as one
node at its centre, and the sequencer's node, in a strip 41 um wide at
the east edge, read the lowest voltage. The bump table of doc/plan.rst
stopped the VDD columns at 364.16 um, so no VDD bump lay within 41 um of
that strip, against the plan's rule of a bump every 50 um along both
axes. The table and signoff/cqe_top.toml now carry a ninth VDD column at
414.16 um, on the last VDD strap. The drop check alone on the same
layout (``signoff run signoff/cqe_top.toml --only ir``) then read::

    OPEN  ir           fail drop/VDD: 4.0606 % (at most 2), 28.4 mV at u_slice3 (288.792, 68.493)
                       fail drop/VSS: 3.673 % (at most 2), 25.7 mV at u_slice0 (107.352, 225.693)

The sign-off lines above are from the first whole run on this layout,
which predates that change, and ended in SIGNOFF FAIL only because
signoff/pending still held rows for checks that now pass at the top.
With those rows dropped and the bump column added, a second whole run
on the same layout (51 minutes, DRC 47 of them) gave the same slack and
slew lines and::

    OPEN  ir           fail drop/VDD: 4.0606 % (at most 2), 28.4 mV at u_slice3 (288.792, 68.493)
                       fail drop/VSS: 3.673 % (at most 2), 25.7 mV at u_slice0 (107.352, 225.693)
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN cqe_top (not signed off): 25 passed; open: ir, slack, electrical, levels, record

How the current of a hardened block is spread over its pins in this
check was not read further, and the top's grid was not changed.

Flat timing
-----------

``make flat-timing`` reads the three final netlists linked at the top,
the top's SPEF and each partition's SPEF under its instance path::

    session         setup_wns    setup_tns   hold_wns     hold_tns  unconstrained  result
    func_slow            -6.0        -40.2        1.2          0.0              0  FAIL setup WNS -6.0 ps
    func_fast           142.2          0.0      -20.7       -625.5              0  FAIL hold WNS -20.7 ps
    shift_slow          662.8          0.0       -1.5         -1.5           2301  FAIL hold WNS -1.5 ps
    shift_fast          790.9          0.0      -24.9       -983.7           2301  FAIL hold WNS -24.9 ps

Setup at SS misses on 30 endpoints, the worst ``scan_out[4]`` from the
last flop of ``u_slice1``'s chain 0 (-6.0 ps) and one path inside
``u_slice0`` between two banks' ``record_chain`` flops (-2.2 ps), which
passes in the slice's own sign-off. Hold at FF misses on 75 endpoints,
the worst ``wack_valid`` into the sequencer's write acknowledgment skid
buffer (-20.7 ps). The top's east ports reach the sequencer's pins with
no cell of the top between, and the top's sign-off, which times the
sequencer by its view, reads -5.2 ps on the same path. In shift the
same ``wack_valid`` paths are the worst at FF (-24.9 ps, 93 endpoints).
The 2,301 unconstrained endpoints in shift are the clock
gates' SE pins, which ``test_mode`` holds. Each session also reported
3,433 drivers without parasitics; which nets these are was not read.

Level figures
-------------

``make level-figures``::

    level         cells     taps     cell_um2    macro_um2     core_um2  util_pct  planned slvt_pct    limit
    cqe_slice     69756     2781      11452.0       1755.6      21496.8      61.4       54     18.5       35
    cqe_seq       22878     2350       3743.1       3089.9      11200.9      61.0       52     10.6       35
    cqe_top        5564     2923       1038.3     100473.8     123131.0      82.4        -     12.0       35

The four plain channels are 11.664 um (at most 12) and the middle strip
29.43 um. ``cqe_top_route.png`` is the flow's final report image of this
run, scaled to 480 pixels and 48 colours with ImageMagick's ``convert``.

Not run
-------

No scripted repair of the routed layouts was run, so the slew and hold
misses above stand as routed.
