020 Every level in the frozen outline
=====================================

Both partitions and the top were built again in the outline that the
frozen RTL gives (doc/plan.rst, RTL freeze): the slice die is 164.16 x
130.41 µm, the sequencer die 40.878 x 290.25 µm and the top die
417.15 x 294.57 µm (122,880 µm², against the goal of at most 123,000).
The same run brought the first attempt at each class of the closure:
port registers hung on nets at the mean clock arrival, denser M8 and M9
straps at the top, a drop check with each partition's current spread
over its pins, and flat timing that names every driver without
parasitics. The repair stage after routing was written but does not
work yet, so no level is repaired after detailed routing.

Commands (commits 5165f66 to 9f7fadb; the partitions in a work folder of
their own and moved to build/flow once routed)::

    make route-slice FLOW_WORK=build/flow020 FLOW_CORES=8
    make route-seq FLOW_WORK=build/flow020 FLOW_CORES=8
    make finish-slice -o eco-slice FLOW_WORK=build/flow020 FLOW_CORES=6
    make views-slice -o finish-slice FLOW_WORK=build/flow020 FLOW_CORES=6
    make views-seq -o eco-seq FLOW_WORK=build/flow020 FLOW_CORES=6
    make route-top -o views-slice -o views-seq FLOW_CORES=8
    make finish-top -o eco-top -o views-slice -o views-seq FLOW_CORES=8
    signoff run signoff/cqe_slice.toml -j 6 --out build/signoff/cqe_slice
    signoff run signoff/cqe_seq.toml -j 4 --out build/signoff/cqe_seq
    make views-top -o finish-top FLOW_CORES=2
    signoff run signoff/cqe_top.toml -j 8 --out build/signoff/cqe_top
    make flat-timing MEASURE_JOBS=2
    make clock-tree MEASURE_JOBS=3
    make level-figures
    make ir-spread IR_OUT=build/ir020
    make scan-sim-slice scan-sim-seq scan-sim-top SCAN_STAGE=6_final
    make reset-check

Outline
-------

The slice keeps its 475 rows and takes the width that 54% asks, so the
top's stack in height is unchanged. The sequencer is 757 sites wide, half
a micron more than 52% asks, so that the top's easternmost VDD strap on
M9 still lies inside the top's core. Sign-off's figures of the routed
partitions:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (µm)
     - Core (µm²)
     - Placed cells
     - Utilization
   * - ``cqe_slice``
     - 164.16 x 130.41
     - 20,776.5
     - 69,647
     - 63.5% (53.96% at synthesis)
   * - ``cqe_seq``
     - 40.878 x 290.25
     - 11,154.3
     - 22,844
     - 61.3% (51.6% at synthesis)

Global routing had no overflow at either partition. Detailed routing
took 30 minutes for the slice at 8 threads, from 35,455 violations in
its first pass (34,957 in run 018) to none, and 34 minutes for the
sequencer.

Port registers and the clock tree
---------------------------------

After the tree, each port register more than 20 ps from its clock's mean
arrival at SS is hung on a net of its own branch within 40 µm that
arrives nearer the mean, or, if it is early, behind a delay buffer of its
own leaf (flow/lib/port_clock.tcl). The registers that the constraints
take as their reference are left alone, and the parasitics are estimated
before the constraints pick them.

::

    cqe_slice  balance: clk mean 398.7 ps at SS, 3 port registers moved, 16 delay buffers, worst offset before 26.0 ps
    cqe_seq    balance: clk mean 223.7 ps at SS, 1 port registers moved, 0 delay buffers, worst offset before 20.7 ps

In the slice this cleared the setup miss from ``scan_in[2]``, whose first
flop had been clocked 64 ps early, and the port skew stays within the
limit (23.4 ps at SS against 58.8 ps). It also did harm in both
partitions:

* A slice delay buffer (``BUFx2_ASAP7_75t_R``) drives all the early
  registers of a leaf, up to 13 of ``g_context_copy[1].held``, and their
  clock pins saw 76.8 ps of slew at SS. Sign-off reads at most 57.9 ps
  at TT, under the limit of 60 ps but with little to spare.
* The sequencer's ``u_regs.cqe_count[11]`` was hung on the input net of
  a leaf, an upper net of the tree whose driver stands far from the
  register, and sign-off reads 122.7 ps of clock slew at TT on its pin.

The next attempt sizes each delay buffer by its load and hangs
registers on leaf nets only.

Setup margin and hold at the ports
----------------------------------

Setup was repaired to 5 ps in each level (10 ps in the sequencer). At the
sequencer this blocked hold repair after the tree on its slice-facing
ports. Hold repair met 4,064 endpoints under its 10 ps margin and
inserted only 50 cells (RSZ-0064). On the skid buffers' control flops
behind ``ctx_valid``, the shortfall at FF was 7 to 36 ps and the setup
slack at SS 13 to 85 ps, so no delay cell fits both. A probe that
moved these flops one level up the tree found none where their own
setup and the hold of the paths they launch both had room. These ports
need either a window wider than the 235 ps that the partition owns, or
their capture flops at the reference arrival at every corner.

Sign-off of the partitions
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``cqe_slice``
     - ``cqe_seq``
   * - slack
     - OPEN: setup -56.6 ps at SS on 146 endpoints, from ``g_bank[1]``
       ``record_chain`` through the 40-load broadcast buffers into
       ``g_bank[11]`` ``record_early``; hold -6.9 ps at SS on 2 and -6.3 ps at FF on 279
       endpoints, the worst ``post_ready`` into ``post_second_valid``
     - OPEN: setup -17.6 ps at SS on 8 endpoints, ``cqe_ready`` into the
       output FIFO's ``show_first``; hold -23.4 ps at FF on 28
       endpoints, ``ctx_valid[2]`` into its skid buffer's
       ``write_pointer``
   * - clocks
     - passes: clock slew 57.9 ps at TT, port skew 23.4 ps at SS
     - FAIL: clock slew 122.7 ps at TT on ``u_regs.cqe_count[11]``
   * - electrical
     - passes: no pin over the slew limit after routing
     - FAIL: slew over 0.32 ns on 14 pins at SS and TT and 19 at FF,
       the worst ``_18484_/B1`` at 0.3724 ns (FF)
   * - ir
     - passes: 0.41% (2.86 mV) on VSS, 0.39% on VDD
     - passes: 0.53%
   * - size
     - passes: 60,806 cells against at most 180,000 (120,000 planned)
     - passes
   * - every other check
     - passes, DRC on 48 of 238 windows
     - passes

Both runs ended in SIGNOFF FAIL, the slice's only because
``signoff/pending`` still held rows for its clock and electrical checks,
which now pass. Those rows are gone, and the sequencer's new misses have
rows of their own.

The slice's setup miss is new. In run 018 the same path crossed two banks
at -2.2 ps in flat timing and passed in the slice's own run. In the
narrower core it reads -22.1 ps at global routing and -56.6 ps after
detailed routing, where the broadcast net's two buffers of 40 loads each
drive an ``AOI22x1`` input with 198 ps of slew. Repair after routing
would have sized them.

Repair after routing
--------------------

flow/lib/eco.tcl reads the routed layout with extracted parasitics,
repairs slew, clock slew at the leaves and hold, legalizes only the new
and changed cells and routes the changed nets again. On the slice of
this run it changed 550 instances and 904 nets, but the detailed router
ended its first pass with 3,643,522 violations and reported
``checkConnectivity break, net clk``. A trial on a copy of run 018's
slice ran out of memory at 25 GB. The flow's final stage therefore runs
the repair only with ``ROUTE_REPAIR=1``, and no layout of this run was
repaired.

Top
---

The top was built on the routed partitions' views of this run, with
its floorplan, tree and routing from scratch in the new outline. Global
routing had no overflow, and detailed routing ended with no violation.
The tree stage's report (``4_cts_clock_balance.rpt``, arrivals at SS
without derates, before hold repair)::

    sink                    pin earliest     mean   latest
    u_seq/clk             335.0    526.7             573.1
    u_slice0/clk          204.6    529.8             572.8
    u_slice1/clk          222.0    547.2             590.2
    top clk                        538.6    550.1    557.2

The east slices' clock pins see the edge 17.4 ps after the west ones.
In run 019 they saw it 4.4 ps before them.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

The whole run took 53 minutes at 8 threads, DRC 47 of them::

    PASS  drc          3 of 3 items passed, 3170 s   (252 of the die's 1,260 windows)
    PASS  goals        4 of 4 items passed           (die_area_um2 1.2288e+05, at most 1.23e+05)
    OPEN  slack        output_setup/func/SS: -0.024901 ns, u_slice1/scan_out[2] to scan_out[6];
                       hold/func/FF: -0.008755 ns, wack_valid to u_seq/wack_valid; 5 endpoints
    OPEN  electrical   port_buffers: 171 ports meet logic with no buffer or pad between
    SIGNOFF FAIL cqe_top (not signed off): 25 passed; failed: ir; open: slack, electrical, levels, record

The only failure is the drop check, which passes its own items (1.73%
and 1.72%) and failed because ``signoff/pending`` still held its row.
That row is gone. Slew, LVS, equivalence, gate simulation, crossings
and the clock checks pass. The east ports meet the sequencer's pins
straight across the 2.16 µm margin, where the top has no rows, so no
buffer of the top stands between. In run 019 the same item was hidden
under the electrical row of the slew misses.

Static drop
~~~~~~~~~~~

The top's grid now has M8 straps every 5.4 µm and M9 pairs every 6.25
µm, four times as dense as in run 019, with the M9 pairs still centred
on the bump points of doc/plan.rst. M8 and M9 carry no signals. The run
019 drop report showed why: sign-off's solver feeds each partition's
current in at the middle of each of its supply pin shapes, joined to one
node, and that current spread over single 1.6 µm M8 and M9 straps 21.6
and 25 µm apart. Sign-off's drop check on this layout::

    VDD  Worstcase IR drop: 1.21e-02 V   Percentage drop: 1.73 %  (u_slice3's node)
    VSS  Worstcase IR drop: 1.21e-02 V   Percentage drop: 1.72 %

against 4.06% and 3.67% in run 019 and a limit of 2%. The project's own
check (``make ir-spread``, build/ir020/report.rpt) spreads each
partition's sign-off power over its M6 supply pins and adds the
partition's own drop::

    VDD   5.89 mV  0.84%  at a supply pin of u_seq (413.242, 95.937)
    VSS   9.31 mV  1.33%  at a supply pin of u_seq (413.242, 3.753)
    u_seq     VSS  top 1.331%  own 0.531%  sum 1.862%
    u_slice3  VSS  top 0.816%  own 0.409%  sum 1.225%
    PASS: top drop within 2% and each partition's total within 3% on both rails

The check was seen to fail on a configuration with one bump column
(154.98% on VDD), on a missing database, on a configuration without
bump points and on a VDD point placed on a VSS strap.

Flat timing
-----------

``make flat-timing`` now names every driver without parasitics, checks
every net across a partition edge against its SPEF files, and fails on
anything else. The 3,433 drivers of run 019 were two classes with no
wire: outputs of the tree's dummy loads without a net, and eight SRAM
read outputs of each slice whose nets have no load. Reading a partition's
SPEF under its instance path, OpenSTA dropped the coupling at the
partition's own port nodes on 496 of 1,631 boundary nets (up to 3.2 fF on
``u_seq/ctx_ready[1]``). The sessions now read copies with that coupling
grounded. A damaged sequencer SPEF (one internal and one port net
removed) made every session fail with ``other 1, partial 1,
boundary_mismatch 1``.

::

    session         setup_wns    setup_tns   hold_wns     hold_tns  unconstrained  parasitics  result
    func_slow           -98.7      -9179.1       -6.0        -18.8              0           0  FAIL setup WNS -98.7 ps, hold WNS -6.0 ps
    func_fast            83.7          0.0      -23.5        -72.1              0           0  FAIL hold WNS -23.5 ps
    shift_slow          667.4          0.0      -13.3        -48.1           2301           0  FAIL hold WNS -13.3 ps
    shift_fast          777.4          0.0      -30.1       -499.1           2301           0  FAIL hold WNS -30.1 ps

    unannotated          3494   unconnected 3462, no_load 32, other 0, partial 0
    boundary_nets        1630   boundary_mismatch 0

The worst setup path is the functional mode's ``scan_in[4]`` into the
first flop of ``u_slice1``'s chain 0: a ``BUFx5`` of the top drives
59.8 fF of wire to the slice's pin, which arrives with 820 ps of slew and
273 ps of wire delay. The top's own sign-off times the slice by its view
and does not see that slew. Next come the slices' own -56.6 ps. Hold at
FF misses on the sequencer's ``wack_valid`` skid buffer (-23.5 ps).

Clock tree and level figures
----------------------------

``make clock-tree``::

    session                 clk_insertion  clk_spread  result
    flat_func_slow                  620.9       107.4  FAIL
    flat_func_fast                  439.5       108.6  FAIL
    cqe_slice_func_slow             431.7        70.1  PASS
    cqe_seq_func_slow               269.9        58.6  PASS

    level        sinks     min_ps     max_ps  spread_ps
    cqe_top       1335      542.9      564.4       21.4
    u_seq         4838      538.6      597.1       58.5
    u_slice0     13946      513.5      583.6       70.1
    u_slice3     13946      550.7      620.9       70.1

The latest sink is ``u_slice3``'s ``u_conn`` SRAM clock pin. The slice
alone reaches it at 431.7 ps, against 425.0 ps in run 018, and the east
slices' latest sinks come 37 ps after the west ones' (17.4 ps of it at
their clock pins before hold repair). Insertion and spread
both miss their limits, where run 019 had 3.4 ps to spare.

``make level-figures`` passes: utilization 63.5% (slice), 61.3%
(sequencer) and 82.2% (top, partitions included), SLVT 18.4%, 10.5% and
11.8%, and the four plain channels 11.664 µm.

Scan shift passes through every chain of the routed levels (slice 4 of
4, sequencer 4 of 4, the top's own 2 of 2), and the four-state reset
check passes at every level.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 018 and 019
     - Run 020
   * - Top die
     - 428.544 x 294.57 µm (126,236 µm²)
     - 417.15 x 294.57 µm (122,880 µm²)
   * - Slice setup / hold (sign-off)
     - -20.2 ps (``scan_in[2]``) / -4.6 ps at FF
     - -56.6 ps (bank to bank) / -6.9 ps at SS, -6.3 ps at FF
   * - Slice clock slew at TT, slew
     - 81.1 ps on 8 pins, 20 pins over 0.32 ns
     - 57.9 ps, none over
   * - Sequencer setup / hold (sign-off)
     - -8.9 ps / -25.2 ps at FF
     - -17.6 ps / -23.4 ps at FF
   * - Sequencer clock slew at TT, slew
     - passed, passed
     - 122.7 ps on one pin, 19 pins over 0.32 ns at FF
   * - Top output setup / hold (sign-off)
     - -6.8 ps / -5.2 ps at FF
     - -24.9 ps / -8.8 ps at FF
   * - Top slew
     - 10 pins over 0.32 ns
     - none over
   * - Top static drop (sign-off)
     - 4.06% VDD, 3.67% VSS
     - 1.73% VDD, 1.72% VSS
   * - Flat setup / hold (func)
     - -6.0 ps at SS / -20.7 ps at FF
     - -98.7 ps at SS / -23.5 ps at FF
   * - Flat drivers without parasitics
     - 3,433, not named
     - 3,494, all in two named classes
   * - Clock insertion / spread across the levels (SS)
     - 591.6 ps / 75.5 ps
     - 620.9 ps / 107.4 ps

What failed or went unchecked
-----------------------------

* The repair stage after routing did not complete on any level, so the
  slew, hold and wire-driven setup misses stand as routed.
* The port register balance moved few registers (4 in the slice and
  sequencer together, and 144 of the slice's context output registers
  behind 16 delay buffers) and
  caused the sequencer's clock slew miss.
* The setup margin of 5 and 10 ps left the sequencer's ports with less
  hold repair and did not clear its setup misses.
* The slice's bank-to-bank setup path got worse in the narrower core.
  Its cause, the two 40-load broadcast buffers, was not repaired.
* The top's east ports have no buffer of the top, which sign-off's
  electrical check now reports on its own line (171 ports).
* ``make signoff`` was not run from a fresh clone. The levels were built
  through make in a working build, with ``-o`` where a level was
  already built.
