001 First synthesis of the slice and the sequencer
====================================================

The first synthesis of the full RTL maps flops to DFFHQNx1 (DFFHQx4 is
excluded), with an empty adder map, ``SYNTH_ARGS = -noabc`` and
``ASAP7_USE_VT = LVT RVT SLVT`` at the slow corner. The slice ran with
``LOOKUP_ENTRIES`` at its RTL default of 32, and once more at 16 to see
how much of the slice the lookup holds.

Commands::

    make synth-slice
    make synth-seq
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/cqe_slice/config.mk \
      WORK_HOME=$PWD/build/flow/lookup16/cqe_slice LOOKUP_ENTRIES=16 NUM_CORES=4 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' synth

Counts are taken from ``synth_stat.txt`` and leave out the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT
     - Synthesis time
   * - cqe_slice, 32 entries
     - 80,883
     - 13,979
     - 585
     - 10,711
     - 17.5%
     - 10 min
   * - cqe_slice, 16 entries
     - 76,451
     - 12,747
     - 553
     - 9,996
     - 17.1%
     - 8 min
   * - cqe_seq
     - 18,487
     - 4,733
     - 66
     - 2,697
     - 9.2%
     - 1 min
   * - cqe_top, own logic
     - 4,537
     - 1,447
     - 9
     - 677
     - 10.2%
     - 0.5 min

The slice is four times its planned 20,000 cells. The lookup costs about
280 cells an entry, so the accepted range of 16 to 48 entries moves the
slice between about 76,000 and 85,000 cells and cannot bring it near the
plan. The bulk lies in the 256 slot records and their one-cycle searches.

.. list-table:: Slice flops by register group
   :header-rows: 1

   * - Registers
     - Flops
   * - Slot records (``g_record``, ``record_*``)
     - 8,448
   * - Lookup entries (``g_entry``, ``entry_*``, ``g_in_entry``)
     - 2,600
   * - Running heads (``g_head``)
     - 2,048
   * - Pipelines, queues, ring node
     - 883

The combinational part (51,000 logic cells and 15,300 buffers and
inverters) is mostly the 256-way compare and select logic of the slot
records, which the flat netlist does not name by module.

Outlines
--------

The cores follow from these areas at the starting utilizations, and the
slice's shape is chosen so that the top comes out near 1.4:1.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and macros (um2)
     - Utilization
     - Core (um)
     - Die (um)
   * - cqe_slice
     - 10,711 + 1,756
     - 54.1%
     - 175.014 x 131.76
     - 177.174 x 133.92
   * - cqe_seq
     - 2,697 + 3,090
     - 52.0%
     - 38.016 x 292.68
     - 40.176 x 294.84
   * - cqe_top
     - 677 own
     -
     - 424.524 x 294.84
     - 426.684 x 297.0

The sequencer spans the top's core height, two slice dies and the 27 um
middle strip, which leaves it 38 um wide. The top is 18 um of west strip,
two slices with two 6 um channels, and the sequencer.

Scan will add 11 to 13% of cell area after these outlines were fixed.
