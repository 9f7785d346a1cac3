Wallaby-VPP verification plan
=============================

The unit is verified by one self-checking bench of ``vpp_top`` against a reference model written from the note "Wallaby-VPP interface".
The slices are tested where they stand inside the top, so every copy is exercised and ``dut.u_slice_0`` gives the slice's activity for power.
Sign-off runs the bench on the RTL, on the synthesized netlist and on the final netlist, and measures coverage and mutants on it.

Reference model
---------------

The model in ``model/`` is written in Python from the interface note and follows its arithmetic bit for bit, for both revisions.
For each voxel it gives the hit or miss of every camera, the taps, weights, samples, score, bin and bias, and the fused result.
Its self test compares the fixed-point rules with floating point and checks edge replication on a flat map of 100 at the right and bottom edges and at the corner.

.. list-table::
   :header-rows: 1

   * - model self test (``python3 model/vpp_model.py selftest``)
     - result
     - limit
   * - projection, worst error over 1,177 hits
     - 0.595 of its limit
     - 1.0
   * - bilinear sample, worst error
     - 0.500
     - 0.5
   * - fused channel against a floating-point softmax, worst error
     - 0.693
     - 1.5
   * - failures
     - 0
     - 0

The generator in ``tests/cases/`` uses the model to write the bench's camera configurations, maps, voxel segments and feature writes.
It also writes the fused result of every voxel under every configuration and map that the voxel may meet, for the base and the final revision.

Bench
-----

The bench drives ``vpp_top`` at its ports only, with the ring clock drifting across the core clock.
Its sources offer voxels, feature writes and ring packets with random gaps, and its sink drives ``fused_ready`` high, low or in random bursts.
It checks on every cycle:

- Every fused result against the expected one, in acceptance order, with exactly one result per accepted voxel.
- Around an apply, that every result matches exactly one configuration and that no voxel sees the old one after the new.
- ``fused_`` held stable until taken, and no result without a voxel outstanding.
- ``voxel_ready`` and ``feat_ready`` never high together, and ``feat_ready`` never high while a voxel is not yet fused.
- Every ring packet leaving exactly 8 ring cycles after it was taken, with the expected read data.
- ``ring_in_ready`` low from the ring cycle after an ``APPLY`` is taken until at least the eighth ring cycle after it, and for three ring cycles after a ring reset.
- ``ring_in_ready`` low during a core reset that begins while an ``APPLY`` is outstanding, from the fifth ring edge after ``rst_core_n`` falls until the pin rises, for a reset of any length.
  The ring needs up to four ring cycles to see a core reset, so ``ring_in_ready`` may still rise in them for an apply that the core completed just before the reset.
  An ``APPLY`` taken during a core reset gets no such allowance.
- ``ring_in_ready`` rising exactly once for each ``APPLY``.
  Once it is high with no apply outstanding, it must stay high until the next ``APPLY`` is taken or ``rst_ring_n`` falls, also after a core reset has caught the apply.
- After an apply disturbed by a reset, every voxel taken once ``ring_in_ready`` has risen sees either the cleared set (``fused_views`` 0) or the whole applied set.
  Every voxel that tells the two apart must see the same one until the next apply or reset.
- Every voxel fused before the first ``APPLY`` after power-on leaves with ``fused_views`` 0 and ``fused_data`` 0.
- ``voxel_ready``, ``feat_ready`` and ``fused_valid`` low from the fourth core cycle of a core reset, and ``ring_in_ready`` and ``ring_out_valid`` low from the fourth ring cycle of a ring reset.
- At most 52 core cycles from the edge at which a spaced workload voxel is taken to the edge after which ``fused_valid`` is high.

A watchdog fails the run when no port moves for 40,000 core cycles.
The SRAMs are simulated by the bench's own behavioural models, which put random data on the read port after every cycle without a read, so a design that reads late fails.

Bench runs
----------

Each run is named by its plusargs.
The bench uses all twelve runs that the sign-off command allows, with random traffic run at two seeds.

.. list-table::
   :header-rows: 1
   :widths: 18 56 12 14

   * - run
     - what it does
     - review rows
     - status
   * - ``test=workload``
     - Latency without contention over every phase of the issue slot, then a sustained stream of voxels seen by all six cameras with ``fused_ready`` high.
       Prints ``FIGURE cycles_per_voxel`` and ``FIGURE latency_cycles`` and fails above 4.0 or 52.
       Its activity gives the power figures.
     - R1, R7, R14
     - passes
   * - ``test=random,seed=1`` and ``test=random,seed=2``
     - Random traffic with equal numbers of voxels seen by zero to six cameras, random voxel gaps and ``fused_ready`` in random bursts.
     - R1
     - passes
   * - ``test=backpressure``
     - Holds ``fused_ready`` low until issue stops with at least 56 voxels held (the hit-lists full), releases it in bursts, and fills them again.
     - R1, R14
     - passes
   * - ``test=edges``
     - Voxels on every edge and corner of the image, beside them and just outside, behind the camera, at negative depth, at a disabled camera and in every depth bin.
       Then coordinates at a 1/64-pixel step, accumulators at a step of 2^-6, samples and fused channels near their rounding steps, six-view voxels whose exponent sum puts 2^26 / S close to a whole number, and random full-range matrices.
       Then, in every camera, U and V accumulators just either side of zero with full-range odd coefficients and every coordinate at 1024 or more, and W just either side of 64.
       Then three-view voxels whose exponent sum meets a radix-8 divider fault, and six-view voxels whose weights sit just above a step of the weight product.
       Last, in every camera, a voxel in each depth bin from 0 to 32 beside at least one other view, under a configuration whose 32 biases differ within each camera.
       The generator keeps a voxel only if its fused result in the final revision changes when that view takes any other entry of its camera's table or a bias of 0, or is dropped (for bin 32, when it is kept with any of them).
     - R3, R12
     - passes
   * - ``test=map,seed=3``
     - Sets ``map_load`` while voxels are still offered, writes the next map, then releases a voxel whose taps the last writes cover.
     - R2, R11
     - passes
   * - ``test=apply,seed=4``
     - Applies a new configuration in mid-traffic, then writes slice 5's matrix and applies it back to back, and reads the matrices back.
     - R6, R10
     - passes
   * - ``test=core_reset,seed=5``
     - Starts with both resets at their minimum length and 64 voxels fused before the first ``APPLY``.
       Then core resets in mid-traffic with a voxel offered in the first cycle after, and with results held at the output.
       Then an 8-cycle core reset starting in each core cycle of an apply, from the ring edge that takes the ``APPLY`` until the first offset at which the apply has completed before the reset (offsets 0 to 99), and a 60-cycle core reset at 16 offsets 5.5 core cycles apart.
       Six ``ENABLE`` writes of the opposite value wait on ``ring_in`` behind each of these ``APPLY`` writes, and two voxels that all six cameras see under the applied set read the active configuration before the next ``APPLY``.
       Last, a core reset during a map load with a feature write offered in the first cycle after.
     - R4, R5, R11, R13
     - passes
   * - ``test=ring_reset,seed=6``
     - Ring resets in mid-traffic with a ring read offered in the first cycle after, during a map load, in each of the first 12 ring cycles of an apply, and with packets in flight to every stop.
       Last, new matrix words timed to reach each slice in the ring cycles around the start of a reset, read back after it.
       A write that reaches its slice from the fourth ring edge of the reset must not land, and one that reaches it on the second or third edge may hold either value.
     - R5, R13
     - passes
   * - ``test=resets,seed=7``
     - Starts like ``test=core_reset,seed=5`` with minimum resets and voxels before the first ``APPLY``.
       Then core reset alone, ring reset alone and both together, each 8 cycles long from an arbitrary instant, in mid-traffic and during a map load.
     - R5
     - passes
   * - ``test=sweep``
     - Starts like ``test=core_reset,seed=5`` with minimum resets and voxels before the first ``APPLY``.
       Then a minimum-length reset of each kind (core, ring, both) at 112 offsets one core cycle apart after the ring edge that takes an ``APPLY``, each with a random further delay of up to 5 ns.
       The resets therefore start in every core cycle from the ``APPLY`` to the rise of ``ring_in_ready`` (99 core cycles without a reset) and a few beyond.
       Each ``APPLY`` has the six ``ENABLE`` writes of ``test=core_reset,seed=5`` behind it, and two voxels that all six cameras see read the active configuration once ``ring_in_ready`` has risen.
       Last, the same resets in each of the first 30 core cycles after a ``map_load`` change is written.
     - R11, R13
     - passes
   * - ``test=ring``
     - Every ring register, back to back and with gaps, unmapped registers, stop 6, ``REVISION`` written, ``CONTROL`` and ``STATUS``, and a packet waiting behind an ``APPLY``.
     - R5, R10
     - passes

Every run passes only when its last line is ``BENCH PASS``.

Sign-off checks on the bench
----------------------------

- Gate-level simulation.
  Every run is repeated on the synthesized netlist and on the final netlist, from three random start states and from all ones (R4).
- Mutants.
  From the first landing whose bench passes, CI runs the mutant check, in which the runs must catch 26 of 30 mutants drawn over all modules and 14 of 20 in control logic.
  A surviving mutant gets a better test and the design is never changed to remove it.
- Coverage.
  From RTL freeze, CI holds all runs together to 90% of the RTL's lines and branches.
  Exclusions each carry a reason.

The project's own simulations
-----------------------------

- Four-state reset run (``tb/vpp_reset_x_tb.sv``, ``make reset-x``).
  An Icarus simulation of the top's RTL starts with every register unknown, every data input unknown and every valid low.
  Both resets fall at time zero and rise after exactly their minimum length.
  From the fourth edge after a reset falls, every valid and ready at the top's ports and at each slice's ports must be known, and the top's valids and readies must be low until the reset pin rises.
  The run lasts 2,000 core cycles and takes about three seconds.
  The recipe then repeats it with ``+request_at_power_on``, which forces the ring's apply request flop to 1 for the first nanosecond, before the ring clock's first edge, as a flop that powers up at 1.
  The core leaves its minimum reset before the ring reset reaches that flop.
  From the end of the core reset the run offers 64 voxels at random positions, and no ``APPLY`` is ever written, so every one of them must be fused with ``fused_views`` 0 and ``fused_data`` 0, beside the checks above.
- Scan shift simulation (``flow/checks/scan_shift.py``, ``make scan-slice`` and ``make scan-top``).
  It traces every chain in the netlist from ``scan_out`` back to ``scan_in`` and holds the lengths, ends and clocks to the flow's chain reports.
  Icarus then shifts a flush pattern and at least 256 random bits through all chains at once, with ``scan_en`` and ``test_mode`` at 1 and every functional input unknown, and each output must return its input exactly one chain length later, with the chain's inversion and no unknown bit.
  Cell models are built at run time from the kit's Liberty, and the clock gate's model is written by the script.
  At the top, the six slices' outputs come from the broadcast ``scan_in``.

Status
------

The model's self test has been run and passes (figures above).

Sign-off has run the CI set of checks (lock, design, bench, coverage and mutants) on the RTL of commit f88da89 with the present bench at the default draw, on six threads.
The columns for commit c601128 come from the bench of that commit at the default draw and at seeds 2 and 3, with the mutant figures from later runs of lock, design, bench and mutants (coverage was not rerun).
All of them pass.

.. list-table::
   :header-rows: 1

   * - figure
     - f88da89, default draw
     - c601128, default draw
     - c601128, seed 2
     - c601128, seed 3
     - bar
   * - bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``bench_cycles_per_voxel``
     - 4.0
     - 4.0
     - 4.0
     - 4.0
     - 4.0 at most
   * - ``bench_latency_cycles``
     - 49
     - 49
     - 49
     - 49
     - 52 at most
   * - lines covered
     - 99.2%
     - 99.2%
     - 99.2%
     - 99.2%
     - 90%
   * - branches covered
     - 98.6%
     - 98.6%
     - 98.6%
     - 98.6%
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 19 of 20
     - 19 of 20
     - 14 of 20

The twelve runs take 13 to 20 s of simulation together, depending on the load of the machine, of which ``test=sweep`` takes 5 to 10 s and ``test=core_reset,seed=5`` 1.5 to 2.2 s.
With the Verilator build, the bench check takes 70 to 100 s of wall time on six threads of a shared machine.
At the default draw the one survivor is the broadcast mutant described under "Surviving mutants".

Final revision
~~~~~~~~~~~~~~

The final revision's configuration runs the same bench on the RTL with ``eco/final.patch`` applied (``make final-source``), and its mutants are drawn from that RTL.
Its default draw left two survivors at 49e1e00: slice 4 reading bias entry 11 for depth bin 3, and the column word of the broadcast loading in every cycle (both in the table below).
The first was a gap in the stimulus.
Over all earlier segments of the bench, a view stood beside another view in 111 of the 192 pairs of camera and bin 0 to 31 (by the model), and camera 4 reached none of bins 1 to 6 beside another view, because the edge configuration gives it far bins only.
The last segment of ``test=edges`` now covers every pair, and each of its voxels fails if the view's bias is taken from any other entry.

Both runs below are ``signoff run CONFIG -j 2 --only lock,design,bench,coverage,mutants`` on two threads, with ``lock`` not applicable in the working copy.

.. list-table::
   :header-rows: 1

   * - figure
     - final, 49e1e00
     - final, dfc4a31
     - base, dfc4a31
     - bar
   * - bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``bench_cycles_per_voxel``, ``bench_latency_cycles``
     - 4.0, 49
     - 4.0, 49
     - 4.0, 49
     - 4.0, 52 at most
   * - lines and branches covered
     - 99.3%, 98.7%
     - 99.3%, 98.7%
     - 99.2%, 98.6%
     - 90%
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - RTL simulation time of the twelve runs
     - 15.8 s
     - 17.3 s
     - 17.9 s
     - 40 s

Each run at dfc4a31 took about 19 minutes of wall time.
On the RTL of commit f88da89 the final revision passes all twelve runs of the present bench (lock, design and bench, 16.1 s of simulation), and the four-state reset run passes in both of its cases.
Coverage and mutants were not rerun for it.
The base draw's one survivor is the broadcast mutant below, as before.
Before the full runs, the bias survivor was applied by hand to a scratch copy of the final RTL (``shadow_bias`` entry 3 of the stop with ``slice_id`` 4 taken from ``bias[11]``), and ``test=edges`` (the bench built by Verilator with sign-off's options, run with ``+test=edges +period_ns=0.909``) failed there on voxel 2333, camera 4 in bin 3:

.. code-block:: text

   ERROR at 27881000 ps, core cycle 30673: voxel 2333: fused {index, views, data}
   5db9eddb22fa512cddd167668616b2ff11704, expected 5db9e50e24134ee0cb803ce233ff2c8914fad

Sign-off's own run of that mutant failed on the same line.
Gate-level runs, and the other draws (seeds 2 and 3) on the new bench, were not run.

Surviving mutants
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
   * - top broadcast, ``spine_write_valid`` stuck at 1 where it enables the column word (default draw, both revisions)
     - Equivalent at the ports of ``vpp_top``, as shown below the table. It stays a survivor because sign-off's proof cuts the slices out.
   * - final revision, slice 4 ring stop, bit 3 of the read address of bias entry 3 inverted, so bin 3 takes entry 11 (default draw)
     - Caught by ``test=edges`` since dfc4a31, whose last segment has a voxel in every depth bin of every camera with the bin's bias deciding the fused result.
   * - slice 2 ring reset synchronizer stage stuck at 1 (seed 2), slice 0 ring reset output stuck at 1 (seed 3)
     - Caught by ``test=ring_reset,seed=6``, which sends new matrix words that reach each slice in the ring cycles around the first edge of a ring reset and reads them back after it.
   * - slice 1 image coordinate, ``product_low[5]`` inverted (seed 2)
     - Equivalent, because the bit never carries into the bits that are kept.
   * - ingress ``apply_busy`` stuck at 0 (seed 2)
     - Not visible. After a ring reset the core ends an apply about 35 core cycles after it sees the request, long before ``ring_in_ready`` can rise (about 104 core cycles), and without one ``ring_in_ready`` waits for the apply to complete in the core.
       A copy of the RTL of commit f88da89 with this mutant applied by hand passes all twelve runs, the apply sweeps with ``ENABLE`` writes queued behind the ``APPLY`` included.
   * - slice 0 matrix multiply-add, ``sum_0`` bit 0 stuck at 0 (seed 3)
     - Equivalent, because clearing bit 0 of an odd accumulator never crosses a multiple of 128.
   * - softmax entry select without reset (seed 2)
     - Not visible, because the entry index travels with each sum.
   * - slice 3 sampler, view bit loaded in the wrong cycle (seed 3)
     - Not visible in the base revision, where every hit carries view-valid 1. To be rerun on the final revision.
   * - softmax reciprocal ``quintuple[2]`` stuck at 1 (seed 2), weighted-sum tree bit stuck at 0 (seed 3)
     - Caught by ``test=edges``. Its three-view voxels have exponent sums at which a wrong multiple 5S changes 2^26 // S. In its six-view voxels every view has a product e * RS whose weight drops by one when that partial-product bit is lost.

The broadcast mutant loads the column word in every cycle, where the design loads it only while a spine valid is high.
The spine word loads with every voxel or feature write that the ingress issues, and a spine valid rises with it unless the core reset clears it in that cycle.
So the two column words differ only after a core reset has cleared the valid of a loaded spine word, and only until the next voxel or feature write loads both alike.
In all those cycles every column valid and column write valid is low.
The voxel before the reset was issued at least four cycles before the cleared word, so its hold cycle (the cycle after ``bcast_valid``) lies before the difference begins.
No feature write is issued within a cycle of a voxel, because ``feat_ready`` is high only while every accepted voxel has been fused.
The interface gives ``bcast_*`` a meaning only with ``bcast_valid`` and in the cycle after it, and ``fwr_*`` only with ``fwr_valid``, so no slice input that has a meaning changes and no port of ``vpp_top`` can.
The argument rests on the top's own valids, so it holds whichever cycle each slice's reset synchronizer takes a reset in.
Sign-off's proof cuts the slices out and sees the column word as an output of the top, so it cannot close the mutant.

To check that the bench reaches the condition, a scratch copy of the final RTL (not committed) took the mutant and kept the unmutated column word beside it, counting the cycles in which they differ and those in which a slice reads the word.
All twelve runs passed.
``test=core_reset,seed=5`` loaded the spine word under reset three times and ``test=resets,seed=7`` once, and the two words differed in 1,713 column cycles, none of them a cycle in which a slice reads the word.

The slice's full sign-off run (run record "Slice from synthesis to GDS") ran the gate-level runs on the slice's synthesized and final netlists inside the top's RTL.
Every run from a random start failed at core cycle 18, when the bench took a packet on ``ring_out`` in the third ring cycle of the ring reset.
The interface leaves ``ring_out_valid`` undefined until the fourth ring cycle of a ring reset, so the fault was the bench's, and it now checks ring packets only out of reset.
The gate-level runs have not been repeated since.
The power figure of that run (81.1 mW a slice at TT on ``test=workload``) rests on the SRAMs' typical-only views and is an estimate.
The four-state reset run first failed on the RTL of commit 7b28af5: ``voxel_ready`` was unknown from core cycle 12 and ``feat_ready`` from cycle 14 to cycle 21.
At power-up the core reset ends before the ring reset has reached ``CONTROL``, and ``map_load`` passed its unknown value through the core's synchronizer.
The ring reset pin is now synchronized into the core and holds ``map_load`` clear there, and the run passes.
Each check was seen to fail on a damaged copy: the reset run on a view FIFO whose count takes no reset and on a ``ring_in_ready`` that resets to 1, and the scan simulation on two swapped SI pins, a cut chain, a flop with its scan enable tied low, a clock gate held closed, an unparsed line and a chain report from an older stitch.
Not checked: later resets and other reset orders in four states, data outputs other than the fused results of the power-on case, capture mode, and shift timing (which sign-off times).
