Wallaby-VPP interface
=====================

Wallaby-VPP takes lidar voxels on a valid/ready stream, projects each one into six cameras, samples each camera's feature map where the voxel lands, scores every view against the voxel's lidar query and returns one fused feature vector per voxel, in the order the voxels were accepted.
This note gives everything that is seen at the ports of ``vpp_top`` and ``vpp_slice`` and in the ring registers, with the arithmetic that the results follow.
The reference model implements the same rules bit for bit.

Conventions
-----------

- Every valid/ready port transfers on a rising edge of its clock where both valid and ready are high.
  A source holds valid and data stable until the transfer.
- Signed values are two's complement.
  ``>>>`` is an arithmetic shift right, so it rounds towards minus infinity.
  ``//`` is integer division rounding towards minus infinity.
- A 128-bit vector of 16 INT8 channels holds channel ``k`` in bits ``[8k+7:8k]``.
- "Core cycle" means one period of ``clk_core``.
  Figures of throughput and latency are in core cycles.
- The n-th cycle after an event is the clock period that begins at the n-th rising edge after it.
- Counts that cross between the clocks or start at a reset pin assume that each synchronizer takes a change at the first edge after it.
  A synchronizer whose input changes close to an edge can take it one edge later, and a count that rests on it then moves by one cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.1 GHz in the functional mode, 100 MHz in scan shift
   * - ``clk_ring``
     - in
     - ring clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``rst_ring_n``
     - in
     - ring reset, active low, asynchronous at the pin

Each reset is synchronized to its own clock inside the top and inside every slice, and acts synchronously after that.
Both clocks must run while a reset is asserted, and ``clk_core`` runs throughout the functional mode.
``clk_ring`` may stop only while ``ring_in_ready`` is high and no packet is on the ring (the last packet taken has left on ``ring_out``).
The core goes on working meanwhile, and the ring works again once the clock restarts.

Minimum reset length: ``rst_core_n`` low for at least 8 core cycles, ``rst_ring_n`` low for at least 8 ring cycles.
This covers the three-stage synchronizers and one cycle of reset at every register.

A core reset alone:

- clears every core pipeline, FIFO, hit-list pointer and counter, so voxels accepted before it are lost without a result, while feature words taken before ``rst_core_n`` falls are still written and later ones may be lost,
- clears the active configuration in every slice, so every camera is disabled until the next apply,
- leaves the feature maps and the ring's shadow registers as they are,
- holds ``voxel_ready``, ``feat_ready`` and ``fused_valid`` low, and ``ring_in_ready`` low while an apply waits for the core (see "Register ring").

A ring reset alone:

- clears the ring stops' packet registers (packets in flight on the ring are lost), the top's ``CONTROL`` register and the apply request,
- leaves every shadow matrix, shadow control register and bias table as it is, so an apply in progress completes with a whole set,
- leaves the core pipelines, the active configuration and the feature maps as they are,
- holds ``ring_in_ready`` low until every stop is out of reset and no apply is in flight in the core.

The core sees ``map_load`` clear from the third core cycle after ``rst_ring_n`` falls until the ring reset has cleared ``CONTROL``, because ``CONTROL`` is unknown at power-up until the ring reset reaches it.

From the fourth core cycle after ``rst_core_n`` falls, ``voxel_ready``, ``feat_ready`` and ``fused_valid`` are low.
From the fourth ring cycle after ``rst_ring_n`` falls, ``ring_in_ready`` and ``ring_out_valid`` are low.
A transfer in the cycles before that is lost with the reset.

After power-up the shadow registers and the feature maps are undefined until written.

Voxel input (west edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``voxel_valid``
     - in
     - 1
     - a voxel is offered
   * - ``voxel_ready``
     - out
     - 1
     - registered; the top takes the voxel
   * - ``voxel_x``, ``voxel_y``, ``voxel_z``
     - in
     - 12 each
     - voxel grid position, unsigned
   * - ``voxel_index``
     - in
     - 16
     - returned with the fused result
   * - ``voxel_query``
     - in
     - 128
     - lidar query, 16 INT8 channels

``voxel_ready`` comes straight from a register.
It is low during a core reset, while ``CONTROL.map_load`` is set in the core, and while the two-entry input buffer is full.
The core sees a ``CONTROL`` write from the third core cycle after the ring edge that takes it.
The top issues at most one voxel every four core cycles to the slices, so in steady state ``voxel_ready`` is high one cycle in four.
Issue also waits while any slice's hit-list is nearly full, while the view FIFO is nearly full, and while an accepted feature write has not yet been written.
The view FIFO holds 80 voxels and stops issue once it holds 72.
Issue stops from the first core cycle after any ``full_flag`` rises, and from the second after the view FIFO's count reaches 72.
With the input buffer empty, a voxel is at the slice pins in the third core cycle after the edge that takes it.

Feature write (west edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``feat_valid``
     - in
     - 1
     - a feature word is offered
   * - ``feat_ready``
     - out
     - 1
     - registered; the top takes the word
   * - ``feat_camera``
     - in
     - 3
     - camera, and so slice, 0 to 5; 6 and 7 are taken and dropped
   * - ``feat_addr``
     - in
     - 11
     - ``{row[4:0], col[5:0]}``
   * - ``feat_data``
     - in
     - 128
     - 16 INT8 channels of pixel ``(col, row)``

``feat_ready`` is high only while ``CONTROL.map_load`` is set in the core and every accepted voxel has left on ``fused_``.
While ``map_load`` is clear it stays low, so a map is never written during a pass.
``feat_ready`` rises no earlier than the core cycle after the core sees ``map_load`` set (``STATUS`` bit 1), and only while every slice is out of core reset.
Once high, ``feat_ready`` stays high until ``map_load`` clears in the core or a core reset begins.
It falls in the same cycle as ``map_load`` clears in the core.
Issue waits six core cycles after the last accepted write has left the top's input register.
A voxel accepted after ``map_load`` is cleared samples the map with every accepted write in it.

Fused output (east edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``fused_valid``
     - out
     - 1
     - a fused result is offered
   * - ``fused_ready``
     - in
     - 1
     - the sink takes it
   * - ``fused_index``
     - out
     - 16
     - ``voxel_index`` of the voxel
   * - ``fused_views``
     - out
     - 3
     - number of views in the softmax, 0 to 6
   * - ``fused_data``
     - out
     - 128
     - fused feature, 16 INT8 channels

Exactly one result leaves for every accepted voxel, in acceptance order, unless a core reset intervenes.
A voxel that no camera sees gives ``fused_views`` 0 and ``fused_data`` 0.
``fused_ready`` may stay low for any time, and no result is lost or reordered.

Register ring (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``ring_in_valid``
     - in
     - 1
     - a packet is offered
   * - ``ring_in_ready``
     - out
     - 1
     - registered; the ring takes the packet
   * - ``ring_in_data``
     - in
     - 32
     - packet
   * - ``ring_out_valid``
     - out
     - 1
     - a packet leaves the ring
   * - ``ring_out_data``
     - out
     - 32
     - packet, with read data filled in

All ring ports are on ``clk_ring``.
The packet is ``{stop[2:0], write, register[7:0], value[19:0]}``.
A packet passes the top's stop, slices 0 to 5 in order and then the top's tail, whatever it addressed.
A packet taken at a rising edge of ``clk_ring`` is on ``ring_out`` in the seventh ring cycle after that edge, and the receiver takes it at the eighth rising edge.
``ring_out`` has no ready, so the receiver must take a packet in every cycle.

At the stop that the packet names, a write (``write`` = 1) stores ``value`` in the register, and a read (``write`` = 0) replaces ``value`` with the register's contents, zero-extended.
Stop 7 is the top, stops 0 to 5 are the slices, and stop 6 names nobody, so such a packet passes unchanged.
A write to a read-only or unmapped register is dropped, and a read of one returns 0.

``ring_in_ready`` is low during a ring reset and until every stop is out of reset (a live bit passes round the ring to show it).
It is also low from the acceptance of an ``APPLY`` write until the apply is complete in the core.
If a core reset begins before then, it stays low until that reset has ended and the core has completed or abandoned the apply.
The ring sees a core reset within three ring cycles of ``rst_core_n`` falling, so ``ring_in_ready`` can still rise in those three cycles for an apply that the core completes around the fall.

Top registers (stop 7)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``CONTROL``
     - read/write
     - 0
     - bit 0 ``map_load``: set while a new map is written
   * - 0x01
     - ``APPLY``
     - write
     - none
     - any write requests an apply; reads 0
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - bit 0 apply pending (reads 0 from the ring, which takes no packet while an apply is pending), bit 1 ``map_load`` as seen by the core (0 while the core is in reset), which a read taken three or more ring cycles after a ``CONTROL`` write shows
   * - 0x03
     - ``REVISION``
     - read
     - constant
     - 0 for the base revision, 1 for the final revision

Slice registers (stops 0 to 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - description
   * - 0x00 to 0x0B
     - ``MATRIX``
     - read/write
     - coefficient ``m[i][j]`` at ``4i + j``, signed 20 bits
   * - 0x10
     - ``ENABLE``
     - read/write
     - bit 0: the camera takes part
   * - 0x20 to 0x3F
     - ``BIAS``
     - read/write
     - final revision: bias of depth bin ``register - 0x20``, signed 8 bits; in the base revision these addresses are reserved, writes are dropped and reads return 0

These are shadow registers in the ring domain.
They take no reset.
``ENABLE`` stores bit 0 of ``value`` and ``BIAS`` bits 7:0; the other bits are ignored and read back as 0, so ``BIAS`` reads zero-extended (-1 reads 0x000FF).
``CONTROL`` at the top stores bit 0 alike.
The slice uses the active copy, which changes only at an apply.

Apply
~~~~~

An apply makes the shadow registers of every slice the active configuration, between two voxels, in all slices alike.

1. Software writes the shadow registers, then writes ``APPLY``.
2. The top's head stop takes the ``APPLY`` packet, and ``ring_in_ready`` falls at the same edge.
3. The packet travels round the ring behind every earlier write, so when the top's tail sees it come back from slice 5, every earlier write has landed.
   The tail then raises the apply request towards the core.
4. The core synchronizes the request and sends an apply marker down the broadcast in an issue slot of its own.
   Voxels issued before the marker use the old configuration and voxels issued after it the new one, in every slice.
5. When the marker has passed every stage that holds configuration, the core acknowledges.
   The tail then drops the request, and once the core reports itself idle with the request seen low, ``ring_in_ready`` rises again.
   Without a reset, an ``APPLY`` taken at ring edge ``k`` has ``ring_in_ready`` high again from edge ``k + 17`` or ``k + 18``.

With ``bcast_apply`` high at its pins from core edge ``b``, a slice copies the matrix at edge ``b + 2``, the bias table at edge ``b + 11`` and ``ENABLE`` at edge ``b + 14``.
The shadow registers must stay unchanged until then, which the ring ensures by taking no packet until the apply is complete in the core.

Packets taken before the ``APPLY`` write are handled before it, so a read among them sees the shadow values.
No packet is taken while the apply is pending.
Voxels held in the input buffer during an apply are issued after the marker, so up to two voxels taken before the ``APPLY`` write can use the new configuration.
A voxel taken after ``ring_in_ready`` has risen again always uses the new one.

A core reset that catches an apply in flight clears the active configuration.
After it ends, the apply either completes with the shadow set or is abandoned with every camera disabled, and software then repeats the ``APPLY`` write.
An ``APPLY`` taken at ring edge ``k`` is lost when ``rst_ring_n`` falls before edge ``k + 7`` and completes when it falls after edge ``k + 8``, and in between either may happen.

Projection
----------

Slice ``n`` holds the active matrix ``m[i][j]`` of camera ``n``, for ``i`` in 0 to 2 and ``j`` in 0 to 3.
Coefficients ``m[i][0..2]`` have 12 fraction bits, and the offsets ``m[i][3]`` have 4.

1. The voxel centre has one fraction bit: ``cx = 2x + 1``, ``cy = 2y + 1``, ``cz = 2z + 1`` in units of half a voxel.
2. ``acc[i] = m[i][0]*cx + m[i][1]*cy + m[i][2]*cz + (m[i][3] << 9)``, exact, in units of 2^-13.
3. ``U = acc[0] >>> 7``, ``V = acc[1] >>> 7``, ``W = acc[2] >>> 7``, in units of 2^-6.
4. The view is rejected when the camera is disabled, when ``W < 64`` (behind the camera or closer than one unit), or when ``U < 0`` or ``V < 0``.
5. Reciprocal of depth: ``n`` is the position of the leading one of ``W`` (6 to 26, since ``|acc| < 2^34``), the mantissa is ``M = W >> (n - 12)`` when ``n >= 12`` and ``M = W << (12 - n)`` otherwise (so ``4096 <= M < 8192``), and ``R = 2^25 // M``.
6. Image coordinates with 6 fraction bits: ``u = (U * R) >> (n + 7)`` and ``v = (V * R) >> (n + 7)``.
7. The view is rejected when ``u >= 4096`` or ``v >= 2048``.
   Otherwise it is a hit, with column ``c = u >> 6``, row ``r = v >> 6`` and fractions ``fu = u & 63``, ``fv = v & 63``.
8. Edge replication: when ``c = 63``, ``fu`` is forced to 0, and when ``r = 31``, ``fv`` is forced to 0.

Depth bin (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``bin = 2*(n - 6) + ((W >> (n - 1)) & 1)``, two bins an octave, the upper one from 1.5 times the octave's lower bound.
A hit with ``bin >= 32`` is dropped: it still counts as a hit at the slice, but its result leaves with the view-valid bit clear.
Otherwise ``bias = BIAS[bin]`` of the active table.
A dropped view's ``res_score`` carries no bias, and the fusion ignores it.
The bin, the bias and the drop are decided with the projection, under the same configuration.

Sampling
--------

The taps are ``(c, r)``, ``(c1, r)``, ``(c, r1)`` and ``(c1, r1)``, with ``c1 = (c + 1) mod 64`` and ``r1 = (r + 1) mod 32``.
Their weights, which add up to 4096, are:

.. list-table::
   :header-rows: 1

   * - tap
     - weight
   * - ``(c, r)``
     - ``(64 - fu) * (64 - fv)``
   * - ``(c1, r)``
     - ``fu * (64 - fv)``
   * - ``(c, r1)``
     - ``(64 - fu) * fv``
   * - ``(c1, r1)``
     - ``fu * fv``

For each channel ``k``, the sample is ``s[k] = (sum of weight * F[tap][k] + 2048) >>> 12``, where ``F`` is the INT8 feature of the slice's own camera.
The result always lies in -128 to 127.
Because a wrapped tap has weight 0, the edge pixel is replicated.

The score is ``score = sum over k of s[k] * q[k]``, where ``q`` is the voxel's query, in a signed 20-bit value.
In the final revision, ``score = score + bias * 256``.

Fusion
------

The views of a voxel are the slices whose hit bit was set and whose result has its view-valid bit set, ``K`` of them (0 to 6).
``fused_views`` is ``K``.
With ``K = 0``, ``fused_data`` is 0.
Otherwise:

1. ``mx`` is the largest score of the views, and ``d = mx - score`` for each view.
2. ``e = EXP[(d >> 4) & 15] >> (d >> 8)``, or 0 when ``d >> 8`` is 16 or more, where ``EXP[f] = round(32768 * 2^(-f/16))``:

   ``EXP = 32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196, 23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109``.

3. ``S`` is the sum of ``e`` over the views (the largest view gives 32768, so ``32768 <= S <= 196608``).
4. ``RS = 2^26 // S``.
5. Each view's weight is ``w = (e * RS) >> 11``.
6. ``fused_data[k] = clamp((sum over views of w * s[k] + 2^14) >>> 15, -128, 127)``.

Throughput and latency
----------------------

- With ``fused_ready`` held high, the unit takes one voxel every 4 core cycles in steady state, whatever the number of views.
- Without contention, a voxel taken at rising edge ``t`` has ``fused_valid`` high from edge ``t + 52`` at the latest.
  Without contention means that since the unit last held no voxel, ``fused_ready`` has been high, no apply or map load has been under way, and voxels have been taken at most once in any four core cycles.

Slice ports
-----------

``vpp_slice`` is placed six times.
All its ports lie on its spine-facing edge and run on ``clk_core`` unless listed under ``clk_ring``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk_core``, ``clk_ring``
     - in
     - 1 each
     - clocks
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1 each
     - resets, synchronized inside
   * - ``slice_id``
     - in
     - 3
     - tied by the top, 0 to 5; the camera and ring stop number
   * - ``bcast_valid``
     - in
     - 1
     - a voxel is broadcast this cycle
   * - ``bcast_apply``
     - in
     - 1
     - the apply marker passes this cycle; never with ``bcast_valid``
   * - ``bcast_x``, ``bcast_y``, ``bcast_z``
     - in
     - 12 each
     - voxel position
   * - ``bcast_index``
     - in
     - 16
     - voxel index
   * - ``bcast_query``
     - in
     - 128
     - query
   * - ``fwr_valid``
     - in
     - 1
     - a feature write is broadcast this cycle
   * - ``fwr_camera``
     - in
     - 3
     - the slice whose ``slice_id`` matches takes it
   * - ``fwr_addr``
     - in
     - 11
     - ``{row, col}``
   * - ``fwr_data``
     - in
     - 128
     - feature word
   * - ``hit_valid``
     - out
     - 1
     - registered; the decision for the voxel broadcast exactly 14 cycles before
   * - ``hit_view``
     - out
     - 1
     - registered; that voxel is a hit in this slice
   * - ``full_flag``
     - out
     - 1
     - registered; the hit-list is nearly full, or the slice's core logic is in reset
   * - ``res_valid``
     - out
     - 1
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - the top takes it
   * - ``res_data``
     - out
     - 128
     - samples ``s[k]``
   * - ``res_score``
     - out
     - 20
     - score
   * - ``res_view``
     - out
     - 1
     - view-valid bit
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_live``
     - in
     - 1, 32, 1
     - ``clk_ring``; packet and live bit from the previous stop
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_live``
     - out
     - 1, 32, 1
     - ``clk_ring``; registered; packet and live bit to the next stop
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 8
     - slice chains, broadcast by the top to all six slices
   * - ``scan_out``
     - out
     - 8
     - slice chains

- A slice returns exactly one result on ``res_`` for every voxel it reported with ``hit_view``, in broadcast order.
- ``bcast_valid`` is high at most once in any four consecutive core cycles.
- ``bcast_valid`` and ``fwr_valid`` are never high in the same cycle.
  ``fwr_camera``, ``fwr_addr`` and ``fwr_data`` are bits 141 to 0 of the same broadcast word as ``bcast_*``, so each group means something only when its own valid is high.
- ``bcast_index`` and ``bcast_query`` must also hold their values in the core cycle after ``bcast_valid``, when the slice writes them to its query and index buffer.
  The top's column stage loads the word only with the next voxel or feature write, so it holds them for at least three more cycles.
- Without back-pressure, a voxel with ``bcast_valid`` high from edge ``b`` has ``res_valid`` high from edge ``b + 29`` with four lanes (``b + 31`` with three, ``b + 33`` with two).
  A slice starts one hit every ``ceil(16 / LANES)`` cycles.
- ``full_flag`` is set when the hit-list holds 56 entries or more.
  At most five further voxels can then still arrive behind the issue point, so at most 61 of the 64 entries are used.
- A slice in ring reset passes no packet and drives ``ring_out_live`` low.
  It ignores every packet, so a write that reaches it during the reset does not land.
  A packet taken at ring edge ``k`` reaches slice ``s`` at edge ``k + 1 + s``.
  A write that reaches a slice at one of the first three ring edges after ``rst_ring_n`` falls lands, and one that reaches it from the fourth edge does not.
  Out of reset, ``ring_out_live`` follows ``ring_in_live`` by one ring cycle.
- A slice stop delays a packet by exactly one ring cycle.

Scan and test ports (south edge)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, resets under test control
   * - ``scan_in``
     - in
     - 8
     - slice chains, broadcast to all six slices
   * - ``scan_out_0`` to ``scan_out_5``
     - out
     - 8 each
     - slice ``n``'s chains
   * - ``scan_top_in``
     - in
     - 4
     - the top's own chains
   * - ``scan_top_out``
     - out
     - 4
     - the top's own chains

In the functional mode ``scan_en`` and ``test_mode`` are 0.
Chains do not mix the two clock domains: slice chains 0 to 6 and top chains 0 to 2 are on ``clk_core``, slice chain 7 and top chain 3 on ``clk_ring``.
Until scan is stitched in the layout, every scan output is driven low.
