Wallaby-VPP integration notes
=============================

Wallaby-VPP is delivered as the hardened block ``vpp_top``, which contains six placed copies of the hardened slice ``vpp_slice``.
Its die is 603.2 x 364.5 um (219,879 um2) on the frozen slice outline, against 591.4 x 357.2 um in the first top floorplan and 548 x 334 um in the first cut.
The SoC sees only ``vpp_top``.
Its ports, registers and reset rules are given in the note "Wallaby-VPP interface", and these notes add what the SoC needs to place, power, time and drive it.

Edges and port timing
---------------------

Every budget below is a delay outside the unit, counted from the mean arrival of the clock at the unit's port registers.
The SoC's clock tree must therefore be balanced to that point, using the clock insertion delay given in the unit's Liberty view.
The clock tree arcs of the present views cannot give that delay yet (see "Known problems" under "Hand-off views").
The unit's share of each cycle is the period less the outside delay and the setup uncertainty of 27 ps (8 ps for hold).

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - outside delay, inputs and outputs
     - left inside the unit
   * - ``voxel_``
     - west
     - ``clk_core``
     - 590 ps
     - 292 ps
   * - ``feat_``
     - west
     - ``clk_core``
     - 410 ps
     - 472 ps
   * - ``fused_``
     - east
     - ``clk_core``
     - 365 ps
     - 517 ps
   * - ``ring_in_``, ``ring_out_``
     - south
     - ``clk_ring``
     - 2.0 ns
     - 2.97 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - south
     - none
     - asynchronous
     -
   * - ``scan_en``, ``test_mode`` and the scan outputs in the functional mode
     - south
     - ``clk_core``
     - 300 ps, held static
     - 582 ps
   * - scan inputs in the functional mode
     - south
     - none
     - not timed, held low
     -
   * - scan ports in the shift mode
     - south
     - both, at 100 MHz
     - 3.0 ns
     - 6.97 ns

West and east pins are on M4 within the spine band, the only stretch of those edges that the slices leave free.
South pins are on M5 at the mouths of the two channels of the south row.
The ring ports, ``clk_ring`` and ``rst_ring_n`` stand at the west channel, and ``clk_core``, ``rst_core_n`` and the test ports at the east channel.

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF, with minimum delays of 0.
``voxel_ready``, ``feat_ready`` and ``ring_in_ready`` each come straight from a register beside their pins, because the voxelizer samples ``voxel_ready`` early in its cycle.
``ring_out`` has no ready, so the receiver must take a packet in every ring cycle in which ``ring_out_valid`` is high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - shift mode
   * - ``clk_core``
     - 1.1 GHz (period 0.909 ns)
     - 100 MHz
   * - ``clk_ring``
     - 200 MHz (period 5.0 ns), asynchronous to ``clk_core``
     - 100 MHz

The two clocks need no phase relation, and neither is divided from the other inside the unit.
Both must run while either reset is asserted, and ``clk_core`` runs throughout the functional mode.
``clk_ring`` may be stopped between ring accesses under the rule given under "Clocks and resets" in the interface note.

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at the pins, and each is synchronized inside the unit.
Each must be held low for at least 8 cycles of its own clock, which is 7.3 ns for ``rst_core_n`` and 40 ns for ``rst_ring_n``.
Both must be low at power-on, and afterwards they may be asserted alone or together and released in any order.
The reset pins must be free of glitches, since a pulse of one cycle can reset part of the unit.

After reset:

- ``voxel_ready`` rises within a few core cycles, and ``feat_ready`` (during a map load) only once every slice is out of reset.
- ``ring_in_ready`` rises when the live bit has passed every ring stop, in the twelfth ring cycle after ``rst_ring_n`` rises.
  It also waits for an apply still running in the core, so the SoC must wait for it rather than count cycles.
- A core reset alone disables every camera until the next apply.
  The shadow registers keep their values, so writing ``APPLY`` alone restores the configuration.
- A ring reset alone clears ``CONTROL`` and any apply that the core had not yet started, and keeps the shadow registers.
  Software writes ``CONTROL`` and ``APPLY`` again.

Power
-----

The unit has one supply pair, ``VDD`` and ``VSS``.
Its supply pins are its M7 straps, which run north to south at most 20 um apart on a pitch that divides the pitch of the slice columns (6.208 um on the frozen outline, 33 straps to the slice pitch of 204.864 um).
The SoC's M8 straps run east to west across them, and every crossing is a via stack and a source of the unit's supply.

The unit's static IR drop of 3% per rail is shared as 1.0% inside a slice and 2.0% at the top, and both are computed with the sources at these crossings: the top's sign-off configuration lists every crossing of the M8 straps with the M7 straps, and the slice's lists every crossing of the top's M7 straps with its M6 straps.
The drop above M8 belongs to the SoC.
The SoC's M8 straps must therefore cross the unit's M7 straps at the pitch that the unit's IR run assumed, or closer: a VDD and a VSS strap every 21.6 um, VDD at y = 5.4 + 21.6k um and VSS at y = 16.2 + 21.6k um from the unit's south edge.

The unit uses M1 to M7 for routing, and the slices inside it use M1 to M6.
M8 and above are free over the whole block apart from the supply straps.

Scan
----

Scan is full, and chains never mix the two clock domains.
In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
In the functional mode both must be 0.

.. list-table::
   :header-rows: 1

   * - chains
     - inputs
     - outputs
     - ``clk_core``
     - ``clk_ring``
   * - slice (8 in each of the six slices)
     - ``scan_in[7:0]``, shared by all six slices
     - ``scan_out_0`` to ``scan_out_5``, 8 bits each
     - bits 0 to 6
     - bit 7
   * - top (4)
     - ``scan_top_in[3:0]``
     - ``scan_top_out[3:0]``
     - bits 0 to 2
     - bit 3

The same pattern is shifted into all six slices at once, and the tester compares the six ``scan_out_`` words with each other and with the expected response.
Chain lengths are fixed when scan is stitched in the layout.
In the first slice placement each slice chain holds at most 911 flops, so a load takes 911 shift cycles (9.1 us at 100 MHz), and the top's chains are not yet stitched.
``test_mode`` also bypasses the reset synchronizers, so the reset pins act directly during test.

Hand-off views
--------------

We hand over both revisions of both levels: ``vpp_top`` for the SoC, and ``vpp_slice`` for the top's own builds.
Every view is written from the routed database, GDS and modes that the level's sign-off configuration names, so the views describe exactly the layout that sign-off judges.
The slice's files carry the same names with ``vpp_slice``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - use
   * - GDS
     - ``vpp_top.gds``
     - layout for the SoC's GDS merge, with the six slices and their SRAM macros in place
   * - LEF
     - ``vpp_top.lef``
     - abstract for the SoC floorplan and router: outline, pins, and blockages over every layer the block uses
   * - Liberty
     - ``vpp_top_slow.lib``, ``vpp_top_typical.lib``, ``vpp_top_fast.lib``
     - timing model of the functional mode, for the SoC's timing and repair
   * - netlist
     - ``vpp_top.v``
     - gate-level Verilog of the routed block with scan stitched, without taps, decaps and fill, for simulation and equivalence checks
   * - SPEF
     - ``vpp_top.spef``
     - parasitics of the routed block, for flat timing together with the netlist
   * - SDC
     - ``vpp_top_func.sdc``, ``vpp_top_shift.sdc``
     - the block's own constraints in each mode, for timing it alone and for deriving the SoC's budgets

The top's netlist instantiates ``vpp_slice`` six times, and the slice's netlist is the slice's own view.
The top's GDS contains the slice's layout.

Building the views
~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   make views             # both revisions, both levels
   make views-base        # the base revision, slice then top
   make views-final-top   # one level of one revision (also views-base-slice, views-base-top, views-final-slice)

Each level is written into ``build/views/<revision>/<level>/``, and its stamps and timing-view constraints into ``build/views/<revision>/work/<level>/``.
The database is the ``odb`` entry of the ``[files]`` table of ``signoff/vpp_slice.toml``, ``vpp_top.toml``, ``vpp_slice_final.toml`` or ``vpp_top_final.toml``, read with that file's ``[vars]`` as sign-off reads it, and the GDS is its ``gds`` entry.
A database can also be given on the command line (``VIEWS_SLICE_ODB``, ``VIEWS_TOP_ODB``, ``VIEWS_SLICE_FINAL_ODB``, ``VIEWS_TOP_FINAL_ODB``).
The SPEF is the one that the flow writes beside the database.
The top's views are written after the slice's of the same revision, because its Liberty reads them.

A view is written again only when the content of its inputs or its command changes.
The target fails when a database is missing, and at the end when any view is missing or empty.
A stamp does not see its outputs, so a view that is deleted after its stage ran is reported there and written again only once its stamp is removed.
The final revision has no routed database yet, so its targets stop at the slice with "no database".
The base views were built and checked as the run record "Hand-off views of the base revision" describes.

Corners and modes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Liberty
     - corner
     - ASAP7 libraries
     - mode
   * - ``_slow``
     - SS, 0.63 V, 100 C
     - SS NLDM
     - ``func``
   * - ``_typical``
     - TT, 0.70 V, 25 C
     - TT NLDM
     - ``func``
   * - ``_fast``
     - FF, 0.77 V, 0 C
     - FF NLDM
     - ``func``

.. list-table::
   :header-rows: 1

   * - SDC
     - mode
     - clocks
     - held by case analysis
   * - ``_func``
     - functional
     - ``clk_core`` 1.1 GHz, ``clk_ring`` 200 MHz
     - ``scan_en`` and ``test_mode`` at 0, and at the top the scan inputs at 0
   * - ``_shift``
     - scan shift
     - both at 100 MHz
     - ``scan_en`` and ``test_mode`` at 1, and at the top both resets at 1

The SDC of each mode is written by OpenSTA from the routed database and its SPEF at SS, after the mode's constraints (``constraints/`` for the base, the patched copies from ``make final-source`` for the final) have been read there without the flow's switches, as sign-off reads them.
Each port budget in the source files counts from the register nearest the mean clock arrival (``at_mean_arrival``), and the written file names that register as the budget's ``-reference_pin``, so it reads in any SDC tool with no part of this flow.
A different layout moves the mean, and the SDC must then be written again from that layout.

Each Liberty corner is written in an OpenROAD session of its own, because with several corners loaded the fast view gets the slow clock-to-output.
The views are written from the functional SDC with its driving cell taken out, since ``write_timing_model`` would add the cell's delay to every arc.
The data inputs take a fixed edge instead: 100 ps at the slice, from its own SDC, and 115 ps at the top, the slowest edge that the SDC's ``BUFx2_ASAP7_75t_R`` gives at any top input at SS (113.6 ps at ``test_mode`` and 110.0 ps at ``fused_ready``, measured on the routed top of the clean build at b7831f0).
Each data input carries its edge as ``max_transition``, so a slower edge from the SoC shows as a violation.
The clock source latency is 0, and the insertion delay inside the block is part of every clock-to-output, setup and hold arc.
Each setup and hold arc is a table over the clock pin's edge (5 and 20 ps) and the data pin's edge (10, 25 and 50 ps and the limit above), since ``write_timing_model`` gives one figure at the edges that the constraints set: the model is written at each pair, and the reader interpolates at the edges it delivers.
The clock-to-output arcs are taken at the 20 ps clock edge in the slow and typical views and at 5 ps in the fast view.
``write_timing_model`` also leaves the constraints' timing derates out of every arc, so each arc carries the amount by which the derates move the worst slack through its pin at that pair of edges (late paths in the slow and typical views, early paths for the fast view's clock-to-output); the offsets are written beside each view as ``<design>_<corner>_derate.txt``.
On the routed base top these views read the boundary paths compared within 1.4 ps of flat timing (run record "Closure of the base revision", section "The slice views: derates and edges").
The top's views are written with the slice's own views of the same revision and corner.

Only the functional mode has a Liberty view.
The scan inputs, ``scan_en`` and ``test_mode`` are constant there and have no arcs, so the shift paths at the SoC are timed from the budgets of the shift SDC (3.0 ns each way at 100 MHz).

ASAP7 has one set of extraction rules, so one SPEF serves all three corners.
For the top at b7831f0, sign-off's own extractions at SS, TT and FF are identical to the flow's SPEF below its header.

Estimates
~~~~~~~~~

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have a typical timing view only, which every corner's session reads with the constraints' 10% derate each way.
Every figure and view that rests on it is therefore an estimate, at every corner.
No port arc of the slice passes through an SRAM: at SS on the base slice of b7831f0 no path runs from an input to an SRAM, from an SRAM to an output, or from an input through an SRAM.
The views are still written in sessions that carry the SRAMs' typical view, and the top's rest on the slice's, so we treat every Liberty view of both levels as an estimate until the SRAMs have views at SS and FF.

Known problems
~~~~~~~~~~~~~~

The clock tree arcs of the top's views are not consistent.
In every base view of the top, ``max_clock_tree_path`` of ``clk_core`` is below ``min_clock_tree_path`` (369.2 against 558.6 ps for a rising edge at SS), while the slice's are in order (397.0 and 260.8 ps).
We have not found the cause, so the SoC must not balance its tree to those two arcs until it is known.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - ``REVISION`` (stop 7, register 0x03)
     - use
   * - base
     - 0
     - the current perception network
   * - final
     - 1
     - the retrained network with depth-aware view weighting

Both revisions have the same outline, pins, macro placement and timing budgets, so the SoC floorplan does not change between them.
The final adds a 32-entry bias table per camera at slice registers 0x20 to 0x3F.
In the base those addresses read 0 and drop writes, so software can read ``REVISION`` once and load the table only when it is 1.

Software sequences
------------------

Packets are written on ``ring_in`` whenever ``ring_in_ready`` is high.
Every packet leaves on ``ring_out`` with read data filled in, and the receiver takes it at the eighth ring edge after the one that took it.

Loading a feature map:

1. Write ``CONTROL`` = 1 (``map_load``) at stop 7.
   ``voxel_ready`` falls once the core sees the bit, and ``feat_ready`` rises when every accepted voxel has left on ``fused_``.
2. Optionally read ``STATUS`` until bit 1 is set, which shows that the core has seen ``map_load``.
3. Send the words on ``feat_``, with ``feat_camera`` naming the camera and ``feat_addr`` as ``{row, column}``.
   A full map is 2,048 words per camera, and the port takes one word a core cycle.
4. Write ``CONTROL`` = 0.
   ``feat_ready`` falls, and voxels accepted after this see every accepted word.

Applying camera matrices:

1. Write ``MATRIX`` (registers 0x00 to 0x0B) and ``ENABLE`` (0x10) of each camera at stops 0 to 5, and in the final revision ``BIAS`` (0x20 to 0x3F).
2. Write ``APPLY`` at stop 7.
   ``ring_in_ready`` falls from that packet's acceptance until the apply is complete, so later packets simply wait, and its rise shows that the apply is complete.
3. Voxels can flow throughout.
   The switch falls between two voxels in issue order, and each voxel uses the old or the new configuration in all six slices alike.

After power-up the shadow registers and the feature maps are undefined.
Software must write every camera's registers, apply them and load every map before the first voxel.
