Top from synthesis to routing
=============================

This is the first pass of ``vpp_top`` past placement, with the six slices as macros.
Two series were run with the flow as committed at be2db8e: one on slice views written from the slice's trial clock tree, while the slice was being routed, and one on the views of the routed slice (``build/slice/base/abstract``, written one corner a session from its SPEF).
The SRAM figures inside the slice views are estimates, because the SRAMs have only a typical view.

Scan and clock tree
-------------------

The top's own flops are stitched by location into three ``clk_core`` chains and one ``clk_ring`` chain (``scan_top_in`` to ``scan_top_out``), and restitched leaf by leaf once the tree is built, which took the hold misses from about 8,600 endpoints to about 1,200.
No chain ends on a synchronizer's first stage, because those stages are not scan flops.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clock leaves
     - clock
   * - 0
     - 2,920
     - 293
     - ``clk_core``
   * - 1
     - 2,921
     - 330
     - ``clk_core``
   * - 2
     - 2,921
     - 275
     - ``clk_core``
   * - 3
     - 81
     - 10
     - ``clk_ring``

Before the tree the clock gates are cloned to at most 64 registers each, since a gate with several hundred registers put them 870 ps deep and its enable check failed by 440 ps.
The slices' clock pins are taken off the tree and fed through buffer chains so that their insertion delay, as the views give it (297 ps at SS, 208 ps at FF), lands on the mean arrival of the top's registers.

.. list-table::
   :header-rows: 1

   * - figure, routed slice views
     - SS
     - FF
   * - ``clk_core`` mean arrival at top registers (ps)
     - 726.5
     - 450.7
   * - ``clk_core`` skew at top registers (ps)
     - 128.5
     - 91.0
   * - slice registers against the top mean (ps)
     - -6.8 to 0.0
     - +6.2 to +13.0
   * - ``clk_ring`` skew (ps)
     - 8.1
     - 9.1

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS SS (ps)
     - setup TNS SS (ns)
     - hold WNS FF (ps)
     - overflow
     - DRC
   * - trial views
     - placement
     - -0.3
     - 0.0
     - -7.2 (no tree)
     - not run
     - not run
   * - trial views
     - clock tree
     - -49.0
     - -0.63
     - -25.4
     - not run
     - not run
   * - trial views
     - global route
     - -34.5
     - -0.45
     - -29.2
     - 0
     - not run
   * - trial views
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 19,917 after the first pass (58 minutes on four threads)
   * - routed slice views
     - placement
     - -1.4
     - 0.0
     - -15.5 (no tree)
     - not run
     - not run
   * - routed slice views
     - clock tree
     - -28.1
     - -0.22
     - -27.5
     - not run
     - not run
   * - routed slice views
     - global route
     - -45.7
     - -0.82
     - -31.3
     - 0 (M2 31%, M4 32%, M6 31%, M7 0.02%)
     - not run

The die is 603.2 x 364.5 um on the routed slice's outline of 193.5 x 161.5 um, with 11.4 um channels, a 40.5 um spine and M7 straps every 18.6 um.
The top has 49,618 cells after synthesis and 52,157 after placement.

The setup misses after the tree are the enables of the weighted sum's cloned clock gates from ``u_fusion.u_output.hold_valid`` (-28 ps), scan inputs into the slices, and ``voxel_valid`` into ``voxel_ready``.
The hold misses at global route are the voxel inputs into ``u_ingress.voxel_entry``, whose registers see the clock about 70 ps after the register that the port budgets count from.
Global routing's hold repair added 1,975 buffers and stopped at -31.3 ps (RSZ-0064).

The detailed route of the trial series left 19,917 violations after its first pass, mostly on M2 (end-of-line keep-out 5,286, shorts 2,097), and was stopped when its second pass was heading for 90 minutes on four threads.
The routed-view series was detailed-routed on ten threads and stopped in its second pass after 63 minutes, with 21,311 violations after the first pass and 10,101 at 60% of the second, so the top has no routed database, GDS or full sign-off run yet.
The top's routing is the next work: less M2 demand in the spine (a global-route adjustment on M2 and M3, judged at global route) and a hold margin that leaves fewer buffers for the router.
