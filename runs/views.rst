Hand-off views of the base revision
===================================

We built the hand-off views with ``make views`` at 1c74bd1 on two threads, from copies of the routed databases of the clean build at b7831f0.
The copies are the slice after its ECO and the routed top (``6_final.odb`` with its GDS and SPEF each), at the paths that the sign-off configurations name.
The constraints are those of 9546c59, which differ from b7831f0's only in the slice's timing-view switch and in the top's case analysis on the scan inputs.
Both levels took 2 minutes 52 seconds, with 1.5 GB at the peak.
The views are described in the integration notes, section "Hand-off views".

.. list-table::
   :header-rows: 1

   * - view
     - ``vpp_slice`` (bytes)
     - ``vpp_top`` (bytes)
   * - GDS
     - 91,447,632
     - 183,413,374
   * - LEF
     - 89,331
     - 138,612
   * - Liberty SS
     - 444,645
     - 487,967
   * - Liberty TT
     - 444,040
     - 486,860
   * - Liberty FF
     - 443,720
     - 486,534
   * - netlist
     - 8,440,135
     - 7,318,976
   * - SPEF
     - 110,100,968
     - 104,236,796
   * - SDC ``func``
     - 5,110
     - 5,417
   * - SDC ``shift``
     - 2,926
     - 3,073

The final revision has no routed database, so ``make views`` stopped at its slice with exit 2, after the base views were written:

.. code-block:: text

   views: no database 'build/slice/final/results/asap7/vpp_slice/eco/6_final.odb' for the final slice

Checks
------

- A second ``make views-base`` found all 14 stages unchanged and wrote nothing (5.4 s).
- The view check failed (exit 2) on a copy of the top's views with the LEF removed and the fast Liberty emptied, and named both files. It failed the same way on the build folder with the top's LEF moved aside.
- The slice's Liberty and LEF at SS equal byte for byte those that the abstract script of 9546c59 writes from the same database, so ``make slice-abstract`` keeps its views, and the top's stages that hash them do not rerun.
- Both netlists equal the flow's ``6_final.v`` byte for byte (148,650 instances in the slice, 127,151 in the top).
- OpenROAD read both LEFs (193.482 x 161.46 um with 574 pins, 603.234 x 364.5 um with 614 pins) and all six Liberty files, and linked the top's netlist with the slice's.
- At SS on the base slice, ``report_checks`` found no path from an input to an SRAM, from an SRAM to an output, or from an input through an SRAM.
- At SS on the routed top with its functional SDC, the ``BUFx2_ASAP7_75t_R`` gives a 113.6 ps edge at ``test_mode``, 110.0 ps at ``fused_ready`` and at most 54.2 ps at any other input. The top's views take 115 ps.
- Sign-off's extractions of the top at SS, TT and FF in the clean run at b7831f0 equal the flow's SPEF below the header.

Open
----

The top's clock tree arcs have the maximum below the minimum in every corner, while the slice's are in order.
The cause was not looked for.

.. list-table::
   :header-rows: 1

   * - ``clk_core``, rising edge
     - slice min (ps)
     - slice max (ps)
     - top min (ps)
     - top max (ps)
   * - SS
     - 260.8
     - 397.0
     - 558.6
     - 369.2
   * - TT
     - 201.2
     - 311.7
     - 439.6
     - 292.4
   * - FF
     - 167.5
     - 263.9
     - 368.4
     - 247.6

Not run: the final revision's views, a comparison of the top's Liberty against flat timing of the same top, and a read of the copied SDC files in any tool (the functional ones were read only as the timing-view constraints).
The GDS files are the flow's own, copied unchanged, so sign-off's DRC and LVS of b7831f0 stand for them.
Every Liberty view is an estimate, because the sessions carry the SRAMs' typical-only view and the top's views rest on the slice's.

Resolved SDC
------------

The SDC views were copies of the constraint files, which source the sign-off installation's helper for ``at_mean_arrival``, so no tool outside this flow could read them.
``make views`` now reads each mode's constraints on the layout (``flow/scripts/mode_sdc.tcl``) and writes them out with OpenSTA's ``write_sdc``, which names the register that each port budget counts from as its ``-reference_pin``.

We tried the script at bf4f2e4 on a copy of the slice's clock tree database of the release build at 49e1e00, with placement parasitics in place of the SPEF (the only change to the script for this trial), on one thread in 42 seconds.
It wrote 1,754 lines: both clocks with their uncertainty, the derates (10% on the two SRAMs), 377 driving cells, the loads, the false paths and maximum delays, and every port budget against ``u_project.active_matrix[174]$_DFF_P_/CLK``.
Given a constraint file with no clock, the script stopped with ``mode_sdc: ... defines no clock`` and exit 1.
No view has yet been written by ``make views`` with the new step, because no routed database of this build exists yet.
The comments that give each exception's reason stay in the source files and in the constraints notes, since ``write_sdc`` drops them.

Slice views with derates and edge tables (both revisions)
---------------------------------------------------------

In the clean clone that holds both signed-off slices (the base built at 18d1597, the final at 38c7fa6 with its Vt step at 1294421), with the flow at eb7511c, ``make views-base-slice`` and ``make views-final-slice`` wrote the slices' views again with ``flow/scripts/abstract.tcl`` as it now stands: the constraints' derates on every arc and each setup and hold arc as a table over the clock and data pins' edges (run record "Closure of the base revision", section "The slice views: derates and edges").
The two targets ran side by side on two threads each; the final slice's took 22 minutes (three corners one after the other, then both modes' SDC), and the base slice's SDC and copies were kept by their stamps.
The base slice's SS view is the same file, byte for byte, as the one that ``make slice-abstract`` wrote for the top's ECO in that clone.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` insertion inside the slice (view's clock tree arcs)
     - base slice, min / max
     - final slice, min / max
   * - SS
     - 205.4 / 314.8 ps
     - 225.0 / 361.9 ps
   * - FF
     - 131.5 / 225.9 ps
     - 146.5 / 245.2 ps

Not run then: the tops' views, which waited for routed and ECO'd tops, and a read of the written SDC files in a tool other than OpenSTA.

The signed-off base top's views (mended RTL)
--------------------------------------------

In the clone that holds the signed-off base top (sign-off at 3663227, flow at 2a2c820), with the base slice's databases of the other clone linked under ``build/slice/base``, ``make views-base-top`` wrote the base slice's views again and then the top's, on two threads (17 minutes, nice 5).
The slice's views came out as before: 375 data inputs with their transition limit, 1,488 constraint tables, 390 clock-to-output tables a corner.
The top's, from its ECO'd database (``6_final.odb`` and its SPEF) with the functional constraints less ``set_driving_cell`` and its inputs at a 115 ps edge, each corner in a session of its own:

.. code-block:: text

   abstract: max_transition on 374 data inputs, 1438 constraints over 2 clock and 4 data edges, 472 clock-to-output tables   (each of slow, typical, fast)
   fused_valid clock-to-output, first entry of the rise table: 920.5 ps slow, 701.7 ps typical, 517.6 ps fast
   vpp_top.gds, .lef, .v, .spef, vpp_top_{slow,typical,fast}.lib, vpp_top_func.sdc, vpp_top_shift.sdc: make views-check lists all nine

The fast view carries the fast corner's clock-to-output, so the views were not written with several corners loaded.
The written SDC names each port budget's reference register (``u_fusion.u_softmax.distance[0][2]`` for ``clk_core`` on this layout).
Every Liberty figure is an estimate: the sessions carry the SRAMs' typical-only view, and the top's rest on the slice's.
Not run: the final top's views, which wait for its sign-off, a comparison of the top's Liberty against flat timing of the same top, and a read of the written SDC files in a tool other than OpenSTA.
