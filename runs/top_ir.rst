Top static IR drop
==================

The top's share of the static drop is 2.0% of the 0.7 V supply (14 mV) on each rail, beside 1.0% inside a slice.
Sign-off of the clean build at b7831f0 (``signoff run signoff/vpp_top.toml`` inside ``make signoff``) read 2.59% on VDD and 2.43% on VSS:

.. code-block:: text

   Net              : VDD
   Total power      : 5.03e-01 W
   Worstcase IR drop: 1.81e-02 V
   Percentage drop  : 2.59 %

   Net              : VSS
   Worstcase IR drop: 1.70e-02 V
   Percentage drop  : 2.43 %

We read where that drop builds up, changed the top's grid there and judged the change on the same placement by an estimate.
No full build has been run on the new grid.

Drop map
--------

.. image:: pictures/vpp_top_ir.png

``flow/vpp_top/ir_map.py`` draws the map from the voltage files of that sign-off run (``make top-ir-map TOP_IR_SIGNOFF=<b7831f0 build>/build/signoff/vpp_top TOP_IR_MAP=runs/pictures/vpp_top_ir.png`` at 052f092).
A slice is a black box with one supply terminal, so it is filled with that terminal's drop, and each of the top's cells is drawn where it stands.
The spine is outlined in white.

- Every slice terminal is over the limit: 17.6 mV in the north row and 18.1 mV in the south row on VDD, 15.8 and 17.0 mV on VSS.
- The top's own cells see at most 4.1 mV on VDD and 5.4 mV on VSS, in the spine.
- The six slices lie within 1.2 mV of each other, so nothing builds up towards the die edge.
  The sources are spread over the whole die, one at every crossing of the SoC's M8 straps (21.6 um apart) with the top's M7 straps.

The drop is therefore local to the way each slice is joined to the grid.

Where it builds up
------------------

A slice draws 116.2 mA (81.35 mW in the slice's own sign-off run, at 0.7 V), and the six take 488 of the top's 503 mW.
The solver joins the slice's supply terminal to the centre of each of its 30 M6 strap pins, at x = 96.741 um in the slice, so each strap's current leaves the grid there.
In the current files of the sign-off run the straps of the worst slice carry 2.9 to 5.3 mA each on VDD, the most on those nearest an M8 row.
That current reaches the pin's centre from the two nearest M7 crossings: 1.771 um and 7.541 um away on VDD, 1.035 um and 8.277 um on VSS.

We followed the largest strap current back to its source through ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of that run, at 0.38 ohm a square on M6 (0.288 um straps), 0.401 on M7 (0.544 um straps) and 8.2 ohm a V6 cut.
Each step is its current times the resistance of that piece, and the steps add up to the terminal's drop.

.. list-table::
   :header-rows: 1

   * - step
     - VDD, ``u_slice_5``, strap at y = 3.42 um (5.32 mA)
     - VSS, ``u_slice_3``, strap at y = 57.81 um (5.79 mA)
   * - source on M7 at the M8 row
     - 0 (ideal source)
     - 0 (ideal source)
   * - M7 from the source to the crossing
     - 4.70 mV (3.23 mA over 1.98 um)
     - 5.55 mV
   * - V6 array of 3 x 2 cuts (1.37 ohm)
     - 4.41 mV (3.23 mA)
     - 5.23 mV (3.82 mA)
   * - M6 from the crossing to the pin's centre
     - 8.99 mV (3.85 mA over 1.771 um)
     - 6.19 mV (4.54 mA over 1.035 um)
   * - at the terminal
     - 18.1 mV
     - 17.0 mV

On VDD about half of the drop lies on the M6 run to the pin's centre, and a quarter each in the via array and on the M7 strap.
On VSS, whose nearest crossing is closer to the centre, the three steps take about a third each.
The spine's rails carry only the top's own 15 mW and stay under 6 mV.

The M6 part follows from the solver's model of a macro.
In the slice the current is drawn along the whole strap, and a uniform load between two crossings 9.3 um apart would drop about 0.3 mV (derived), but sign-off judges the model, so the grid has to bring the current to the pin's centre.

Grid change
-----------

Three changes to ``flow/vpp_top/pdn.tcl`` and ``layout.tcl`` (3120f3d):

- The M6-M7 arrays, over the slices and in the spine, take the via rule's cut pitch of 78 nm in both directions, which gives 4 x 7 cuts (0.29 ohm) at each crossing where there were 3 x 2 (1.37 ohm).
  The cuts stand 46 nm apart, and the deck's V6 spacing is 45 nm.
  The old pitch of 0.34 x 0.08 um met the spacing but left most of the crossing empty.
- Three M7 straps of each net in every 20 um, 6.208 um apart, 33 to the slice pitch of 204.864 um (22 before), so every slice still sees the same crossings.
- The first VSS and VDD pair straddles each slice's centre line, 0.373 um and 0.363 um from it, on the 32 nm grid.

The slice's grid, the layers (M1 to M6 in the slice, M1 to M7 at the top), the strap width of 0.544 um and the definition of the sources are unchanged.
The sources of both sign-off configurations are regenerated from the new straps: 1,649 crossings a net for the top (``flow/scripts/top_power_sources.tcl``, 1,105 before) and 31 crossings a net on each slice M6 strap (``flow/scripts/slice_power_sources.py``, 21 before).
The flow's own pdn step, run by hand at 3120f3d on the b7831f0 ``2_3_floorplan_tapcell.odb`` (``do-2_4_floorplan_pdn``, 17 s), inserts the grid without a warning from pdngen, and both scripts give exactly the committed lists from its database.

Judging the change
------------------

``make top-grid-ir`` takes the routed top of the b7831f0 build, removes its supply wiring and pins, draws the grid again with pdngen from a pdn script, and solves it with ``analyze_power_grid``.
Power is the sign-off run's, instance by instance (``power/instances.tsv``), with each slice at its own run's 81.35 mW.
The sources are the crossings that ``top_power_sources.tcl`` lists for that grid, each a square of the strap width on M7, and the resistances are the platform's.
Run on the b7831f0 grid it gives sign-off's figures again, so the figures below are estimates on the same footing as sign-off's, on the b7831f0 placement.
The rows marked 3120f3d come from that commit: ``make top-grid-ir TOP_IR_SIGNOFF=<b7831f0 build>/build/signoff/vpp_top TOP_IR_SLICE_SIGNOFF=<b7831f0 build>/build/signoff/vpp_slice``, with ``TOP_IR_PDN=`` (the database's own grid) and ``TOP_IR_WORK=build/top/grid_ir_b7831f0`` for the b7831f0 grid, on two and four threads.
The variants ran by the same method in the working tree before 052f092, from pdn scripts written by hand for the trial, which are not committed.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - M7 straps, share of the die width
     - routed M7 segments under a strap (of 132)
   * - b7831f0 (sign-off)
     - 2.59% (18.1 mV)
     - 2.43% (17.0 mV)
     - 130, 11.7%
     - 0
   * - b7831f0, this method at 3120f3d
     - 2.59% (18.1 mV)
     - 2.44% (17.0 mV)
     - 130, 11.7%
     - 0
   * - 4 x 7 cuts only
     - 2.35%
     - 2.16%
     - 130, 11.7%
     - 0
   * - centred pairs only
     - 2.06%
     - 2.16%
     - 130, 11.7%
     - 15
   * - 4 x 7 cuts, centred pairs
     - 1.73%
     - 1.81%
     - 130, 11.7%
     - 15
   * - 4 x 7 cuts, centred pairs, three straps in 20 um, at 3120f3d (adopted)
     - 1.53% (10.7 mV)
     - 1.60% (11.2 mV)
     - 194, 17.5%
     - 14
   * - 4 x 7 cuts, centred pairs, four straps in 20 um
     - 1.38%
     - 1.45%
     - 258, 23.3%
     - 40
   * - 4 x 7 cuts, four straps in 20 um, not centred
     - 1.46%
     - 1.73%
     - 259, 23.4%
     - 30

On their own the vias take 0.24 and 0.28 points off VDD and VSS, and the centred pairs 0.53 and 0.28.
Together they take 0.86 and 0.63, more than the sum on VDD, because the short M6 run sends more of each strap's current through the nearest array.
The third strap takes a further 0.20 and 0.21 points.
We adopted three straps rather than two for the margin it leaves against a rise in the slices' power (1.60% leaves 0.4 points, 1.81% only 0.2), and not four, whose gain is small against a quarter of M7.

Sign-off's own ir check was then run on the database that ``make top-grid-ir`` wrote for the new grid, with the regenerated sources (``signoff run signoff/vpp_top.toml --only ir -D results=build/top/grid_ir -D layout=grid --out build/top/signoff_ir -j 2`` at 3120f3d).
The b7831f0 build's netlist and GDS were linked into that folder, and the slice's b7831f0 sign-off report was put under ``build/signoff/vpp_slice`` for the slices' power.
Without that report the check gave each slice no power and read 0.50%, which we discarded.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 606 s
           fail pending/*: nothing fails under the pending row vpp_top:ir: remove the row
           note: static, with ideal supplies: VDD at the 1649 points of power.sources; VSS at the 1649 points of power.sources

Its report gives the two passing items as "1.5211 % (at most 2), 10.6 mV at u_slice_3" for ``drop/VDD`` and "1.5856 % (at most 2), 11.1 mV at u_slice_3" for ``drop/VSS``, within 0.01 points of the estimate.
The database still has the b7831f0 signal route, with 14 M7 segments under the new straps, so this is a trial of the ir check alone, and the pending row stays until a full build reads the same.

On the new grid the same path reads, from the current files of the 3120f3d estimate:

.. list-table::
   :header-rows: 1

   * - step
     - VDD, ``u_slice_3``, strap at y = 3.42 um (6.54 mA)
     - VSS, ``u_slice_3``, strap at y = 57.81 um (7.47 mA)
   * - M7 from the source to the crossing
     - 6.76 mV
     - 6.51 mV
   * - V6 array of 4 x 7 cuts (0.29 ohm)
     - 1.33 mV (4.55 mA)
     - 1.60 mV (5.46 mA)
   * - M6 from the crossing to the pin's centre
     - 2.58 mV (5.38 mA over 0.363 um)
     - 3.09 mV (6.27 mA over 0.373 um)
   * - at the terminal
     - 10.7 mV
     - 11.2 mV

M7 from the source is now the largest step, because the nearest crossing takes a larger share of each strap's current.
The next step down would be a closer M8 pitch, which belongs to the SoC, or wider M7 straps (the deck allows 0.608 um, 11% less resistance).

.. image:: pictures/vpp_top_ir_estimate.png

The map of the new grid is drawn by the same script from the voltage files of the 3120f3d estimate (written by ``make top-grid-ir`` as ``build/top/grid_ir/vpp_top_ir.png``), so it is an estimate.
It shows 9.4 mV at the north slices' terminals and 10.7 mV at the south ones on VDD, and 10.0 and 11.2 mV on VSS.

Routing and DRC.
The routed top uses M7 for 390 um of its 615,773 um of signal wire (132 segments, all in the spine).
The new straps cover 17.5% of the die width where the old ones covered 11.7%, and 14 of the 132 segments lie under a strap, so a new route moves them; we see no obstacle to routing in that.
``flow/vpp_top/grid_clip.py`` runs the flow's KLayout deck on a clip of M6, V6 and M7 where slice 0's centre line meets the spine, which holds both kinds of array.
On the new grid it finds no marker beyond V6.M7.AUX.2, which marks all 672 cuts of the clip as it marks every cut of the b7831f0 grid (72 in the same clip), whose top passed sign-off's DRC.
The same check fails on that clip with one cut added 70 nm from another (V6.S.1-2-3 and V6.AUX.1).

Slice.
The slice's IR run is fed where the top's M7 straps cross its M6 straps, so it moves with the top's grid.
Its own ir check with the 31 crossings a strap (``signoff run signoff/vpp_slice.toml --only ir --out build/slice/signoff_ir -j 2`` at 3120f3d, on the b7831f0 slice build) read 0.68% on VDD (4.73 mV) and 0.86% on VSS (6.02 mV), where the b7831f0 run read 0.71% and 0.88%.

.. list-table::
   :header-rows: 1

   * - rail
     - slice, b7831f0
     - top, b7831f0
     - sum, b7831f0
     - slice, new crossings
     - top, new grid
     - sum, new grid
   * - VDD
     - 0.71%
     - 2.59%
     - 3.30%
     - 0.68%
     - 1.52%
     - 2.20%
   * - VSS
     - 0.88%
     - 2.43%
     - 3.31%
     - 0.86%
     - 1.59%
     - 2.45%

The new-grid columns are sign-off's checks on the b7831f0 databases with the new sources, not a build.

Routed top on the new grid
--------------------------

The clean clone at 198f114 built the top on the new grid through detailed route and finish (on the slice's abstract of that clone; the run table's "Top at 198f114 before its ECO").
Sign-off's ir check alone on that routed database (``signoff run signoff/vpp_top.toml -D layout_results=<the flow's base results> --only ir -j 4``, 16 minutes) reads:

.. list-table::
   :header-rows: 1

   * - rail
     - top, routed on the new grid (198f114)
     - slice, clean build at 4610de7 after its Vt step (full sign-off)
     - sum
   * - VDD
     - 1.56% (10.9 mV, at ``u_slice_4``'s supply terminal)
     - 0.74%
     - 2.30%
   * - VSS
     - 1.63% (11.4 mV, at ``u_slice_4``)
     - 0.71%
     - 2.34%

Both levels are inside their shares (2.0% and 1.0%) and the sums inside 3%.
The run's only fail is its pending item, which asks for the ``vpp_top:ir`` row to be removed, and it is.
The sums pair two builds that differ only in the slice's scan input buffers and restitch; the slice's drop peaks at its clock buffers, away from the top's peak.

Not run
-------

- Timing on the new grid is read only before the top's ECO (run record "Closure of the base revision", "Boundary timing at 198f114").
- Current density is not judged (ASAP7's LEF gives no limit).
- The DRC deck ran on the clip alone, not on a GDS of the whole top.
