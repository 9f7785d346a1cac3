Wallaby-VPP specification
=========================

Wallaby-VPP is the voxel projection and view-fusion unit of the camera-lidar SoC.
It projects every lidar voxel into six cameras, samples each camera's feature map where the voxel lands, scores each view against the voxel's lidar query and returns one fused feature vector per voxel, in the order the voxels were taken.
It is built in ASAP7 for a 1.1 GHz core clock, in two levels.
The slice ``vpp_slice`` is one hardened partition placed six times as ``u_slice_0`` to ``u_slice_5``, and slice ``n`` serves camera ``n``.
The top ``vpp_top`` holds the spine logic and the six slices.

Ports, registers, reset rules and the arithmetic are fixed bit for bit in the note "Wallaby-VPP interface".
This note gives the structure behind them and derives the sizes and margins.
Figures marked derived come from reading the RTL and the macro views, and figures marked planned are first cuts that a run must still confirm.

Data flow
---------

- The top takes a voxel into a two-entry skid buffer at the west edge and issues it once to all six slices over a broadcast of equal depth.
- Every slice projects the voxel centre through its camera's 3x4 matrix, divides by depth and decides hit or miss exactly 14 cycles after the broadcast reaches its pins.
  The six hit bits return to the top, which queues the view mask with the voxel index in the view FIFO.
- A hit is written to the slice's 64-entry hit-list with its query, index, tap position and fractions.
  The sampler reads all four taps from the feature map in one cycle and forms the bilinear sample and the query product in ``LANES`` lanes.
- The slice returns the 16 samples, the score and a view-valid bit on ``res_``.
  The top waits for a result from every slice in the mask, takes the softmax over the scores and sums the weighted samples, four channels a cycle, into ``fused_``.
- Feature words are broadcast along the same spine with their camera number, and only the slice of that camera writes them.
- Camera matrices, enables and control sit in shadow registers on the register ring, which runs on ``clk_ring``.

Projection never stalls.
Only issue and ``voxel_ready`` wait on the flags of the hit-lists and the view FIFO, so every stage from the broadcast to the hit-list write runs at a fixed depth.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - logic
   * - ``clk_core``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - voxel, feature and fused streams, every datapath, hit-lists and feature maps
   * - ``clk_ring``
     - 200 MHz (5.0 ns), asynchronous
     - 100 MHz
     - ring stops, shadow registers, ``CONTROL`` and the ring side of the apply

Every crossing goes through the two-flop wrapper ``vpp_sync`` or is qualified by one:

- ``CONTROL.map_load`` and the apply request enter the core through ``vpp_sync`` in the top.
  Both are held clear in the core while the ring reset pin, synchronized into the core the same way, is low.
- The core's view of ``map_load`` and its apply busy, acknowledge and idle flags return to the ring through ``vpp_sync`` in the top's ring stop.
- The shadow matrix, enable and bias are sampled by the core without a synchronizer, only as the apply marker passes.
  They cannot change then, because ``ring_in_ready`` is low from the acceptance of the ``APPLY`` write until the core reports itself idle after its acknowledge, and a shadow register changes only by a ring write.
  The core acknowledges 24 cycles after it issues the marker, and the last copy (``ENABLE``, 13 cycles after the marker reaches the slice pins) falls about eight cycles before that (derived).

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins.
Each is synchronized by ``vpp_reset_sync`` (three stages) inside the top and inside every slice, so a slice stands alone as a partition, and acts synchronously after that because the scan flops of ASAP7 have no asynchronous reset.
What each reset clears and keeps, alone or together, is listed under "Clocks and resets" in the interface note.
Either reset may be asserted alone, both may be asserted together in any order, and both clocks must run throughout a reset.

The minimum length is 8 cycles of the reset's own clock (7.3 ns for the core, 40 ns for the ring).
Within its own domain a reset needs only three of them:

- The pin is sampled by the first synchronizer stage, so up to one cycle can be lost at assertion and one at release.
- The synchronizers of the top and of the six slices may resolve one cycle apart.
- Every register with a reset clears in one cycle of reset.
  The reset is folded into each clock gate's enable, so gates open in that same cycle.
- No pipeline needs more than that one cycle, because every valid bit and pointer has its own reset and data registers behind them are never read without a valid bit.
- The ring's live bits clear in the same cycle at every stop, so no stale live bit survives to raise ``ring_in_ready`` early.

The apply handshake crosses both domains, so a count of the core's own cycles does not cover it.
The synchronizers between the domains carry no reset and keep sampling through a reset on either side.
When the core raises its acknowledge, the ring drops its request at the third ring edge after it, and the core sees the drop two or three core cycles later.
With the 5 ns ring clock that round trip takes 11 to 18 ns, while a minimum core reset lasts 7.3 ns.
A core reset can therefore begin and end within one round trip, and the core can leave it still seeing a request that the ring has already dropped.
The handshake is built so that its outcome does not depend on the length of a core reset:

- The core reports busy, acknowledge and idle to the ring.
  Idle is set only out of reset, in the idle state, with the synchronized request low, so it is low during a core reset and while an apply is under way in the core.
- The ring drops its request when it sees the acknowledge, and takes the apply as complete only when it then sees the acknowledge low and the core idle.
  It takes no packet from the acceptance of the ``APPLY`` write until then, so no shadow register changes.

A core reset of any length at any cycle of an apply therefore ends in one of two ways.
If the core leaves reset while it still sees the request, whether or not the ring has dropped it meanwhile, it runs the apply again with the same shadow values, and every slice holds the whole applied set.
This also covers a reset that ends before the core had seen the request at all.
If the core leaves reset seeing the request low, it goes idle without running the apply, and the reset has disabled every camera.
Either way the ring sees the core idle only after that, so ``ring_in_ready`` rises once for the ``APPLY``.
An apply that the core completes around the fall of ``rst_core_n`` can still be complete for the ring.
The core's idle flag falls at the fourth core edge after ``rst_core_n`` falls (3.6 ns at most), the ring's synchronizer takes the change by the second ring edge, and ``ring_in_ready`` can rise at the third ring edge after the fall at the latest.
A synchronizer that takes the pin or the flag one edge late, with the crossing's bound of 0.909 ns, can move that to the fourth.

A ring reset clears the ring's request, its record of the acknowledge and its pending apply.
The core masks its synchronized request with the ring reset pin, so it stops seeing the request two or three core cycles after ``rst_ring_n`` falls.
An apply that the core has started completes, because the shadow registers have no reset and hold still, and an apply whose request the core had not yet taken is lost, so software writes ``APPLY`` again.
After a ring reset ``ring_in_ready`` also waits for the core's busy flag to fall.
In every case ``ring_in_ready`` stays low until the core reports no apply in flight.

The ring reset's minimum length covers the mask.
The request flop clears at the fourth ring edge after ``rst_ring_n`` falls (the fifth if the synchronizer takes the pin late), so a reset of 8 ring cycles holds it clear for at least three ring cycles before the pin rises.
The mask lifts two or three core cycles after the pin rises, and by then the core's request synchronizer has long shown the cleared flop.

At power-on both reset pins are low from the start.
The ring's request flop is unknown until the ring reset clears it at the fourth ring edge (20 ns), and a minimum core reset can end well before that.
The core's mask is low from its second core edge, inside the core's own reset, so nothing from the flop reaches the apply state machine before the ring reset has acted, and no apply runs at power-on.

No port takes a transfer while the logic behind it is in reset:

- ``voxel_ready``, ``feat_ready`` and ``ring_in_ready`` are registers that reset low.
- The top issues nothing until every slice's ``full_flag`` is low.
  Both the flag and the top's copy of their OR reset to 1, so a slice still in reset holds issue.
- ``feat_ready`` waits for the same flags, so it stays low until every slice is out of reset.
- ``ring_in_ready`` waits for the live bit, which a stop passes on only when it is out of reset and its predecessor's live bit is set.

Modes, scan and clock gating
----------------------------

There are two modes, ``func`` and ``shift``.
In ``shift`` both clocks run at 100 MHz, ``scan_en`` is 1 and ``test_mode`` is 1.
Capture is timed in ``func`` and is not a mode of its own.

``test_mode`` bypasses every reset synchronizer, so the reset pins act directly under tester control, and holds every clock gate open.

Scan is full.
Every flop but the first stage of each reset synchronizer is on a chain, and chains never mix the two clock domains.

.. list-table::
   :header-rows: 1

   * - chains
     - count
     - ``clk_core``
     - ``clk_ring``
     - ports at the top
   * - slice
     - 8 in each slice
     - 0 to 6
     - 7
     - ``scan_in[7:0]`` broadcast to all six slices, ``scan_out_0`` to ``scan_out_5`` one per slice
   * - top
     - 4
     - 0 to 2
     - 3
     - ``scan_top_in[3:0]``, ``scan_top_out[3:0]``

Because the six slices are identical, one set of inputs loads all of them and a tester compares the six responses.
Chains are stitched in the layout, where the plain flops become scan flops.
Until then every scan output is driven low.
At both levels the chains are stitched by location after placement and again after the clock tree is built, leaf net by leaf net, so that neighbours on a chain share their clock up to the last buffer and few shift paths need hold buffers.
The slice's chains keep their flops and lengths in that second stitch.
In the first slice placement (``make slice-place``, report ``slice_scan_chains.rpt``) the seven core chains hold 910 or 911 flops and the ring chain 277, so a full load takes 911 shift cycles.

Clock gates are inserted by Yosys in synthesis as ``ICGx1`` cells, one per bank of four or more registers that share an enable.
RTL registers are written with a synchronous reset ahead of the enable, so the reset becomes part of each enable and opens the gate of every bank it clears.
Synthesis connects the test enable of every gate to ``test_mode``, so every gate is open in the shift mode.

A gate's clock pin is reached ahead of the registers behind it, while the slice's port budgets count from the registers' mean clock arrival.
An input port that drives a gate's enable therefore loses that lead from its budget, so the broadcast and feature write inputs are kept off every enable:

- ``bcast_valid`` reaches the query and index buffer only through ``valid_pipe[1]``, so the buffer is written a cycle after the voxel (see "Queues and their margins").
- The feature write register loads ``fwr_addr`` and ``fwr_data`` in every cycle, and only ``write_valid`` (``fwr_valid`` for this camera, registered) qualifies it.

These inputs still reach an enable:

- ``res_ready`` opens the gates of the result output register and the result buffer, because the output register of a valid/ready port advances in the cycle of the transfer.
- ``ring_in_valid`` and the stop, write and address fields of ``ring_in_data`` select the shadow register that a ring write loads, within a ring cycle.
- ``slice_id`` takes part in the same decode, and it is tied per instance.
- ``rst_ring_n`` and ``test_mode`` reach the same gates only through the test bypass of the ring reset synchronizer, which is off in the functional mode.

At the top, ``fused_ready`` opens the gates of the output register and of the hold register behind it, for the same reason as ``res_ready``.
The final revision's top keeps these two registers off clock gates, with a multiplexer ahead of each flop, because the final slice's longer clock tree moves the top's mean clock arrival, from which the port budgets count, 57 ps later, and the gates' lead then no longer fits in the budget of ``fused_ready`` (final revision record, The final top on the signed-off final slice).

Pipeline
--------

Each row counts registers on the path, starting with the one that the edge taking the voxel loads.
The stage counts are derived from the RTL, in which the top wires each column stage straight to the slice pins and ``res_`` straight to the return registers.

.. list-table::
   :header-rows: 1

   * - step
     - level
     - registers
     - registers so far
   * - skid buffer entry
     - top
     - 1
     - 1
   * - issue register
     - top
     - 1
     - 2
   * - spine stage, column stage (``bcast_`` at the slice pins)
     - top
     - 2
     - 4
   * - ingress register
     - slice
     - 1
     - 5
   * - 3x4 multiply-add
     - slice
     - 4
     - 9
   * - depth normalization and radix-4 reciprocal
     - slice
     - 5
     - 14
   * - image coordinates
     - slice
     - 3
     - 17
   * - hit decision (``hit_`` at the slice pins)
     - slice
     - 1
     - 18
   * - hit-list write and bypass read to the head register
     - slice
     - 2
     - 20
   * - feature read: macro, bank mux, parity swap
     - slice
     - 3
     - 23
   * - lane: tap products, pair sums, rounding, query product
     - slice
     - 4
     - 27
   * - three further channel groups
     - slice
     - 3
     - 30
   * - group sum, score sum
     - slice
     - 2
     - 32
   * - result register (``res_valid``)
     - slice
     - 1
     - 33
   * - return register, largest score
     - top
     - 2
     - 35
   * - softmax: distances, exponents, sum, reciprocal (4), weight products, weights
     - top
     - 9
     - 44
   * - weighted sum: partial products, sum of views, three further groups, output register
     - top
     - 6
     - 50

.. list-table::
   :header-rows: 1

   * - segment
     - budget (registers)
     - derived (registers)
   * - acceptance to ``bcast_`` at the slice pins
     - 4
     - 4
   * - slice ``bcast_`` to ``res_valid``
     - 29
     - 29
   * - ``res_valid`` to ``fused_valid`` (return 2, softmax 9, weighted sum 6)
     - 17
     - 17
   * - acceptance to ``fused_valid``
     - 50
     - 50

There are 50 registers on the path from the voxel pins to ``fused_valid``, and the first of them (the skid buffer entry) is loaded by the edge that takes the voxel.
A voxel taken at edge ``t`` therefore has ``fused_valid`` high after edge ``t + 49``, which is the latency as the interface note counts it, three cycles inside the bound of 52.
A spine register on ``res_`` or on the broadcast would take one of the three.
The sign-off run of the bench measures 49 (``bench_latency_cycles``).
A voxel that finds another still waiting in the skid buffer is issued up to six cycles later, so a stream offered at full rate reaches a latency of 55.
The interface note's bound therefore holds only without contention, as that note defines it.

Throughput follows from three rules:

- The top issues at most one voxel every ``ceil(16 / LANES)`` cycles, four at the planned four lanes, which is the rate at which a slice samples.
  An apply marker takes an issue slot of its own, and is issued even while the flags hold voxels back, because it adds nothing to any queue.
  The interval is a parameter of the top's ingress (``ISSUE_INTERVAL``), which must match the slices' ``LANES``, and both default to four.
- The hit-list is a single-port macro.
  A write takes priority, and the sampler reads in any cycle without one, so a voxel seen by every camera costs one write cycle in four and the reads never fall behind.
- The weighted sum takes four channels a cycle with 24 multipliers, so fusion also finishes one voxel every four cycles.

At one voxel every four cycles a 60,000-voxel frame takes 218 us (derived) against the 220 us target.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - per slice
     - total
     - power each
   * - feature map banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 48
     - 3.5 mW
   * - hit-list
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 6
     - 2.0 mW

Both macros are single-port, with every pin on the left edge on M4, and are reached only through the wrappers ``sram_256x128`` and ``sram_64x256``.
Read data is valid in the cycle after a read and is junk after a cycle without a read, so the design registers what it needs.
The bank of a pixel is ``(row mod 2, column mod 2)``, which puts the four taps of any sample in four different banks.
Each bank is two macros, chosen by the row's top bit.
Both macros have only a typical timing view (218 ps clock to output), so their paths carry a 10% derate and every figure that rests on them is an estimate.

Fixed-point formats
-------------------

The rules are given bit for bit under "Projection", "Sampling" and "Fusion" in the interface note.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - matrix coefficients ``m[i][0..2]``
     - signed 20 bits, 12 fraction bits
   * - matrix offsets ``m[i][3]``
     - signed 20 bits, 4 fraction bits
   * - voxel centre
     - unsigned 13 bits, 1 fraction bit (half voxels)
   * - ``U``, ``V``, ``W``
     - signed, units of 2^-6
   * - depth mantissa ``M``
     - 13 bits, 4096 to 8191
   * - depth reciprocal ``R``
     - 14 bits, ``2^25 // M``
   * - image coordinates ``u``, ``v``
     - 12 and 11 bits, 6 fraction bits
   * - bilinear weights
     - unsigned 13 bits, summing to 4096
   * - samples
     - INT8, rounded to nearest
   * - view score
     - signed 20 bits (plus bias x 256 in the final revision)
   * - exponent ``e`` and view weight ``w``
     - 16 bits, 32768 is 1.0
   * - exponent sum ``S``
     - 18 bits, 32768 to 196608
   * - reciprocal ``RS``
     - 12 bits, ``2^26 // S``
   * - fused channel
     - INT8, rounded and clamped

Queues and their margins
------------------------

.. list-table::
   :header-rows: 1

   * - queue
     - level
     - depth
     - flag
     - most entries (derived)
   * - voxel skid buffer
     - top
     - 2
     - ``voxel_ready``
     - 2
   * - index queue
     - top
     - 8
     - none
     - 5
   * - hit-list
     - slice
     - 64
     - ``full_flag`` at 56 or more
     - 61
   * - view FIFO
     - top
     - 80
     - nearly full at 72 or more
     - 77
   * - query and index buffer
     - slice
     - 4
     - none
     - 4
   * - result buffer with output register
     - slice
     - 4
     - credit count
     - 4
   * - sample buffer
     - top
     - 3 per view
     - launch spacing
     - 3

Hit-list flag.
A voxel popped for issue in cycle ``p`` reaches the slice pins at ``p + 3`` and is written at ``p + 17``.
The flag is registered from the next occupancy, and the top registers the OR of the six flags (with the view FIFO's flag) again before it stops issue.
So when the occupancy first reaches 56 in cycle ``c``, issue stops from ``c + 2``, and the voxels still on their way are those popped in the 18 cycles from ``c - 16`` to ``c + 1``.
At one voxel in four cycles that is at most five, so the hit-list holds at most 61 of its 64 entries.
The three spare entries cover two more spine registers on the flag or the broadcast.

View FIFO.
With ``fused_ready`` low and every camera seeing every voxel, the hit-list flags stop issue first.
A slice then holds at most 61 voxels in its hit-list, 4 in its sampler and result buffer and 1 in the top's return register, so the view FIFO holds at most 66.
The nearly-full level of 72 lies above that, so the FIFO never limits what the hit-lists can hold, and its own flag matters only for voxels that few cameras see.
A voxel is pushed 19 cycles after its pop, and issue stops two cycles after the count reaches 72, because the flag and the OR with the hit-list flags are both registered.
So at most five voxels arrive after the count reaches 72.
That gives 77 at most, and 80 leaves three spare.

Sample buffer.
Without a buffer the samples stay in the return registers until the weighted sum has read them, which limits fusion to one voxel in about 11 cycles (review finding R14).
Launch therefore copies the samples of the six views into a buffer entry and frees the return registers for the next voxel.
The weighted sum reads the entry's four channel groups 9 to 12 cycles after launch, and launches are at least four cycles apart, so three entries are in use at once.
The third launch after a voxel writes that voxel's entry on the edge that ends its last read, so three entries are exactly enough, and a deeper softmax would need a fourth.
The review's fix counted four entries, and the retimed fusion needs three.
The buffer is 3 x 6 x 128 bits (2,304 flops, about 840 um2 as scan flops, derived), counted in the top's cells and placed in the spine at the centre column.

Index queue.
An index is pushed at issue and popped when the hit bits return 17 cycles later, so at most five are waiting.

Query and index buffer.
A voxel that is at the slice pins in cycle ``b`` has its query and index written to their entry at the end of ``b + 1``.
They are taken from the pins, where the top's column stage holds the broadcast word until its next voxel or feature write, at ``b + 4`` at the earliest.
The entry is read at the end of ``b + 14``, when the hit decision is at the pins and the hit-list takes the record, so at most four voxels are held at once.
The fourth voxel after it takes the same entry, reaches the pins at ``b + 16`` at the earliest and writes at the end of ``b + 17``.
The write follows the voxel by a cycle so that ``bcast_valid`` drives no clock gate's enable, and the read and the latency do not move.
A port register ahead of the buffer would do the same with 144 more flops, which take the frozen outline more than one point past its 51% utilization target.

Slice outline
-------------

Utilization here is standard-cell area (taps in, fill and decap out) over the placeable area, which is the core less the macros and their halos.
On that reading the final revision's 8% of extra logic moves 51% to 55%.

- The eight 84 um feature macros stand side by side along the long edge.
  Their row is 8 x 16.72 = 133.76 um, and four channels of 8 to 10 um make it 166 to 174 um.
- The first cut is a die of 176 x 147 um, which keeps the 1.2:1 shape and gives 10 um channels.
- Inside a core margin of 1.08 um the core is 173.9 x 145.0 um (25,200 um2).
  The nine macros take 12,792 um2 and their 1 um halos take about 950 um2, which leaves about 11,470 um2 in rows.
- At 51% that area holds about 5,850 um2 of cells, of which taps and end caps are about 120 um2.
  That leaves about 5,700 um2 for the logic (derived).

The floorplan step fixes the outline from the synthesized netlist, counting each plain flop as the scan flop that replaces it.
It grows the die at 1.2:1 until the utilization is 51%, and each channel is a quarter of what the core width leaves beside the macros, between 8 and 10 um.

- If the netlist is larger, each micrometre of die height (with 1.2 um of width) adds about 340 um2 in rows, which holds about 170 um2 more cells.
- If the netlist is smaller, the macro row sets the outline at its narrowest, a core 165.8 um wide with 8 um channels, and the utilization falls short of 51%.
  We record the miss with both figures and never add cells to reach it.

The first synthesis at four lanes (run record "Slice size and the choice of LANES") gives 53,483 cells and 6,871 um2 without the macros, 2.4 times the estimate.
The first floorplan of that netlist (``make slice-floorplan``, report ``slice_outline.rpt``) counts 7,357 um2 with the scan flops and 156 um2 of taps.
Synthesis then moved to Booth multipliers and adder trees, which met the clock at placement (run record "Slice from synthesis to GDS").
That netlist has 59,346 cells, and its floorplan counts 7,908 um2 of cells and 159 um2 of taps.
The outline grows as planned, and the macro row does not bind.
The outline of the last column is the one frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - first cut (derived)
     - first floorplan
     - Booth netlist (frozen)
   * - die (um)
     - 176 x 147
     - 190.0 x 158.5
     - 193.482 x 161.460
   * - core (um)
     - 173.9 x 145.0
     - 187.9 x 156.3
     - 191.322 x 159.300
   * - channel (um)
     - 10
     - 10
     - 10
   * - area in rows (um2)
     - 11,470
     - 14,738
     - 15,846
   * - utilization
     - 51%
     - 51.0%
     - 50.9%

The final revision's 8% more logic would put 7,950 um2 of cells into the same 14,738 um2, which is 55% (derived).
The outline is frozen at RTL freeze, and the top's die follows from it.

Channel widths.
A channel between a facing pair of macros carries the read data of both macros into the bank mux, and about 280 nets leave it towards the logic band (128 bank data, 128 write data, two addresses and the enables).
At 8 um the channel has about 220 M3 tracks and 160 M5 tracks, so 8 um is the least that routes and 10 um leaves room for the mux cells and the M5 straps.

Top outline
-----------

- The slices stand in two rows of three with a horizontal spine between them, and the gaps between slices in a row are plain channels of 10 um (12 um at most).
- Die width is 3 x 176 + 2 x 10 = 548 um on the first-cut slice.
  The slice pitch is then rounded up to a whole number of M7 strap pitches on the M5 and M7 track grids, which gives 186.24 um and channels of 10.24 um.
- Die height is 2 x 147 + 40 = 334 um, with a spine of 40 um as the first cut, rounded to a pair of cell rows.
- Both grow with the slice outline that the first synthesis fixes.
  The top's floorplan on the first slice floorplan (``make top-floorplan``, report ``top_outline.rpt``) has a die of 591.4 x 357.2 um, channels of 10.61 um and a spine of 40.23 um.
  On the frozen slice outline of 193.482 x 161.460 um the die is 603.234 x 364.500 um (219,879 um2), with channels of 11.38 um, a spine of 40.5 um and M7 straps every 6.208 um, thirty-three to a slice pitch (eleven, 18.624 um apart, up to the run of make signoff at 82d5e75, and twenty-two, 9.312 um apart, up to the run at b7831f0; each slice draws its current at its M6 strap pins, and every added crossing takes a share of it).

Spine height.
The busiest cross-section of the spine lies between the centre and east columns.
It carries the broadcast voxel and feature write (about 325 nets), the returns of slices 2 and 3 (about 300), the flags and the fused result on its way to the east pins (about 150), about 780 nets in all.
A 40 um spine has about 830 M4 and 620 M6 tracks, so the signals take a little over half of the two horizontal layers before the power straps.

Power
-----

The static IR drop limit of 3% per rail is shared out as 1.0% inside a slice and 2.0% at the top, since the two drops add.
Power counts 3.5 mW per ``fakeram_256x128`` and 2.0 mW per ``fakeram7_64x256``, which is 30 mW of macros per slice and 180 mW for the unit.

- The slice has M1 rails under the rows, with M5 (vertical) and M6 (horizontal) straps.
  The slice's supply pins are its M6 straps.
- The top has the same rails and straps in the spine and the channels, and M7 (vertical) straps over everything that join the slices' M6 straps.
  M7 straps are at most 20 um apart, on a pitch that divides the pitch of the slice columns, so that every slice sees the same crossings.
  On the first-cut slice that is ten straps in 186.24 um, 18.624 um apart, and on the first slice floorplan eleven straps in 200.66 um, 18.24 um apart.
  On the frozen outline it is thirty-three straps in 204.864 um, 6.208 um apart: three to each pitch that the limit allows.
  A VSS and VDD pair straddles the centre line of every slice, and each crossing of an M7 strap with an M6 strap has 4 x 7 cuts at the via rule's pitch of 78 nm.
- The top's supply is fed where the SoC's M8 straps cross the M7 straps.
  The integration notes give the M8 pitch.
- The slice's IR run is fed only at the points where the top's M7 straps cross its M6 straps.
  Fed along the whole M6 straps instead, it would miss the drop between crossings (R8).

Floorplan
---------

Slice, drawn with its spine edge at the bottom (the south-row copies are mirrored about x):

- Macro row along the far edge, flush with the core edge so that no short row is left without taps.
  It is four facing pairs, each the left macro mirrored about y, so that both pin edges face the 8 to 10 um channel between them.
  Each pair is one parity bank, and its bank mux and read register sit in its channel.
- Logic band between the macros and the spine edge.
  Ingress and projection lie to the west, with the hit-list macro at the band's west end and its pins facing east.
  The sampler and lanes lie in the middle under the four channels, and egress and the ring stop lie near the pins.
- Pins on M5 along the bottom edge, in data-flow order: ``full_flag`` and ``hit_`` at the west end, then ``bcast_`` and ``fwr_``, clocks and resets at the centre, ``res_`` east of centre, and ring and test ports at the east end.

Top:

- Slices 0 to 2 stand west to east in the north row and slices 3 to 5 east to west in the south row.
  The ring therefore runs round the die in slice order, and slices ``n`` and ``5 - n`` share a column and its column stage.
- The south row is mirrored so that every slice's pins face the spine.
- The west end of the spine holds the voxel skid buffer, issue, the feature input and the first broadcast stage.
  Each slice column has its own column stage between its two slices, which wires the broadcast straight to their pins.
- The view FIFO, fusion and the sample buffer sit at the centre column, and the output pipeline runs to the east pins.
- Voxel and feature pins are on M4 on the west edge, within the spine band, and fused pins likewise on the east edge.
- The other pins are on M5 on the south edge, at the mouths of the two south channels, and run up the channels to the spine.
  The ring ports, ``clk_ring`` and ``rst_ring_n`` use the west channel, beside slices 0 and 5 where the ring starts and ends.
  ``clk_core``, ``rst_core_n`` and the test ports use the east channel.
- Each clock is balanced from its mouth with the slices' insertion delay from their timing views.

Cells, threshold voltages and layers
------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - cells, the requirements' estimate
     - 22,000 each
     - 16,000
   * - cells, size corrected after the first synthesis
     - about 60,000 each
     - about 50,000
   * - cells, planned size in the sign-off limits (twice the corrected size)
     - 120,000
     - 100,000
   * - cells, first synthesis
     - 53,483 each
     - in the run table
   * - cells, frozen RTL
     - 59,346 each
     - 49,618
   * - SLVT share of cells
     - 28% at most
     - 28% at most
   * - routing layers
     - M1 to M6
     - M1 to M7
   * - IR drop share
     - 1.0%
     - 2.0%

The estimate for the whole unit is about 148,000 cells and 54 macros.
At the count of the first slice synthesis the six slices alone hold about 321,000 cells (derived).

Final revision
--------------

The final revision adds depth-aware view weighting inside the slice:

- The projected depth is sorted into 32 bins, two an octave, the upper one from 1.5 times the octave's lower bound.
- A 32-entry table of signed 8-bit biases per camera is loaded over the ring at slice registers 0x20 to 0x3F.
- The bias of the voxel's bin is added to the score, scaled by 256, before the score leaves the slice.
- A depth beyond the table (bin 32 or more) drops the view, whose result leaves with the view-valid bit clear.

Bin, bias and drop are decided at the reject stage, under the same configuration as the projection, and travel in the hit-list entry.
The base revision already has the view-valid bit, the ring addresses of the table and the room in the hit-list entry, so the final needs no new pin.
It adds about 8% logic on the score path and keeps the outline, the pins and the macro placement of the base, under the same targets and the same 52-cycle bound.
``REVISION`` reads 0 in the base and 1 in the final.
The final is built from a copy of the frozen base RTL with ``eco/final.patch`` applied.
It is placed in the base's floorplan database, whose outline, pins, macro placement, taps and power grid it keeps, and the base's own stages take it from placement to its ECO.
Its sign-off configurations hold the outline, the ports and the pins with their order to the base's floorplan, and ``flow/check_floorplan.py`` holds the macro placement.
