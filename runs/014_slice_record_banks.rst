014 Slot records in banks, first routed slice
=============================================

Run 011 found that the slice could not route on M2 to M6 with its 256 slot
records and running heads in flat arrays. The records now sit in 16 banks
(``cqe_slice_bank``) that decode, compare and select their own 16 slots and
pass one result of each read onward. Synthesis keeps each bank a module of
its own. The slice then asks global routing for 35% of the resource at
placement instead of 88%, and it routed in its run-008 outline with no
violation left after four rounds of detailed routing.

Commands::

    make synth-slice FLOW_CORES=8
    make route-demand-slice DEMAND_STAGE=3_place FLOW_CORES=2
    make finish-slice FLOW_CORES=8

The RTL is that of commit 169fbab and the flow that of commit cbe656f. The
flow was stopped after routing and fill, because a later RTL change (the
output registers, below) made make start the slice again from synthesis.
The routed database is kept in the uncommitted work folder
build/flow/cqe_slice_run014 (5_route.odb). Its final report, GDS and
sign-off were not run. Run 017 takes the slice through them.

Banks
-----

Each bank holds 16 slot records and the running heads of 16 connections
(bank b has slots and connections 16b to 16b + 15). It takes its own upper
line and the 16 shared lower lines of every slot or connection number
that the stages decode, and returns its share of each read (descriptor
stage zero, forward stage one, the candidate's head, the posted status,
the picked record) and of the chain search, which the slice ORs over the
banks. A group of 16 slots of the pick stages is a bank, so stage B picks
inside the bank that stage A chose. The 12 bench runs, the four-state
reset check, coverage (99.5% of lines, 98.4% of branches) and the mutant
draw pass on the new RTL. The draw left four survivors in the banks and
two control survivors, listed in signoff/pending and taken up in run 016.

.. list-table::
   :header-rows: 1

   * - Slice
     - Cells at synthesis
     - Area at synthesis (um2)
     - Estimated wire at placement
     - Demand at placement
     - Overflow
   * - flat arrays (run 011)
     - 67,715
     - 11,676
     - 1,571 mm
     - 88.0%
     - 165,768
   * - 16 banks
     - 65,532
     - 11,236
     - 648 mm
     - 34.7%
     - 0

The estimate by original driver at placement now reads::

    unnamed logic                         283,104 um  43.7%
    g_bank[*].u_bank/g_record[*].value[*]  33,805 um   5.2%
    g_bank[*].u_bank/g_record[*].u_gate    23,998 um   3.7%
    port scan_en                           18,756 um   2.9%
    g_bank[*].u_bank/pick_held[*]          17,200 um   2.7%

The record outputs fell from 337 mm to 34 mm and the pick vector from
113 mm to 17 mm.

Scan links across clock gates
-----------------------------

The first tree of the banked slice needed 7,636 hold buffers (7,952
endpoints below the 10 ps margin at FF). Before hold repair, 1,859 of the
2,307 misses without margin were scan links, because the serpentine chain
passed from the flops of one clock gate to those of another at almost
every step (9,594 of 14,019 links joined flops on different clock nets).
The stitch now takes the flops of one gated net as a unit, orders the
units by their centres and keeps flops on a clock's own net single
(flow/lib/scan_stitch.tcl). Links across clock nets fell to 1,224, and the
chains grew from about 7 mm to about 21 mm each.

In the layout flow ``scan_en`` and ``test_mode`` into ``ring_clk`` flops met
the clock-to-clock bound, which ignores the capture clock's latency, and
missed by 70 ps. Post-route repair spent most of its effort there. The
slice's functional constraints now bound these two ports as their ``clk``
paths are bounded, in the layout flow only.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints (10 ps margin)
     - Hold buffers
     - Utilization
     - Global route demand
     - Wire at global route
   * - first tree, serpentine chains
     - 7,952
     - 7,636
     - 63.8%
     - 37.5%
     - 724 mm
   * - chains by clock gate
     - 1,546
     - 1,217
     - 61.1%
     - 39.7%
     - 755 mm

Routing
-------

Global routing had no overflow. Detailed routing left 35,429 violations
after its first round, 5,842 after the second and none after the fourth,
in about 35 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 612242 um.
    Total number of vias = 951895.

After global routing the flow's own report at SS read setup -63.9 ps and
hold -10.2 ps at FF::

    failing setup endpoints by register group (count, worst slack)
      g_bank[*].u_bank                                     10    -18.6
      g_in_entry[*].value[*]                                9     -7.2
      in_entry_valid[*]                                     2    -17.0
      u_context_gate.u_icg                                  1    -63.9
      u_post_gate.u_icg                                     1    -36.4

``ctx_ready`` and ``post_ready`` reached the clock gates of the context and
post output registers. A gate's clock pin is about 100 ps ahead of its
registers, while the port's budget counts from the mean arrival of the
registers, and the gate adds 63 ps of setup. Both output registers now
load through a mux (commit e2bb66a), and run 017 takes that RTL through
the flow.

Not run
-------

The final report, GDS, views, scan shift simulation and sign-off of this
layout. The insertion delay at SS reads about 345 ps from the slice's
clock pin at the tree stage, with the tree builder's delay buffers on the
register tree. It was not measured on the routed layout.
