Slice size and the choice of LANES
==================================

We synthesized ``vpp_slice`` three times from the RTL of commit 8fc2f68, once for each allowed lane count, with the project's synthesis script (clock gates inserted, ``-noabc``, LVT, RVT and SLVT allowed, SS libraries).
Each run was ``make slice-synth SLICE_REVISION=lanesN`` with ``VERILOG_TOP_PARAMS="LANES N"`` and two threads.
The counts below exclude the nine SRAM macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - clock gates
     - standard-cell area (um2)
     - cycles per voxel (all six views)
     - frame of 60,000 voxels (us)
   * - 2
     - 47,987
     - 6,284
     - 31
     - 6,138
     - 8
     - 436
   * - 3
     - 51,775
     - 6,485
     - 31
     - 6,610
     - 6
     - 327
   * - 4
     - 53,483
     - 6,655
     - 31
     - 6,871
     - 4
     - 218

We chose ``LANES = 4``.
Two lanes come nearest the estimate of 22,000 cells, but they save only 10% of the cells and double the frame time, which breaks the locked goals of 4.0 cycles per voxel and 220 us a frame.
Three lanes break them as well.

The slice is 2.2 to 2.4 times the estimate at every lane count, so the lanes are not what sets its size.
Flip-flops are about 6,300 to 6,700 of the cells, and the rest is mostly the arithmetic that every lane count needs (matrix multiply-add, reciprocal, image coordinates, bilinear weights).
These runs did not break the count down by unit.
No logic was added or removed to approach the estimate.
The standard-cell area of 6,871 um2 at four lanes is 23% above the 5,600 um2 that a 51% outline of the first cut holds, so the slice outline grows slightly (see the placement records).

The cells setting of the locked limits (44,000) is twice the requirements' estimate. Both figures are listed in signoff/pending.
