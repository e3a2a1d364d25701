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
  registers of a leaf, up to 70 of ``g_context_copy[1].held``, and its
  clock pins saw 76.8 ps of slew at SS. Sign-off reads 57.9 ps at TT,
  under the limit of 60 ps but with little to spare.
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
       ``g_bank[11]`` ``record_early``; hold -6.3 ps at FF on 279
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
