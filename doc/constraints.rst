Timing constraints
==================

Bamburgh-CQE is timed at three levels, the tracker slice ``cqe_slice``,
the sequencer ``cqe_seq`` and the top ``cqe_top``, each in two modes. The
functional mode ``func`` times the core clock at 850 MHz and the ring clock
at 200 MHz. The scan shift mode ``shift`` times both clocks at 100 MHz with
the scan controls held at 1. Each level and mode has one SDC file, in ps and
fF as the ASAP7 Liberty gives them.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Scan shift mode
   * - Slice
     - ``constraints/cqe_slice.func.sdc``
     - ``constraints/cqe_slice.shift.sdc``
   * - Sequencer
     - ``constraints/cqe_seq.func.sdc``
     - ``constraints/cqe_seq.shift.sdc``
   * - Top
     - ``constraints/cqe_top.func.sdc``
     - ``constraints/cqe_top.shift.sdc``

Clocks and modes
----------------

Both clocks are created on their ports and are asynchronous to each other.
The SDC never declares them as clock groups. Paths between them are bounded
instead (see Exceptions).

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``
     - 1176 ps
     - 10000 ps
     - 35 ps, 10 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 5000 ps
     - 10000 ps
     - 35 ps, 10 ps

The mode is set by case analysis on the two scan controls.

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1

With ``test_mode`` at 1 every ``cqe_clock_gate`` is held open. Note that
OpenSTA then propagates no rising edge through the ICG, so the flow's own
reports leave the gated registers untimed in shift. The sign-off times
them.

On-chip variation, drivers and loads
------------------------------------

Every cell and net delay is derated by 5% (early 0.95, late 1.05), on clock
and data paths alike. The SRAM macros ``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeregfile_128x64`` have only a typical view, so
their cell delays are derated by 10% instead (early 0.90, late 1.10). The
top sees the SRAMs only when the partitions are read flat, and derates them
only when their cells are loaded.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. The clock ports get the same driver, except when a partition's timing
view is written. ``write_timing_model`` would count the driver into every
arc of the view, which hides hold at the top. Set ``::cqe_view_sdc`` to 1
before you read the SDC for a view, and the clock ports are left undriven.

The top's SDC sets a transition limit of 320 ps on the whole design, the
same as the cells' own Liberty limit. The partitions' timing views carry no
limit on their input pins. Without this setting, the top's repair and
sign-off do not check a top wire that ends on a partition pin. In run 020
the flat run read 820 ps at the end of the wire from ``scan_in[4]`` into
``u_slice1``, and 544 partition pins were over 320 ps.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers,
through the sign-off's ``at_mean_arrival`` procedure. Before the clock
tree is built that is the clock's edge. After it, the delay refers to the
register whose latency is nearest the mean. Your flow must set
``::clock_tree_built`` to 1 and source the SDC again between clock tree
synthesis and timing repair. Sourcing it again is safe. Clocks, case
analysis, derates and port delays are replaced, and the clocks are set
propagated once the tree is built.

Partitions
~~~~~~~~~~

A port path inside a partition may take 20% of the period, including the
35 ps of setup uncertainty, so each port gives the outside 80%. That is
941 ps of the 1176 ps core period and 4000 ps of the 5000 ps ring period.
Hold at the core ports counts from the mean edge (``-min 0``), and the
top's wiring carries the 100 ps of clock skew across the hierarchy. The
ring ports keep ``-min -50``, so an input there must accept data that
changes 50 ps before the mean edge. The sequencer's ``wack_*`` and
``cqe_*`` ports take the same budget as its slice ports. The design plan (Budgets) shows how the top
shares what is left between two partitions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, min and max
     - shift, min and max
   * - Slice and sequencer core ports, slice scan chains 0 to 2
     - ``clk``
     - 0 ps, 941 ps
     - 0 ps, 5000 ps
   * - Sequencer scan chains 0 to 2
     - ``clk``
     - 0 ps, 776 ps
     - 0 ps, 5000 ps
   * - ``ring_in``, ``ring_out``, scan chain 3
     - ``ring_clk``
     - -50 ps, 4000 ps
     - 0 ps, 5000 ps

Top
~~~

The top's budgets are set by the blocks around it. Inputs and outputs of
one interface share one figure. Hold is checked with no delay outside
(``-min 0``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, max
     - shift, max
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - ``clk``
     - 530 ps
     - 5000 ps
   * - ``wack_valid``, ``wack_ready``, ``wack_data``
     - ``clk``
     - 640 ps
     - 5000 ps
   * - ``cqe_valid``, ``cqe_ready``, ``cqe_data``
     - ``clk``
     - 590 ps
     - 5000 ps
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 2000 ps
     - 5000 ps
   * - Scan chains 0 to 2, 4 to 6, 8 to 10, 12 to 14, 16 to 18 and 20
     - ``clk``
     - 588 ps
     - 5000 ps
   * - Scan chains 3, 7, 11, 15, 19 and 21
     - ``ring_clk``
     - 2500 ps
     - 5000 ps

In shift every port has half the shift period outside, on the clock of its
own domain. The scan ports carry no function in the functional mode, but
once the chains are stitched ``scan_in`` reaches the first scan flop of its
chain and ``scan_out`` comes from the last. The kit's scan flops check
``SI`` whatever the level of ``SE``, so these paths, and every shift path
between two flops, are timed in the functional mode as well. The scan ports
get half the period outside there. Before scan insertion ``scan_in`` drives
nothing and ``scan_out`` is tied to 0, and the sign-off judges neither.

Exceptions
----------

No path inside one clock is cut or given more cycles. Every path exception
covers an asynchronous input or a crossing between the two clocks, and
keeps a bound of one core period (1176 ps, the specification's longest
``set_max_delay``). Clock latency is left out of the bound.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels
     - Reason
   * - ``set_max_delay 1176`` from ``rst_n`` and ``ring_rst_n``
     - all
     - The resets are asynchronous at the port and enter a two-flop
       synchronizer in each partition and at the top. The bound keeps
       their arrival at every synchronizer within one core period.
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - all
     - A synchronizer may take a change in either of two cycles.
   * - ``set_max_delay 1176`` and ``set_false_path -hold`` from
       ``slice_id``
     - slice
     - The slice number is tied at the top and never changes. It is read
       in both clock domains.
   * - ``set_max_delay 1176`` between ``clk`` and ``ring_clk``, both ways
     - all
     - The ring node's request, its acknowledge and its core reset flag
       pass two-flop synchronizers. The access (address, write data and
       direction) and its answer (read data and status) are held while
       the other side takes them. A bound of one core period lets the
       held buses settle before the second synchronizer stage acts.
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - all
     - The clocks are asynchronous, so a hold check between them has no
       meaning.

The resets and ``slice_id`` also get an input delay of 0 on the clock of
their domain, only so that no input is left without a delay. The
``set_max_delay`` replaces the check against the edge, and no port budget
applies to them.

Case analysis sets the mode on ``scan_en`` and ``test_mode``. At the top it
also holds the reserved bits of the completion entry at 0 where they leave
``u_seq`` (``cqe_data`` bits 28 to 31, 60 to 63, 84 to 95 and 128 to 255).
The sequencer ties them inside, but its timing view has no arc for them, so
the top would otherwise count them as unconstrained outputs.

The bound between the clocks covers every path from one clock to the
other, including any crossing that has no synchronizer. The structural
crossing check of the sign-off judges that every such path is one of the
listed synchronizers or held buses.

Known limits
------------

* Sign-off has read every level's constraints on its routed layout in
  each run from 018 on, last in runs 026 (a fresh clone), 027 and 028, and
  flat timing has read the three levels together in runs 019 to 028. Their open misses are listed
  in ``signoff/pending``; flat timing passes in run 028, on the top of its
  swap stage with port margins.
* A partition's input budget assumes a ``BUFx4_ASAP7_75t_R`` driver at
  its pin, and the partition's timing view gives the top a setup and hold
  time that does not depend on the pin's slew, so only flat timing sees
  what a slow edge costs inside the partition. Run 024's top drove
  ``u_slice3``'s ``scan_in[2]`` with 264 ps, and flat setup missed by
  35.1 ps inside the slice. OpenSTA's ``set_max_transition`` takes no
  pins, so a limit on the partitions' input pins has to come from the
  flow's own repair.
* Flat timing derates the whole clock path from the clock port to a
  register behind a partition's input port, with no common path to
  credit against the port's launch reference. At the sequencer's east
  ports that is about 40 ps at FF, of which the sequencer's own run sees
  about 17 ps.
* ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
  the switch between shift and capture is not timed. The tester must
  change ``scan_en`` with the clocks stopped or at the shift rate.
* The partitions' timing views are written from the functional constraints
  only, and the top's shift mode reads them too.
* The top's limits give no functional budget for the scan ports, nor a
  driver and load for the clock, reset and scan ports in that mode. The
  top's sign-off configuration must add them, with the figures of the
  table above, ``BUFx4_ASAP7_75t_R`` and 10 fF.
