010 Hold split, routed sequencer and slice routability
=======================================================

The sequencer was routed in the outline of run 008 and signed off whole
in both modes. The slice was taken through its clock tree four times and
does not route: global routing overflows in every variant tried. The top
was placed again on placement views only and was not taken further.

Commands::

    make views-seq FLOW_CORES=4
    signoff run signoff/cqe_seq.toml -j 6
    make scan-sim-seq SCAN_STAGE=6_final
    make clock-tree CLOCK_SCOPES=cqe_seq
    make views-slice FLOW_CORES=8

The sequencer's layout is from commit 38afaa6 and its sign-off run from
commit 6c12b69, which adds only tests. The slice experiments ran in work
folders of their own with one setting changed on the ORFS command line,
as stated below; their folders are not committed.

Hold at the partition ports
---------------------------

In run 006 a partition input could change 50 ps before the mean clock
edge and settle 941 ps after it. Hold repair stopped at -61 ps on 1,115
endpoints behind the sequencer's inputs, because a hold buffer that gives
60 ps at FF takes about 130 ps at SS, more than the port path had left.
The core ports now count hold from the mean edge (``-min 0``), and the
top's wiring carries the 100 ps of skew between partitions, as the plan
(Budgets) states. Hold at FF in the sequencer's sign-off went from
-61.2 ps on 1,115 endpoints to -1.7 ps on one.

Two ports reached clock gate enables: ``cqe_ready`` the sequencer's
output register gate (setup -36 ps in run 006) and ``in_valid`` the
slice's entry gates (-21 ps at placement). The output register now loads
through a mux, behind a gate that is open out of reset so that its clock
arrives with the other gated registers, and the entry gates open from
registers alone. After the tree the output register went from -45.1 to
-21.2 ps. Run 012 found it among the sign-off misses after all (74
endpoints, -24.4 ps at SS).

Scan ports
----------

The stitch put one buffer at the last flop of a chain, and the wire from
there to ``scan_out[2]`` of the sequencer took 228 ps at SS. A buffer now
goes every 40 um on a scan port wire before the tree, and setup repair
keeps its buffers (``SKIP_BUFFER_REMOVAL``), since its buffer removal
took five of the six repeaters away again. Marking them do-not-touch
stopped hold repair on those nets instead (RSZ-3009). The chain's end
still lies 260 um from its port, so the sequencer's chains 0 to 2 take
400 ps of the 588 ps that the top leaves its scan ports in ``func``.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Slice run
     - Change
     - Setup after the tree (SS)
     - Result
   * - finish_slice_016
     - levels balanced across gates (``-balance_levels``)
     - -326.5 ps
     - the tree split into a gate tree and a register tree five delay
       buffers apart; the SRAM clock pins sat 288 ps after their leaf
   * - finish_slice_019
     - levels not balanced; SRAM leaf search passes delay buffers
     - -161.5 ps
     - global routing did not converge
   * - finish_slice_020
     - clock gates moved to their registers' centroid
     - -215.6 ps
     - global routing did not converge

The SRAM clock pins are taken off the net before the tree and hung on the
nearest leaf of the register tree after it. The leaf search walked up
through ``clkbuf_*`` cells only, so leaves behind the tree builder's
latency-balancing delay buffers never qualified, and all three of the
slice's SRAMs went on one leaf 100 to 167 um away (hold -225 ps into
``u_conn``). The search now passes any buffer, and the SRAMs sit 13 to
33 um from their leaves. Global placement had left the 556 clock gates
61 um on average from their registers; they now start the tree from
their registers' centroid.

In every slice run, hold repair after the tree found about 6,700
endpoints and inserted about 6,600 buffers, and the first detailed
placement after it failed (the second, in a wider window, passed). At FF,
2,537 of the 2,946 misses were scan links (``SI`` pins) between flops on
different clock branches, 361 were ``D`` pins and 48 SRAM pins.

Slice routability
-----------------

Overflow of finish_slice_020 at the fifth congestion iteration, summed in
17 x 13 um tiles (north at the top, ``u_frag``, ``u_window`` and
``u_conn`` at x 43 to 60, 102 to 118 and 160 to 169 um, y 87 to 129 um)::

    490   1164    370      0      0    125   2939  66327  12617   1401
   4728   1255    209    173      0    695   5595 126479  38293   3277
   2295    312    849    796     26     41   1321   4973   5022   2494
      0     53    616    843    276     64    890    593    727    306
      0     27    584    866    713    809   1591   1532    737     14
    146    105    222   1163   2207   3059   2654   2581   1001    453
    422    524   1173   3055   3384   3244   3187   2308   1346    756
   2154   2966   5431   5762   3689   3389   3409   2575   1330    335
   3215   6002   6390  10462   7005   3071   2765   1055    189      0
   1287   2823    427    132    861   1133   1078    669     63      0
   total 408164

Sixty percent of the overflow lies in the bay between ``u_window`` and
``u_conn``, which placement filled with logic that can leave only through
the bay's south mouth, and most of the rest along the south edge, where
the 256 slot records' gate trees run.

.. list-table::
   :header-rows: 1

   * - Experiment
     - Change
     - Hold buffers
     - Global routing
   * - exp_slice44
     - core 186.6 x 141.2 um, 44% at synthesis
     - 3,138
     - stopped: edge usage 2,632 over the limit of 2,600 (GRT-0229)
   * - exp_slice_grouped
     - chains ordered by clock gate, then by place
     - 605 (898 endpoints)
     - overflow 446,040 at the fifth iteration; the chains took 193 mm of
       wire against 23 mm
   * - exp_slice_packed
     - macros packed against the north-east corner with 10 um channels
     - 7,015
     - overflow 336,580 at the fifth iteration and 379,914 at the tenth;
       stopped at the eleventh

Ordering the chains by clock gate removes nine tenths of the hold
buffers, but the registers of one gate are spread over the slice, so the
chains grow eightfold. A larger outline alone does not clear the bay.
With the macros packed, the bay is gone, but the overflow moves to the
north-west corner of the open area (x 0 to 34 um, y 104 to 130 um, over
half of the total) and grows again from the fifth iteration to the tenth.

In the packed run the north-west corner holds 1,365 flops of the 256
head registers (``g_head``) and 575 clock buffers of their trees, next to
the scan port pins. Each head register has eight flops behind a clock
gate of its own, and the tree builder gives each gate a tree of two or
three buffers, whose root nets take its double-spaced rule. The slot
records (``g_record``) are built the same way. The slice's global routing
saw 3,056 clock nets.

A last experiment (exp_slice_ndr) built the tree on the placement of
finish_slice_020 with ``-apply_ndr none``, so that no clock net takes the
double-spaced rule. The overflow at the fifth congestion iteration fell
from 408,164 to 109,545, and global routing was still iterating when the
run was stopped.

The slice does not fit the routing of M2 to M6 in this outline whatever
the macro placement. The next steps are to leave the small gated
registers without a tree of their own (an ICG drives eight flops
directly) or without the double-spaced rule, to cut the hold buffers on
scan links by stitching after the tree along its leaves, and then to size
the outline from a routed utilization rather than the 54% at synthesis.

Not run
-------

The slice and the top have no routed layout, GDS or sign-off run, so
flat timing, insertion delay across the hierarchy and the top's IR drop
were not measured. The top's placement in this run used the partitions'
placement views and was not timed beyond global placement.
