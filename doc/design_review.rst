Wallaby-VPP design review
=========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it and recomputing its budgets.
Findings R1 to R9 came from that review and were fixed in the plan.
A second pass over the revised plan found R10 to R14, which are fixed in the interface note and the RTL.

Each row gives the failing case, its severity, the fix and the test or run that covers it.
Bench runs are named by their plusargs, as the sign-off reports them.
All twelve bench runs pass under sign-off on the RTL of commit 97cbb13.
A run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every voxel seen by all six cameras and one voxel issued a cycle, about 22 hits are written on consecutive cycles into the single-port hit-list and the sampler cannot read.
       The loop settles near 5 cycles a voxel (about 270 us a frame), and giving reads priority drops a hit, after which the top waits forever.
     - high
     - Issue at most one voxel every ``16 / LANES`` cycles.
       Writes take priority and the sampler reads in any cycle without one.
       ``full_flag`` at 56 entries, from the voxels in flight behind the issue point.
     - Bench run ``test=workload`` (``cycles_per_voxel`` at most 4.0).
       Bench run ``test=backpressure``, which holds ``fused_ready`` low until issue stops with at least 56 voxels held, then releases it.
   * - R2
     - The last voxel of a frame waits deep in a hit-list when the next frame's write to one of its taps arrives and is written first, so the fused result mixes two maps.
     - high
     - A fence at the top holds ``feat_ready`` low while any accepted voxel is not fused, and holds issue while any accepted feature write is not yet written.
     - Bench run ``test=map,seed=3``, which offers the next map while voxels are still taken and a voxel right after the last write.
   * - R3
     - Taps at column 63 or row 31 wrap to column 0 or row 0 (u = 63.5 reads (0, r) with half the weight), which touches about 4.6% of the map.
       Clamping instead would put two taps in one bank.
     - medium
     - Edge replication, revised by R12.
       Negative coordinates are rejected before the floor.
     - Bench run ``test=edges``, with voxels on the right and bottom edges, at the corner and beside them.
   * - R4
     - Clock-gated registers never see the synchronous reset, so the view FIFO's pointers start at random and the top pops stale entries and locks up.
       In a four-state run they stay unknown.
     - high
     - The domain's reset is part of every clock gate's enable.
     - Sign-off gate-level runs of every bench run from three random starts and from all ones (not yet run).
       Four-state reset run, in which no control output is unknown after reset (``make reset-x``).
   * - R5
     - The ring takes packets while its stops are in reset, so a write in the first ring cycle after ``rst_ring_n`` rises is dropped without a sign.
       Slices also leave reset on different cycles.
     - high
     - ``ring_in_ready`` is a register at the top, low until a live bit passed along the ring shows every stop out of reset.
     - Bench runs ``test=ring_reset,seed=6`` (ring read offered in the first cycle after the reset), ``test=ring`` (read offered from power-up), ``test=core_reset,seed=5`` and ``test=resets,seed=7``.
   * - R6
     - An apply reaches slice 0 about 27 core cycles before slice 5, so voxels in between are fused across old and new matrices.
       In the final revision the bias was to be read after the queue, up to 252 cycles after binning.
     - medium
     - One apply request at the top, synchronized once and sent down the broadcast as a marker that each stage obeys as it passes.
       Shadow writes refused until the core reports the apply done.
       Bin, bias and drop decided at the reject stage and stored in the hit-list entry.
     - Bench run ``test=apply,seed=4``, in which every result must match the model under exactly one configuration.
   * - R7
     - A three-cycle weighted sum needs 96 multipliers at once, about 14,000 to 29,000 cells, beyond the top's 16,000.
     - medium
     - Fusion at the slice rate, four channels a cycle with 24 multipliers.
     - First synthesis of the top, with its cell count in the run table (planned).
       Bench run ``test=workload`` (``latency_cycles`` at most 52).
   * - R8
     - Fed along its whole M6 straps, the slice's IR run misses the drop between the top's M7 crossings (about 0.8% at 50 um), so both levels can pass while the rail drops near 4%.
     - medium
     - Top M7 straps at most 20 um apart on a pitch that divides the slice pitch.
       The slice's IR run is fed only at those crossings.
     - Sign-off ``ir`` at both levels with those sources, and the sum of the two drops in the README (planned).
   * - R9
     - A first-cut slice of 168 um cannot hold eight 16.72 um macros with four 10 um channels (174 um).
     - medium
     - First cut 176 x 147 um and die 548 x 334 um, with the outline fixed from the first synthesis.
     - The project's floorplan check in CI: macros inside the core, channel widths, pin sides (planned).
   * - R10
     - Software writes slice 5's matrix and then ``APPLY`` back to back.
       The apply was taken at the head stop and reached the core while the matrix words were still travelling round the ring, so slice 5 projected voxels after the marker with a part-written matrix.
     - high
     - The apply is taken at the ring's tail after slice 5, behind every earlier write.
       ``ring_in_ready`` is low from the acceptance of the ``APPLY`` write until the core reports itself idle after the acknowledge.
     - Bench run ``test=apply,seed=4``, whose second part writes slice 5's matrix and applies it back to back.
       Bench run ``test=ring`` (a packet waiting behind an ``APPLY``).
   * - R11
     - The fence lowered ``feat_ready`` only while a voxel was in flight.
       When a pass paused between two voxels, the next frame's words were written, and the rest of the pass sampled a mixed map.
     - high
     - ``CONTROL.map_load``, set by software between passes.
       ``voxel_ready`` is low while it is set, and ``feat_ready`` may rise only while it is set and every accepted voxel is fused.
       ``feat_ready`` is low while it is clear.
     - Bench run ``test=map,seed=3`` (map offered in mid-pass, fence voxel after the last write).
       Bench runs ``test=core_reset,seed=5`` and ``test=sweep`` (resets during a map load and on every cycle of a ``map_load`` change).
   * - R12
     - Forcing the weight of the tap beyond the edge to zero loses that share of the weight and darkens the edge.
       At u = 63.75 on a flat map of 100 the sample is 25 instead of 100.
     - medium
     - The fraction is forced to 0 at column 63 and at row 31 before the weights are formed, so the edge tap takes the full weight.
     - Bench run ``test=edges`` (u = 63.75, right and bottom edges, corner).
       The reference model's self test, which checks the flat map of 100 at both edges and the corner.
   * - R13
     - A ring reset during an apply reset the shadow registers or opened their clock gates while the core was still copying them behind the marker, so the active matrices took part-reset values.
     - high
     - Shadow data registers have no reset and no forced gate opening.
       After a ring reset ``ring_in_ready`` stays low until the core reports no apply in flight.
     - Bench run ``test=ring_reset,seed=6`` (a ring reset in each of the first 12 ring cycles of an apply).
       Bench run ``test=sweep`` (a reset of each kind on every core cycle of an apply).
   * - R14
     - With the samples held in the return registers until the weighted sum has read them, a return register is busy for about 11 cycles a voxel.
       Fusion then takes one voxel every 11 cycles, about 600 us a frame.
     - high
     - A sample buffer per view between the return registers and the weighted sum, counted in the top's cells and spine.
       The review asked for four entries, and the retimed fusion needs exactly three, which the specification derives.
     - Bench run ``test=workload`` (``cycles_per_voxel`` at most 4.0).
       Bench run ``test=backpressure``.

The whole-plan question that the first review left open was whether 51% utilization is reachable.
The review estimated a placeable area near 11,000 um2 beside the macro row, which 51% fills only with about 5,600 um2 of standard cells, and the specification derives 11,470 um2 and 5,700 um2 for the first-cut outline.
The first synthesis decides it, and the specification states what follows either way.
