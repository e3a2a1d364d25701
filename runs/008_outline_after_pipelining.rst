008 Outlines derived again after pipelining
===========================================

The pipelined slice (run 005) takes 59.3% of the outline of run 004 at
synthesis, outside the floorplan check's 2% band around the specified
54%, and the slice failed detailed placement after the clock tree. The
outlines were derived again from the synthesis of the current RTL
(commit 3d508af), with the same rules as in run 004.

Lines from ``synth_stat.txt``::

    cqe_slice:  66244 1.16E+04 cells
                Chip area for module '\cqe_slice': 11597.381280
    cqe_seq:    18962 5.78E+03 cells
                Chip area for module '\cqe_seq': 5784.835260

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and macros (um2)
     - Start utilization
     - Core (um)
     - Die (um)
   * - cqe_slice
     - 11,597
     - 54.0%
     - 167.616 x 128.25
     - 169.776 x 130.41
   * - cqe_seq
     - 5,785
     - 51.6%
     - 38.88 x 288.09
     - 41.04 x 290.25
   * - cqe_top
     -
     -
     - 410.832 x 290.25
     - 415.152 x 294.57 (1.41:1)

The slice's width is a whole number of sites and M4 and M5 pitches
(0.432 um) and its height a whole number of rows. The middle strip grew
from 28.89 to 29.43 um so that the upper slice row still starts on a
multiple of 2.16 um, and the sequencer's height follows as two slices
and the strip. The west strip (18.144 um) and the channels (6.048 um)
are unchanged, so the sequencer still sits on the top's M4 and M5
tracks. The bump array of the plan lies within the new core.

The slice was placed through global placement in the new outline by the
CI target (``make early-ci``). The sequencer and the top have not been
placed in it yet, and no level has been routed in it.
