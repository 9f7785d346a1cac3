Carry-over from the base to the final revision
==============================================

This record follows how the base revision's closure carried into the final revision (the depth-aware view weighting of ``eco/final.patch``).
It covers the slice, where both revisions are signed off; the final top has not been routed (final revision record, "The final top on the signed-off final slice"), so its column is still to be written.

Stages and settings
-------------------

Reused unchanged, each the base's own rule run with ``SLICE_REVISION=final`` on the patched copy that ``make final-source`` writes:

- synthesis (the same script, clock gate pass and cell lists),
- placement, clock tree, global route, detailed route and finish, with the same hooks, layer adjustments, thread counts and settings,
- the ECO scripts (functional repair, shift repair, route, Vt step) and the abstract,
- the constraints of both modes, patched only where the RTL's names changed, and the locked limits,
- the sign-off configuration's checks and goals (``signoff/vpp_slice_final.toml`` includes the same limits file).

Changed, and why:

- Floorplan: not drawn again. ``flow/vpp_slice/frozen_def.tcl`` writes the base floorplan database's die, rows, pins and macros as a DEF for the final's floorplan step, and ``flow/vpp_slice/frozen_floorplan.tcl`` puts the final netlist into a copy of the base database, which keeps the taps and the grid; the ``[frozen]`` table of the final's sign-off holds the outline, the pins and their order against the base database.
- ECO steps: the final takes the full ECO (``SLICE_ECO_STEPS=full``: functional and shift repair, a route of every net, then the Vt step), the base the Vt step alone, because the final's routed database at 198f114 missed the clock pin slew by 87 ps on the sampler's gated trees, which no Vt swap mends (Makefile, SLICE ECO).
- Vt step: it reads its extraction for each corner, for both revisions, after the final's first sign-off at 38c7fa6 failed on 18 pins 1.9 ps over the slew limit at FF (closure record, The final slice at 38c7fa6).
- Views: both slices' views were written again with the derates and edge tables (closure record, The slice views: derates and edges); the change is the same for both revisions.

Before and after
----------------

Both columns are the slices' own full sign-off runs with ``--record`` in the clean clone (base built at 18d1597 and signed off at ac43970; final built at 38c7fa6 with its Vt step at 1294421), read from their ``report.json``; the rows of ``runs/signoff.csv`` give the recorded subset.
Power and the figures that rest on the SRAMs' typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base slice
     - final slice
   * - verdict
     - SIGNOFF PASS (27 checks)
     - SIGNOFF PASS (28 checks)
   * - setup WNS at SS (func)
     - +5.5 ps
     - +1.5 ps
   * - setup TNS
     - 0
     - 0
   * - hold at FF (both modes)
     - +4.8 ps
     - +1.5 ps
   * - slew
     - no pin over its limit
     - no pin over its limit
   * - clock: mean arrival at SS, sign-off's skew figure, pin slew at TT
     - 260.6 ps, 95.3 ps, 53.5 ps
     - 280.8 ps, 165.0 ps, 52.7 ps
   * - port registers from the mean arrival at SS, ``clk_core`` / ``clk_ring`` (limits 45.5 / 250 ps)
     - 22.3 / 76.9 ps
     - 19.0 / 112.8 ps
   * - IR drop (sign-off's figure)
     - 0.74%
     - 0.75%
   * - utilization (sign-off's figure; the plan's reading for the final)
     - 72.5%
     - 73.9% (plan's reading 61.6%)
   * - cells after synthesis / placed / registers
     - 59,334 / 70,579 / 6,657
     - 61,804 / 72,934 / 7,297
   * - wire length
     - 381,007 um
     - 396,592 um
   * - power at TT (workload)
     - 82.9 mW
     - 83.3 mW
   * - DRC / LVS
     - 0 / clean
     - 0 / clean

The final netlist has 4% more cells and 10% more registers in the same outline.
Timing closed with less margin, and the final's clock tree spreads further: its mean arrival is 20 ps later and its skew 70 ps wider, which is what moves the final top's clock 57 ps later at its tree stage and costs the ``fused_ready`` path there (final revision record).
The top's columns wait for a routed final top.
