Final revision in the base floorplan
====================================

The final revision (``eco/final.patch``, depth-aware view weighting) is laid out inside the base slice's floorplan database by ``flow/final.mk``.
Two builds are recorded here.
The first was synthesized and placed with the flow of commit 66e7838 on three threads, with ``make slice-final-place NUM_CORES=3``, ``make check-final NUM_CORES=3`` and ``make early-final NUM_CORES=3`` (``-include flow/final.mk`` added to the Makefile); its base stages were not rerun, and its base figures come from the databases and reports of the clean ``make signoff`` at b7831f0.
The second was built from a clean clone at 49e1e00 on four threads, from the base's synthesis and floorplan on, and went on to detailed routing.
Timing at SS rests on the SRAMs' typical-only views, so every timing figure here is an estimate.

Floorplan
---------

The final has no floorplan of its own.
Its floorplan step runs the flow's ``floorplan.tcl`` on the final netlist with ``FLOORPLAN_DEF`` set to a DEF of the base's ``2_floorplan.odb``, which carries the die, the rows, the pins and the macros, so the tie repair, the timing repair and the scan swap see the base's outline.
The DEF holds no nets, special nets, supply pins or other components, since the floorplan reader stops at a net that the new netlist lacks.
The next step (``2_2_floorplan_frozen``) opens the base database, removes the base's cells and signal nets, and builds the final netlist in their place, which leaves the taps, the grid and the supply pins as the base drew them.
It fails if the ports or the macros differ from the base's, if a cell name clashes with a base cell, or if the cells after the swap do not match the netlist's count, and each of these failed once on a planted input (a port removed, a macro renamed, a cell renamed to a tap's name, a tap added to the netlist).

We compared the final's ``2_floorplan.odb`` with the base's object by object with a one-off OpenROAD script that is not part of the flow.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - final against base
   * - die and core
     - 1 each
     - equal
   * - rows
     - 1,849
     - equal (names, origins, orientation, sites)
   * - pin shapes of the 574 ports
     - 632
     - equal (layer, box, placement status)
   * - macros
     - 9
     - equal (location, orientation, status)
   * - taps
     - 4,580
     - equal
   * - VDD and VSS wires and vias
     - 58,108
     - equal
   * - via definitions, track grids
     - 9, 10
     - equal

Every supply pin of the final's cells is connected by the base's global connection rules.
A second run of the step writes a byte-identical database.

First placement (66e7838)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (b7831f0)
     - final
   * - cells after synthesis (flip-flops)
     - 59,346 (6,657)
     - 61,143 (7,297)
   * - cell area after synthesis, macros out
     - 7,156 um2
     - 7,408 um2 (+3.5%)
   * - cells at the floorplan, taps and macros out
     - 59,443
     - 61,227
   * - utilization at the floorplan, plan's reading
     - 50.8%
     - 52.8%
   * - cells after placement (buffers)
     - 62,011 (7,005)
     - 70,309 (13,574)
   * - utilization after placement, plan's reading
     - 52.5%
     - 58.1%
   * - SLVT share after placement
     - 16.8%
     - 17.0%
   * - setup WNS / TNS at SS, func, ideal clocks
     - +7.9 ps / 0
     - -50.0 ps / -0.19 ns (11 endpoints)
   * - hold WNS at SS, func, before the tree
     - -9.5 ps
     - -11.3 ps
   * - setup WNS at SS, shift
     - +477.9 ps
     - +390.9 ps

Utilization is read by ``flow/checks/targets.py`` (cells and taps over the rows, fill and decap out) on ``2_floorplan.odb`` and ``3_place.odb`` of each revision.
Timing comes from the flow's placement check (``checks/func_timing.rpt`` and ``shift_timing.rpt``), the same script on both.
The final's extra logic is 3.5% of cell area at synthesis and 3.9% at the floorplan, so it lands at 52.8%, not at the plan's 55%.

Lines from the final's placement check::

    setup_wns_ps -50.0
    setup_tns_ps -188.1
    hold_wns_ps -11.3
         5  u_project.u_matrix_mac -> u_project.u_matrix_mac
         5  u_project -> u_project.u_coordinate_v
         1  u_project -> u_project.u_coordinate_u

The misses lie in the projection's multipliers, which the patch does not touch.
With ideal clocks and no wires at SS the final's synthesized netlist already misses by 72.1 ps (``u_coordinate_u.product_low[32]``, -4.99 ns in all), where the base's worst path, in the same image coordinate, has 72.4 ps to spare.
A new synthesis of the base RTL gave the same +72.4 ps, so the loss comes from how the final's netlist maps the unchanged adders: the worst placed path is a chain of about twenty AO and OA gates into ``u_matrix_mac.sum_2``.
The floorplan's timing repair ended at -39.5 ps on that path (none in the base), and the buffering in timing-driven global placement added 12.0% of cell area, against 9.2% in the base, of which its second pass gave back 0.2% in the final and 2.4% in the base.
The synthesis of the final is the next thing to look at, before its clock tree.

.. image:: pictures/vpp_slice_final_place.png

The picture is the placed final, made by ``make slice-image SLICE_REVISION=final`` (``flow/scripts/slice_image.py``).

Checks of the first placement
-----------------------------

- ``make check-final`` fails on one item: ``utilization: 52.8% at the floorplan, target 51.0%``, where the setting is the base netlist's and the tolerance one point. Outline, macros, keep-outs, pins, supply pins, layers and scan pass, with seven ``clk_core`` chains of 966 flops and the ``clk_ring`` chain of 533.
- The placement check passes in both modes (no unconstrained endpoint, no unmatched constraint, legal macros, every supply connected).
- ``make early-final``: taps, constrained, exceptions and sdc pass (SIGNOFF PARTIAL).
- ``signoff run signoff/vpp_slice_final.toml --only lock,design,bench``: design and all twelve bench runs pass, each reading ``REVISION`` 1, with 4.0 cycles a voxel and a latency of 49 cycles. The same run of ``signoff/vpp_top_final.toml`` gives the same figures. Lock was not applicable in this working copy, so the two limits files were compared with the locked copies by hand and are equal.
- With a copy of the slice configuration pointed at the placed database, ``frozen`` (outline, ports, pins, pin order: 0 changes), placement and the four goals pass (the locked die area, the bench's two, and the plan's utilization at 58.1% against 70%).

Not run on that build: clock tree, routing, finish and ECO of the final, its whole sign-off run, the top of the final revision, coverage and mutants on the final, and the gate-level runs.

Build at 49e1e00
----------------

We ran ``make slice-final-eco NUM_CORES=4`` in a clean clone at 49e1e00, after ``make slice-floorplan NUM_CORES=4`` and ``make slice-synth-final NUM_CORES=4`` had built the base's floorplan and the final's netlist side by side.
``slice-synth-final`` runs the final's synthesis only (5 minutes 47 seconds), with no bench, coverage or mutants, so the floorplan rule was left as it is.
The detailed route needs more than 8 GB, so it was held at its start until the shared lock for large steps was free, which it was at once.
It reached 20.1 GB on four threads, and the kernel's out-of-memory killer ended it 63 minutes in, at 80% of its first pass, while the base's detailed route of the run named below held 23.7 GB on the same machine.
With that route still going there was no room to start again before this record was due, so the finish, ECO, abstract and sign-off of the final did not run.
The base column comes from the base stages of a ``make signoff NUM_CORES=10 TOP_CORES=10`` at the same commit on the same machine, read from its logs and from a copy of its clock tree database.
It ran on ten threads, so its repairs took another course than a four-thread build would.

Synthesis and placement
^^^^^^^^^^^^^^^^^^^^^^^

The placement miss of the first build did not come back.
With ideal clocks and no wires at SS (OpenSTA on ``1_2_yosys.v`` with the functional constraints), the final's netlist has +50.7 ps to spare, on ``u_project.reciprocal[11]`` into ``u_coordinate_v.product_high[33]``, and the base's +35.3 ps, on ``u_coordinate_u.product_high[32]``.
The floorplan's timing repair found no setup violation, and the flow's placement check reads +1.5 ps, where the base reads +8.9 ps.

The RTL has changed since 66e7838.
``bcast_valid`` and the feature write no longer reach clock gate enables (fa25c06, ecb93ec), and the patch was regenerated on that base (fa71f4f).
The final's netlist is therefore a new mapping of the same adders, with 61,813 cells where 66e7838 had 61,143, and its worst unplaced path moved by 123 ps (-72.1 to +50.7 ps).
To find where the 123 ps went we synthesized the 66e7838 sources again in a scratch clone (``make slice-synth-final NUM_CORES=4``, 61,152 cells) and timed them the same way: -72.1 ps on ``u_coordinate_u.product_low[32]``, 31 endpoints below zero, as the first build read.
The two worst paths run through the same RTL (a reciprocal bit into the partial products of ``vpp_image_coordinate``), and they differ in how the flat ABC run of the synthesis script buffers that bit and which Vt it picks:

.. list-table::
   :header-rows: 1

   * - worst unplaced path
     - 66e7838
     - 49e1e00
   * - start, fan-out from the register to the partial products
     - ``reciprocal[3]``, a chain of seven ``BUFx2`` and ``BUFx3`` of ten loads each, 204 ps
     - ``reciprocal[11]``, one inverter and two ``BUFx4f``, 68 ps
   * - partial products and sum
     - mostly RVT ``XOR2x2`` and ``XNOR2x2``, 45 to 62 ps each
     - mostly SLVT, 29 to 57 ps each
   * - slack at SS, no wires
     - -72.1 ps
     - +50.7 ps

The fan-out chains differ by 136 ps, more than the 123 ps between the two netlists.
ABC maps the flattened slice in one run, so the buffering of these bits follows changes elsewhere in the netlist, and the RTL changes above were enough to move it.
No synthesis setting or part of the patch was changed, because the netlist of 49e1e00 meets timing at placement.
The same swing can come back with a later change to either revision, and the placement check is where it will show.

Stages
^^^^^^

Each figure below is read by a one-off OpenSTA script (one corner a session, functional constraints, propagated clocks from the clock tree on, placement estimates for the wires with clock wires on M5 as the flow estimates them) on a copy of the stage's database, except where the flow's own report is named.
Cells exclude taps, fill and the SRAMs, and utilization is the plan's reading (cells and taps over the rows).

.. list-table::
   :header-rows: 1

   * - final, 49e1e00
     - setup at SS
     - hold at FF
     - slew pins at SS
     - clock pins over 60 ps at TT
     - routing
     - utilization
     - cells
     - wall time
   * - synthesis
     - +50.7 ps (no wires, ideal clocks)
     -
     -
     -
     -
     -
     - 61,813 (Yosys, with the SRAMs)
     - 5 min 47 s
   * - floorplan in the base database
     - no violation (the flow's repair)
     -
     -
     -
     -
     - 53.3%
     - 61,888 (the frozen step's count)
     - 1 min 31 s
   * - placement
     - +1.5 ps, 0 endpoints (the flow's check)
     - -11.0 ps before the tree (the flow's check)
     - 0
     - no tree
     -
     - 55.8%
     - 65,826
     - 22 min
   * - clock tree
     - -21.8 ps, 32 endpoints, -0.20 ns
     - +9.8 ps
     - 0
     - 61, worst 133.2 ps
     -
     - 63.2%
     - 76,958
     - 23 min
   * - global route
     - -14.0 ps, 6 endpoints, -0.05 ns (the flow's estimate on the global route: -34.2 ps, 13 endpoints, -0.21 ns)
     - +9.7 ps
     - 0
     - 61, worst 133.2 ps
     - no overflow, 545,782 um
     - 64.0%
     - 78,318
     - 60 min
   * - detailed route
     - not read
     - not read
     - not read
     - not read
     - ended by the out-of-memory killer at 80% of the first pass, 12,804 violations by then, 20.1 GB
     - 64.0%
     - 78,318
     - 63 min, unfinished

The flow's own readings against the base:

.. list-table::
   :header-rows: 1

   * - figure
     - final, four threads
     - base, ten threads
   * - placement check, setup and hold at SS
     - +1.5 ps, -11.0 ps
     - +8.9 ps, -11.6 ps
   * - timing-driven global placement, buffering
     - +7.6% of cell area
     - +9.1%
   * - clock tree stage, setup after repair
     - -21.4 ps, 12 endpoints, -0.13 ns
     - -19.8 ps, 13 endpoints, -0.14 ns
   * - clock tree stage, hold buffers
     - 9,324
     - 8,668
   * - clock pins over 60 ps at TT after the tree (the script above)
     - 61, worst 133.2 ps
     - 7, worst 131.9 ps, all on SRAM clock pins
   * - global route, setup after repair
     - -34.2 ps, 13 endpoints, -0.21 ns
     - -33.2 ps, 27 endpoints, -0.32 ns
   * - global route, hold buffers
     - 648
     - 514
   * - global route, wire length
     - 545,782 um
     - 521,997 um
   * - detailed route, violations at 80% of the first pass
     - 12,804
     - 13,016 (23,697 after the pass)

Both builds go through the clock tree and the global route within a few picoseconds of each other.
The worst path of the final after both stages is ``group_products[33]`` into ``u_egress.group_sum[16]``, the four-lane sum of the egress, which the patch does not change: 22 gates, mostly OR, AO and OA, in one carry chain.
The global route needed five extra iterations for one gcell that was one track over (the base needed four), and ended with no overflow.

Clock tree
^^^^^^^^^^

The final's tree leaves 61 clock pins over 60 ps at TT by placement estimate, against 7 in the base.
The base's seven, and six of the final's worst nets, are SRAM leaves: each SRAM hangs on the nearest free leaf buffer of the register tree, 45 to 71 um away, in both revisions.
What the final adds are leaves of two gated trees in the sampler, whose registers are spread over the slice:

- ``clknet_4_3__leaf__059099_`` (address stage) drives three registers between (25.7, 25.2) and (64.5, 140.0) um from one ``BUFx24``, 133.2 ps at ``u_sampler.address_row_odd``,
- ``clknet_3_6_0__059094_`` (lane 0 weights) drives six registers over 65 x 63 um, 122.6 ps.

No larger driver exists, so the clock stage's slew repair, one size up at 65 ps at SS, leaves them as they are.
The ECO's functional step splits this class of net (``flow/vpp_slice/clock_split.tcl`` at 60 ps at SS), so the clock stage was not changed for the final.
These counts are placement estimates, and the routed figures can differ either way.
Whether the split and the ECO's route bring the final under 60 ps is open, since the ECO did not run.

Checks
^^^^^^

- ``flow/check_floorplan.py`` on the final's ``2_floorplan.odb`` and ``3_place.odb``, as ``make check-final`` runs it, fails on the same item as before: 53.3% at the floorplan against the base netlist's 51.0% with one point of tolerance (the base's floorplan at this commit reads 50.9%). Outline, macros, keep-outs, pins, supply pins, layers and scan pass, with seven ``clk_core`` chains of 966 flops and the ``clk_ring`` chain of 533, and 55.8% after placement.
- The placement check passes in both modes, with shift setup at +388.7 ps.
- ``make early-final NUM_CORES=4`` (2.5 minutes): placement (taps), exceptions, constrained and sdc pass, SIGNOFF PARTIAL.
- ``signoff run signoff/vpp_top_final.toml --only lock,design,bench,coverage,mutants -j 4`` (12 minutes), since the RTL changed after the run at 9a2c38d: design and all bench runs pass with 4.0 cycles a voxel and a latency of 49 cycles, coverage reads 99.3% of lines and 98.7% of branches, and the mutants 28 of 30 and 20 of 20. The two survivors are those of the earlier draw (bit 3 of a constant in the bias table address of ``vpp_slice_ring_stop.sv``, and ``spine_write_valid`` stuck at 1 in the column word of ``vpp_top_broadcast.sv``), and still need better tests. Lock was not applicable in this clone.

Top of the final revision
^^^^^^^^^^^^^^^^^^^^^^^^^

``make top-final-synth`` to ``make top-final-gds`` (``flow/final.mk``) run the base top's stages with ``SLICE_REVISION=final``, which gives them the patched sources (the top's ring stop reads ``REVISION`` 1), the work folder ``build/top_final`` and the final slice's views, as ``signoff/vpp_top_final.toml`` expects.
``make -n`` prints the same commands for the base top as before, so its stamps stand.
``make top-final-floorplan NUM_CORES=4`` ran on views written from the final's placement, since no final abstract existed: 49,519 cells after synthesis (3 min 36 s), and a die of 603.234 x 364.500 um with the six slices placed, the base's die.
``make top-final-place NUM_CORES=4`` then ran in 18 minutes on views written again from the final's clock tree database, and its report (``top_3_place.rpt``) reads 51,609 top cells, setup +3.3 ps at SS and hold -20.3 ps at FF with ideal clocks, before any hold repair.
The final top was taken no further, and its floorplan was not compared with the base top's database, which this clone does not hold.

Not run
^^^^^^^

- the detailed route to its end, the fill and finish, the ECO and the abstract of the final slice,
- ``signoff run signoff/vpp_slice_final.toml``, whose configuration names the ECO database, and any ``--only slack,clocks,electrical,drc`` on a routed database, since none exists,
- the final top past its placement, and its sign-off,
- the gate-level runs, IR drop and power of the final.

The next build of the final needs a slot in which its detailed route (about 20 GB on four threads) does not overlap another large route, or more threads and the memory that goes with them.
Its clock pin slew after the ECO and the egress sum path are the figures to read first.

Detailed route and a routed sign-off trial (198f114)
----------------------------------------------------

The third build took the final's clock tree and global route of a clean clone at b579991 (run table) and routed them at 198f114 with ``make slice-route SLICE_REVISION=final NUM_CORES=8``, holding the earlier stages with ``-o``, beside the base's sign-off and top layout. The route reached 0 violations in eight passes (22,654 after the first, 45 after the fourth) in 3 hours 20 minutes at 24.4 GB, with 428,362 um of wire, and ``make slice-finish`` wrote its GDS.

Its ECO and abstract have not run, so ``signoff/vpp_slice_final.toml`` still has no database. A full sign-off run on a scratch copy of that configuration that names the flow's base variant (``-j 4``, 70 minutes) gave SIGNOFF FAIL with 24 checks passing:

.. code-block:: text

   FAIL  crossings   unlisted/func: 256 crossings with no [[crossing]] entry: u_ring_stop.bias[1][1] (clk_ring) to u_project.active_bias[9] (clk_core)
   FAIL  electrical  slew/func/SS: 20 pins over; worst _104570_/B 0.3281 ns (at most 0.32)
                     port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   FAIL  slack       setup/func/SS: -0.011139 ns, u_project.u_matrix_mac.y[11] to product_2[2][47]; 6 of 15948 endpoints miss
                     hold/func/FF: -0.000332 ns, u_feature_bank0_0.write_data[46] to u_feature_bank2_0.u_macro/wd_in[46]
                     hold/shift/SS: -0.051576 ns, rst_core_n to u_core_reset_sync.stage_1/D
   FAIL  clocks      slew/func/TT: 147.38 ps (at most 60), u_sampler.address_query[72]/CLK; 44 of 7297 pins over
   PASS  routing, lvs, drc (68 of 340 windows), ir, power, gatesim, bench, coverage, mutants, goals, frozen, ...

- The depth bias table is a second set of ring-domain shadow registers that the final loads into ``u_project.active_bias`` on the apply marker, as the matrices are loaded. The final's configuration now lists it with the matrices' crossing, and ``--only crossings`` passes with it.
- The clock pin slew on the gated sampler trees and the shift hold on the reset pin are what the base's ECO repairs (clock split, shift pass); the final's ECO is next.
- ``scan_in[7]`` reaches its first flop's scan input straight from the pin. The base's sign-off runs pass this check, most likely because the hold repair put a buffer behind every scan input there; we did not trace which. The scan stitch should place a port buffer on every scan input, as it does on every scan output, rather than leave it to the hold repair.

The goals pass: 4.0 cycles a voxel and 49 cycles of latency on the final bench, and 63.5% plan utilization routed (53.3% at the floorplan).

The final's ECO, abstract and sign-off (198f114 clone)
------------------------------------------------------

In the same clone (198f114, with the crossing entry of 0a53a5a copied into ``signoff/vpp_slice_final.toml``), ``make slice-abstract SLICE_REVISION=final NUM_CORES=8`` (earlier stages held with ``-o``) ran the base's full ECO steps on the routed final for the first time: the functional pass (clock split of 29 buffers in three rounds on the sampler's gated trees, setup repair, 52 hold buffers), the shift pass (27 hold buffers), the route of every signal net (78,451 nets; 21,167 violations after the first pass, 0 after seven, 2 hours 10 minutes on eight threads) and the Vt step.
The Vt step read setup -5.9 ps and hold -11.9 ps at FF after that route.
Its full sign-off (``-j 4``, 75 minutes) gave SIGNOFF FAIL with 27 checks passing, among them clocks, electrical (``scan_in[7]`` now meets a hold buffer), routing, DRC, LVS, IR, power, gate-level runs, bench, coverage, mutants, frozen and the goals:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.005875 ns, u_project.u_matrix_mac.product_0[0][31] to sum_0[0][25]; 2 of 15948 endpoints miss
                 hold/func/FF: -0.011731 ns, u_feature_bank0_0.write_data[49] to u_feature_bank2_1.u_macro/wd_in[49]; 10 of 15448 endpoints miss
   FAIL  record  (the run was not recorded)

The two setup misses run through SLVT logic alone between LVT registers, which the Vt step's setup round left out, and the ten hold misses are SRAM write data inputs, which no step of the Vt step looked at.
The Vt step now takes the registers of a setup path too and has a hold round that moves hold paths to RVT where setup holds (0d7aeef).
Run again on the same route, it read setup +4.8 ps and hold +1.0 ps by its own extraction (63 swaps); the full sign-off of that database is recorded in the run table.

With the hold round's 5 ps margin (da3c731's ``eco_vt.tcl`` copied into the same clone) the Vt step swapped nothing in its hold round and read hold -11.9 ps again: the round swapped the cells of every path under the margin at once, one of them cost setup, and the whole round was undone.
The third full sign-off (``-j 3``, 1 hour 40 minutes) read the first one's hold miss (-11.7 ps on 10 SRAM write data inputs) with setup +4.8 ps, 27 checks passing.
The hold round now swaps and judges each path on its own (6c378e2).
On the same route it swapped 28 cells on 14 paths and read setup +4.8 ps and hold +1.6 ps by its own extraction (83 swaps in all).
The fourth full sign-off (``signoff run signoff/vpp_slice_final.toml -j 6 --out build/signoff/vpp_slice_final4``, 38 minutes) passed 27 checks and failed slack on one endpoint and the record:

.. code-block:: text

   FAIL  slack   hold/func/FF and hold/shift/FF: -0.003848 ns, u_ring_stop.bias[27][3] (QN) to u_ring_stop.bias[23][5] (SI); 1 of 15448 endpoints miss
   FAIL  record  (the run was not recorded)

The SRAM write data inputs now pass (+2.0 ps at the worst).
The last miss is a scan shift path in the ring domain through two RVT hold buffers, whose launching register stays LVT because its swap costs setup elsewhere; sign-off reads it 5.4 ps below the step's own reading, more than the margin.
It needs a hold buffer, that is a route, or a margin sized from this gap; the next build of the final takes both from the route onwards.

The final top on the signed-off final slice (clean clone, views of 10a782e)
---------------------------------------------------------------------------

In the clean clone that holds the signed-off final slice (built at 38c7fa6, Vt step at 1294421), the final slice's views were written again with ``flow/scripts/abstract.tcl`` of 10a782e (derates and edge tables; closure record, The slice views: derates and edges), and ``make top-final-grt TOP_CORES=7`` built the final top from synthesis.
The base top at 9da5fb9 is the comparison; it was built on the base slice's views of that time.

.. list-table::
   :header-rows: 1

   * - figure (the flow's stage report)
     - final top, this run
     - base top at 9da5fb9
   * - placement: setup at SS / hold at FF (ideal clocks)
     - +2.1 ps / -28.8 ps
     - -0.4 ps / -0.1 ps
   * - clock tree: setup at SS
     - -73.6 ps, 53 endpoints, ``fused_ready`` into the output stage's clock gate ``_87129_/ENA`` (and its clones at -72.9 and -50.2 ps), then voxel ports (-33.6 ps)
     - -7.6 ps, 6 endpoints, voxel ports
   * - clock tree: ``clk_core`` latency at SS, mean (min to max)
     - 664.0 ps (646.4 to 723.3)
     - 607.1 ps (584.2 to 637.9)
   * - slice insertion at SS, by the slice's view
     - 293.4 ps
     - 254.2 ps
   * - global route: hold repair at FF
     - from -29.6 ps / -11.36 ns on 2,010 endpoints to -25.1 ps / -3.06 ns after 1,680 iterations, unchanged over the last 30; stopped by hand
     - from -24.3 ps / -3.91 ns to -13.9 ps / -1.33 ns, ended by itself

The final slice's own tree is longer: its SS view gives ``clk_core`` 225 to 362 ps inside the slice, the base slice's 205 to 315 ps.
The top balances its registers to the slices' insertion, so its mean arrival moves 57 ps later, and a port budget counts from that mean while the output stage's clock gates are reached ahead of it: ``fused_ready`` into the gates' enable loses about what the tree added.
The same path was -96.4 ps at the final top's clock tree stage at 198f114 and +43.5 ps by a placement estimate on the base top at 9da5fb9.
The global route's hold repair stalled on the voxel port registers, whose setup and hold window the top ECO's window step handles after the route (closure record, The routed top and the ECO's window step); its repair of the rest had not converged either, so the run was stopped there and no route was started.
The final slice's sign-off runs read the same: clock latency 281 ps and skew 165 ps at the final slice against 261 ps and 95 ps at the base slice (the ``clocks`` figures of ``vpp_slice_final`` and ``vpp_slice``), so its tree spreads further; which branches are late, and whether the ECO's clock split (29 buffers on the sampler's gated trees in the final's first full ECO) is among the causes, was not traced.
The output stage (``rtl/vpp_fusion_output.sv``) already has a two-entry skid buffer, so the pipeline stops on its hold register alone; the port reaches only ``output_open``, which loads the 147-bit ``fused_word`` register, and synthesis turns that load enable into the clock gates above.
The two fixes at the cause are a final slice tree no longer than the base's, or that register kept off a clock gate (a multiplexer on its data, so the enable path ends at the registers' mean arrival rather than ahead of it), as the slice's ports were kept off gate enables at fa25c06; neither has been made.
Both output registers' enables carry the port (``fused_word`` loads on ``output_open``, ``hold_word`` on ``push & !output_open``).
A selection on Yosys's ``clockgate`` pass does not leave them out: tried in the clone (a change to ``flow/scripts/synth.tcl`` that was not committed and was undone), a selection of every cell but those registers left the whole top with no clock gate at all (0, against 125), because the pass skips a module that is only partly selected; the exclusion needs another route, in the RTL or after the pass.

The final top's output registers off clock gates, judged at global route (23b006f, preliminary views)
------------------------------------------------------------------------------------------------------

``flow/vpp_top/synth_final.tcl`` (a2f6202) keeps the 294 flops of ``fused_*`` and ``hold_word`` off clock gates, so that ``fused_ready`` ends at their data multiplexers rather than at a gate's enable ahead of the registers' mean arrival.
It was judged in a clean clone at 23b006f on a new machine, where the final slice was being rebuilt (``make slice-final-abstract NUM_CORES=6``): once that slice had its clock tree, ``make top-final-cts`` and then ``make top-final-grt`` (``TOP_CORES=4``, nice 10) built the final top on views written from the final slice's ``4_cts.odb`` (``top-slice-preliminary``), not on its abstract.
Those views carry the final slice's tree as built, and the slice insertion that the top balances to is the figure below.

.. list-table::
   :header-rows: 1

   * - figure (the flow's stage report)
     - final top, this run (preliminary views)
     - final top at 10a782e (abstract of the 38c7fa6 slice)
   * - synthesis
     - 50,117 cells, 123 clock gates, 294 flops ungated
     - 125 clock gates
   * - clock tree: setup at SS
     - -1.2 ps, 2 endpoints (``voxel_query[7]`` into ``u_ingress.voxel_entry[0][59]``; weighted sum -0.3 ps)
     - -73.6 ps, 53 endpoints, ``fused_ready`` into the output stage's clock gates
   * - clock tree: hold at FF
     - -13.2 ps
     - not in this table's source
   * - clock tree: ``clk_core`` at SS, mean (min to max); slice insertion
     - 622.4 ps (604.7 to 662.7); 289.3 ps, slices -10.4 to +3.9 ps from the top's mean
     - 664.0 ps (646.4 to 723.3); 293.4 ps
   * - global route: overflow, wire
     - 0, 709,630 um
     - 0
   * - global route: setup at SS / hold at FF
     - met (0.0 ps) / -5.1 ps after the repair (76 hold buffers, RSZ-0064 on the voxel entry registers, at -5.15 ps, TNS -0.22 ns)
     - hold repair stalled at -25.1 ps / -3.06 ns and was stopped

The ``fused_ready`` paths no longer appear among the misses, and the voxel input registers are again the only hold misses, which the top ECO's window step takes after the route.
The run ended at global route by design; the final top is to be built again from synthesis on the final slice's abstract, since its views are stage inputs.

The final slice's rebuild in the same clone then finished (``make slice-final-abstract NUM_CORES=6`` at nice 15, its stages from the ECO on at 626e247): its ECO's repair read -31.0 ps with its margin before the route of every net, the route ended with 0 violations, and the Vt step read ``setup 1.5 ps, hold 4.2 ps, slew pins over 0, clock pins over 29`` (77 swaps; the clock pins are counted against the step's own bound, below sign-off's).
``make top-final-grt SLICE_REVISION=final TOP_CORES=4`` (nice 10) then built the final top again from synthesis on that slice's abstract.
At its clock tree stage it read setup -3.3 ps at SS (8 endpoints: ``voxel_query[6]`` and ``[5]`` into ``u_ingress.voxel_entry[1]``, then the weighted sum at -0.4 ps) and hold -10.5 ps at FF, with ``clk_core`` at SS at a mean of 622.1 ps (593.7 to 677.4) and a slice insertion of 293.4 ps (slices -4.4 to +9.7 ps from the top's mean), the same insertion as the 38c7fa6 slice's abstract, where the clock tree stage had read -73.6 ps on ``fused_ready``.
So on the real abstract too the output registers' enable is no longer among the misses; its global route had not ended when this record was written.

The rebuilt final slice's sign-off run in the same clone (``signoff run signoff/vpp_slice_final.toml -j 6`` at nice 5, not recorded, lock compared):

.. code-block:: text

   SIGNOFF PASS vpp_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   setup/func/SS 0.001455 ns; hold/func/FF and hold/shift/FF 0.001455 ns (fwr_data[13] into write_data[13])
   port_skew/func/SS/clk_core 0.019028 ns (at most 0.04545); slew/func/TT 52.678 ps, 0 of 7297 pins over
   drop/VDD 0.63557 %, drop/VSS 0.75071 % (at most 1); power 83.3 mW; record 20 of 20 within 2% of runs/signoff.csv

The final top's global route and route on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route of that build (``make top-final-grt SLICE_REVISION=final TOP_CORES=4``, clone at 626e247) was stopped with the previous session and run again from its clock tree stamp: 58 minutes, no overflow, 725,472 um of global wire, then its repair.
Its report: setup -61.7 ps at SS (TNS -0.67 ns), hold -14.8 ps at FF (``u_ingress.voxel_entry[0][118]``, where the hold repair stalled at -14.781 ps while its TNS fell from -4.4 to -3.1 ns).
The clone was then pulled to 36264df (no stage input of the top's flow up to its route changed) and ``make -o final-source -o top-synth ... -o top-grt top-gds SLICE_REVISION=final TOP_CORES=5 TOP_ROUTE_CORES=5`` (nice 5) routed it in 2 hours 1 minute on five threads beside the base top's ECO route and sign-off: 17,729 violations after the first iteration, then 2,251, 1,289, 39, 4, 3, 3 and 0 after the eighth.
The flow's report of the routed final top (``top_6_final.rpt``; the flow reads the constraints before the parasitics, so its port paths count from another reference register than sign-off's):

.. code-block:: text

   top_cells 66403, sequential 9065, cell area 9680.7 um2
   setup_wns_slow_ps -46.1 (TNS -1.31 ns, 99 endpoints), hold_wns_fast_ps -17.4
   clk_core SS mean 603.9 ps (581.2 to 660.0), slice insertion 293.4 ps, slices +7.2 to +50.9 ps from the top's mean
   -46.1 ps  75 endpoints  u_fusion.u_weighted_sum -> final_tree[18647]
   -18.3 ps to -1.9 ps     u_fusion.u_output -> clock gate enables (14 endpoints)
   -17.2 ps to -0.1 ps     column_word -> u_slice_3 and u_slice_2 (fwr_data, bcast_query, bcast_y)

These are the base top's classes of misses before its ECO (the weighted sum, the feature write data into the slices), plus the output stage's clock gate enables, which the final revision alone has.
Its ECO, with the route on the routed guides and the Vt step of a23f7ed, started in the same chain.

The final top's ECO
~~~~~~~~~~~~~~~~~~~

The ECO ran in the same clone on five threads (``make -o final-source -o top-synth ... -o top-route -o top-finish top-gds SLICE_REVISION=final TOP_CORES=5 TOP_ROUTE_CORES=5``, nice 5) with the base top's steps, each step's own reading:

.. code-block:: text

   functional repair   setup -46.1 ps -> +10.1 ps with its 10 ps margin (38 buffers out, 135 cells resized, 16 in); hold -17.4 -> -8.6 ps
   window step         setup -22.3 ps; hold -20.3 -> +0.2 ps (322 port paths short of hold, 525 of their buffers to SLVT, 6 hold buffers)
   shift repair        4 hold endpoints
   ECO route           1,494 changed nets with new guides, 66,445 on their own; 17,812 violations after the first pass, 0 after the seventh (1 h 47 min)
   Vt step             setup -24.1 -> -19.5 ps, hold 0.8 -> 5.1 ps (325 swaps on 71 setup paths, 65 on 35 hold paths, 37 cell by cell)

The flow's report on that database read -13.6 ps on two voxel query paths and -2.9 ps on ``voxel_valid``.
A session of its own on the Vt step's database and extraction, with both corners loaded as the ECO steps load them, read the worst path in full:

.. code-block:: text

   voxel_query[45] -> u_ingress.voxel_entry[0][97]   setup -19.5 ps at SS, hold +37.3 ps at FF
   data path: nine BUFx2 in SLVT (eight hold buffers and the port buffer), 18 to 24 ps each at SS, up to 2.7 fF a net
   on the window step's database the same chain read 17 ps a buffer at SS and 0.53 fF a net (placement estimates), setup +19.0 ps, hold +10.4 ps

So the hold buffers were placed on placement estimates that the route did not keep, and the routed path had hold to spare.
``flow/vpp_top/eco_spare.tcl`` (e10f129) reads the Vt step's database on its extraction and takes hold buffers off port paths that still miss setup, while the hold that each removal leaves stays above 3 ps.
On this database it took six (``hold19620`` and ``hold19573`` off ``voxel_query[45]``, then one each on the paths into ``u_ingress.voxel_count[1]`` from ``voxel_valid`` and into ``voxel_entry[1][73]``, ``voxel_entry[0][35]`` and ``voxel_entry[1][34]``) and left no port path short: ``setup 0.1 ps, hold 5.1 ps`` on placement estimates for the five changed nets.
A route of those five nets beside the kept wires (``detailed_route`` with every other wire in place) read 1,390 M1 and M2 spacing violations after its first pass (28 minutes) and none fewer halfway through its second, and was stopped; the second route (2a2c820) routes every net on the Vt step's guides with new guides for the changed nets, as the first did, on ten threads (``TOP_ROUTE_AGAIN_CORES=10``), and the Vt step runs again after it.

The second route took 56 minutes on ten threads (17,791 violations after the first pass, 2,248 after the second, 0 after the ninth), and the Vt step after it read ``setup -3.3 -> -3.0 ps, hold 2.9 -> 3.6 ps`` (77 swaps); the flow's report on the finished database read +2.4 ps setup at SS and +1.2 ps hold at FF (67,045 top cells).
``signoff run signoff/vpp_top_final.toml -j 10 --record`` on it (clone at 2a2c820, the final slice's own run linked for ``levels``):

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, equiv, grid, frozen, crossings, parasitics, macros, corners,
         coverage, constrained, clocks, exceptions, sdc, power, gatesim, routing, mutants, rtl, lvs
   FAIL  electrical   slew/func/SS and slew/shift/SS: 4 slice pins over 100 ps; u_slice_5/fwr_data[4] 137.2 ps, u_slice_1/bcast_query[92] 114.9 ps,
                      u_slice_5/fwr_data[17] 112.8 ps, u_slice_4/bcast_query[92] 107.3 ps
   FAIL  slack        setup/func/SS -2.96 ps, voxel_y[2] into u_ingress.voxel_entry[1][14] (4 of 20,081 endpoints, -6.6 ps in all)
   ir                 power.sources: ["M7", 601.36, 5.4] lies on no wire of VDD (and one of VSS)

The run was stopped in its DRC deck, since three checks had failed.

- The slew misses: two hold buffers of the window step (BUFx2 in SLVT) drive 20 to 24 fF to ``u_slice_5``'s feature write pins, and a BUFx5 drives a query bit to two slices; the pins were over their limit after the first ECO route too (the same reading on the first Vt step's database). The Vt step's slew round reads every pin against one limit of 320 ps and does not see a slice pin's 100 ps. The spare step now sizes such drivers up (39079d0): on the first Vt step's database it took ``hold30256`` to BUFx4, ``hold30197`` to BUFx3 and ``place15600`` to BUFx8, each bringing its loads at least 5 ps under the limit with 21.0, 23.6 and 170.2 ps of hold at them, then took off the same six hold buffers as before.
- The setup miss is another voxel port path with nine BUFx2 in SLVT, which met setup on the first route's extraction and missed it on the second's.
- The power sources of ``signoff/vpp_top_final.toml`` came from an earlier grid (2,210 points); ``make top-power-sources SLICE_REVISION=final`` on the final top's floorplan gives 3,298, the same crossings as the base top's, and c43fb58 writes them into the configuration.

With the spare step's sizing (39079d0) the chain ran again from the spare step on, in the same clone pulled to c43fb58: the spare step sized the three drivers and took off the six hold buffers (``setup 0.1 ps, hold 5.1 ps`` on placement estimates for 11 changed nets), the second route took 1 hour 5 minutes on ten threads beside a sign-off run and a CI run (17,959 violations after the first pass, 0 after the seventh), and the Vt step after it read ``setup -0.9 -> -0.1 ps, hold 3.3 -> 4.2 ps`` (30 swaps).
The flow's report: setup +4.8 ps at SS, hold +0.6 ps at FF, 67,045 top cells, ``clk_core`` at SS a mean of 603.0 ps (580.3 to 660.1).
Sign-off on it (``signoff run signoff/vpp_top_final.toml -j 10 --record``, started by a script when the chain ended):

.. code-block:: text

   FAIL  electrical   slew/func/SS and slew/shift/SS: 1 pin over, u_slice_1/bcast_query[92] 100.6 ps (at most 100)
   FAIL  slack        setup/func/SS -3.15 ps, voxel_y[2] into u_ingress.voxel_entry[1][14]; 28 of 20,081 endpoints, -35.0 ps in all,
                      every one a voxel port path (voxel_query[75], [30], [102], [23] next, -2.8 to -2.5 ps)
   PASS  lock, design, size, structure, grid, equiv, bench, frozen, placement, crossings, macros, coverage, parasitics, corners,
         clocks, constrained, exceptions, sdc, power, gatesim, routing, mutants, rtl, lvs, ir, drc (452 of 2,257 windows), levels, goals
   SIGNOFF FAIL vpp_top_final (not signed off): 28 passed; failed: slack, electrical
   hold +3.7 ps at FF; port skew 36.9 ps; clock slew 57.7 ps; IR 1.62 %; 517.8 mW (estimate); synth_cells 50111, logic_cells 47071

The run's ``--record`` rows for ``vpp_top_final`` were not committed, since the run failed.
In the same clone, ``make scan-top SLICE_REVISION=final`` passed (52 chains, 52,616 flops, 3,241 shift cycles), and ``make signoff-checks SLICE_REVISION=final`` on this run and the final slice's:

.. code-block:: text

   func SS   setup -3.6 ps (the voxel port paths), hold +24.0 ps; boundary into the slices: setup +3.4 ps, hold +76.8 ps
   func FF   setup +104.9 ps, hold +3.7 ps; shift SS and FF pass
   FLAT TIMING FAIL
   clk_core insertion SS 594/604 ps, FF 402/418 ps; port skew across levels 43.1 ps at SS, 49.5 ps at FF (limit 45): FAIL
   IR 0.64+1.56% and 0.75+1.62%; SLVT 17.8% of the unit; channels and layers pass
   TARGETS FAIL

The layout picture of this database is ``runs/pictures/vpp_top_final_eco.png`` (``make top-image SLICE_REVISION=final TOP_VARIANT=eco TOP_IMAGE_STAGE=6_final``).

Two readings of the ECO differ from sign-off's here:

- Port budgets. The ECO steps load both corners in one session, so ``at_mean_arrival`` picks one register for both, the one whose worst distance from the mean over the two corners is least; sign-off reads each corner in a session of its own and picks the register nearest that corner's mean (``u_view_queue.u_view_queue.store[27][10]`` at SS here). Every voxel port path read about 3 ps worse in sign-off than in the Vt step (-3.15 ps against -0.1 ps on the worst), where the signed-off base top read +0.3 ps against the step's +0.1 ps. A session of its own on this database, loaded as the ECO steps load it, named ``u_core_reset_sync.stage_3`` as the reference and read -0.08 ps setup on ``u_ingress.voxel_entry[1][14]``, the endpoint that sign-off read at -3.15 ps from ``u_view_queue.u_view_queue.store[27][10]``. The ECO's port paths want the reference of each corner as sign-off picks it (the maximum input delays from the slow corner's pick and the minimum ones from the fast corner's), or a setup margin on port paths that covers the difference.
- Slew. The spare step took ``place15600`` to a BUFx8 on its reading of 95 ps or less at the slices' pins; after the route the pin read 100.6 ps. Its margin of 5 ps is too small for a net that the route takes again.

A third reading differs from the base's: the port registers of both levels spread 49.5 ps from their common mean at FF, against 45 ps, where the base top and slice read 40.2 ps; the final slice's tree is longer (final revision record, earlier sections), and the top's tree was balanced to the slice's views at SS.

The first two are the next changes to the ECO. Each needs another ECO route of the final top (about an hour on ten threads) and its sign-off, and the base top's ECO runs again with them from the first step that they change, with its sign-off, since its database may change too.

``flow/vpp_top/eco_spare.tcl`` repeats the window step's listing of the port paths that miss a side (the duplicates tool pairs the two); folding both into one procedure changes the window step's script and so reruns both tops' ECO routes, so it waits for the next ECO change that reruns them anyway.
