004 Slice at 16 lookup entries, outlines derived again
======================================================

``LOOKUP_ENTRIES`` was set to 16, the end of the accepted range nearest
the planned 20,000 cells, and the slice RTL of commit 0241db9 was
synthesized with the committed flow settings. The accepted range cannot
bring the slice near 20,000 cells (run 001), so the planned size is
corrected to the measured one rather than padded or cut.

Command::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/cqe_slice/config.mk \
      WORK_HOME=$PWD/build/synth16 NUM_CORES=4 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' synth

Lines from ``synth_stat.txt``::

    58154 1.05E+04 cells
    12786 3.73E+03   DFFHQNx1_ASAP7_75t_L
      553  145.129   ICGx1_ASAP7_75t_R
    Chip area for module '\cqe_slice': 10524.541140

The chip area includes the three macros (1,756 um2), so the standard
cells take 8,806 um2 (the floorplan check's sum of the cell lines).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (32 entries, first RTL)
     - Run 004 (16 entries, commit 0241db9)
   * - Cells, macros included
     - 80,883
     - 58,154
   * - Buffers, inverters and ties
     -
     - 7,813
   * - Flops
     - 13,979
     - 12,786
   * - Standard-cell area (um2)
     - 10,711
     - 8,806
   * - SLVT share of cells
     - 17.5%
     - 21.4%

The size check allows 1.5 times the limits' 40,000 cells, buffers and
ties aside, so the slice now fits it with about 10,000 cells to spare.

Outlines
--------

Against the outline of run 003 this slice gives 48.9% at synthesis, and
a first attempt that read the chip area (macros included) as the cell
area gave 46.4% in the CI floorplan check, so every outline was derived
again from the cell lines. The middle strip grew from 27 to 28.89 um,
near the 28 um that the track count asks for, so that the upper slice row
starts on a multiple of 2.16 um (rows and M4 tracks), and the west strip
became 18.144 um to keep the sequencer on the top's M4 and M5 tracks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and macros (um2)
     - Core (um)
     - Utilization
     - Die (um)
   * - cqe_slice
     - 8,806 + 1,756
     - 159.84 x 122.31
     - 54.0%
     - 162.0 x 124.47
   * - cqe_seq
     - 2,761 + 3,090
     - 40.824 x 275.67
     - 52.0%
     - 42.984 x 277.83
   * - cqe_top
     - 677 own
     - 397.224 x 277.83
     -
     - 401.544 x 282.15 (1.42:1)

The CI target ``make ci-flow``, from a fresh clone, took the slice
through global placement in the new outline in 19 minutes. Its flow
checks, the floorplan check and the early sign-off checks of the slice
and the sequencer passed::

    PASS  utilization            54.0% at synthesis (8806 um2 cells, 1756 um2 macros, 19550 um2 core), target 54%
    PASS  pin side               337 ports on their stated edges
    check_floorplan: cqe_slice passed

Not run: no level has been detail-placed or timed in these outlines yet,
so the placed figures of run 003 belong to the previous outline and RTL.
