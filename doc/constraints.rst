Slice constraints
=================

The slice is timed in two modes, each with its own file: ``constraints/vpp_slice_func.sdc`` for the functional mode and ``constraints/vpp_slice_shift.sdc`` for scan shift.
Both are in ps and fF, as the ASAP7 libraries are.
Both files are arranged by clock and then by interface, and every exception carries its reason in a comment beside it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` period (ps)
     - ``shift`` period (ps)
   * - ``clk_core``
     - ``clk_core``
     - 909
     - 10000
   * - ``clk_ring``
     - ``clk_ring``
     - 5000
     - 10000

Every clock has a setup uncertainty of 27 ps and a hold uncertainty of 8 ps.
Cells and nets are derated by 5% early and late.
The two SRAMs have a typical timing view only, so their cells carry 10% instead.

The two clocks are asynchronous.
We do not declare clock groups, because a group would remove the bound on the crossing.
The only crossing inside the slice runs from the ring-domain shadow registers to the core's active configuration, and it is bounded instead (see the exceptions below).
The ring stop takes nothing from the core domain, so no path runs from ``clk_core`` to ``clk_ring``.

Mode settings
-------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1

In shift, ``test_mode`` opens every clock gate through its test enable and hands each reset to its pin.

The flow reads the functional file with ``SLICE_SCAN_EN_FREE`` and ``SLICE_TEST_MODE_FREE`` set.
It then leaves ``scan_en`` free, so that the shift paths into the scan inputs get hold repair, and drops setup from ``scan_en`` because the shift mode times that fan-out against the 10 ns tester clock.
With ``SLICE_TEST_MODE_FREE`` set it leaves ``test_mode`` free as well, with no timed path from it, so that repair_design buffers its fan-out to the test enable of every clock gate; ``test_mode`` is static in both modes, held by case analysis, so no path from it is timed at sign-off either.
Sign-off never sets either variable.

Port budgets
------------

Every port of the slice lies on its spine edge and meets a register of the top at the other end.
The spine stages of the top are registered, so each port path runs from a register to a register within one cycle, and the budget is a split of that cycle.
The delays are given against the mean clock arrival at the slice's registers (``at_mean_arrival``), so that the top can balance its own clock to the slice's insertion delay.
Before the clock tree is built the delays count from the ideal clock.
The flow reads the file again after the tree is built, which moves every budget to the mean arrival.

Inputs and outputs alike have a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - ``func`` max (ps)
     - left to the slice (ps)
   * - ``bcast_*``, ``fwr_*``
     - ``clk_core``
     - in
     - 450
     - 432
   * - ``res_ready``
     - ``clk_core``
     - in
     - 450
     - 432
   * - ``res_valid``, ``res_data``, ``res_score``, ``res_view``
     - ``clk_core``
     - out
     - 450
     - 432
   * - ``hit_valid``, ``hit_view``, ``full_flag``
     - ``clk_core``
     - out
     - 600
     - 282
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - both
     - 2000
     - 2973
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - both
     - 450
     - 432
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring``
     - both
     - 2000
     - 2973

The budgets were derived as follows:

- The broadcast and feature-write stage of each slice column sits in the spine under the column, so a bit travels at most half a slice width and half the spine (about 115 um) to reach a pin.
  Its register is beside the pin on the slice side as well.
  We split the cycle evenly, which gives each side 450 ps less its share of the 27 ps uncertainty, about 2.5 times what the clock-to-output and the wire need.
- The result goes from the egress register to the top's return register at the same column, so it takes the same even split.
  So does ``res_ready``, which comes from that return register.
- The flags are the critical pair.
  ``full_flag`` from the farthest slice has to reach the issue logic at the west end of the spine, be ORed with the other flags and enable the issue register in the same cycle, and ``hit_`` has to reach the view FIFO at the centre column.
  We give the top 600 ps and leave the slice 282 ps, which covers the clock-to-output of a flag register placed beside its pin and the pin buffer.
  The top budget for these paths must be checked first at the top level.
- Ring stops are registered at both ends, and a hop between neighbouring stops is about one slice width.
  The slice takes the top's ring budget of 2.0 ns each way.
- In the functional mode the test ports only need a bound, and they take the even split of the core cycle (chain 7 runs on ``clk_ring``).
  In shift every port is held to 3000 ps each way, the tester's budget at the top.

Flat timing splits each spine pin's worst setup path at the pin (``flow/checks/port_budgets.tcl``): the top's side runs from the mean clock arrival to the slice's first cell (inputs) or from the slice's driver to the top's register (outputs), and the slice's side is the rest.
On the base top routed at 9da5fb9, before its ECO, with the signed-off slice (flat timing at SS in the functional mode; run record "Closure of the base revision", section "Flat timing of the routed top before its ECO"):

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - top's side, max / 95% / median (ps)
     - slice's side, max / 95% / median (ps)
     - worst slack (ps)
   * - ``bcast_*`` in
     - 1,092
     - 633.7 / 587.1 / 330.5
     - 332.6 / 295.1 / 250.2
     - +0.7
   * - ``fwr_*`` in
     - 858
     - 673.8 / 592.1 / 376.3
     - 332.0 / 306.0 / 272.4
     - -3.0
   * - ``res_ready`` in
     - 6
     - 473.3 / 459.6 / 292.4
     - 399.4 / 389.6 / 387.8
     - +31.9
   * - ``res_*`` out
     - 900
     - 404.1 / 203.6 / 146.1
     - 322.5 / 273.4 / 174.8
     - +263.7
   * - ``hit_*`` out
     - 12
     - 188.7 / 184.7 / 130.5
     - 278.6 / 264.3 / 243.9
     - +418.7
   * - ``full_flag`` out
     - 6
     - 321.0 / 319.5 / 268.2
     - 226.1 / 206.5 / 205.4
     - +357.1

The derivation from these figures:

- Broadcast and feature-write inputs: the slice's side takes at most 333 ps of the 432 ps left to it, the three to five hold buffers that the minimum input delay of 0 puts behind each pin included, while the top's side is over its 450 ps on 664 of the 1,950 pins, up to 674 ps (``u_slice_3/fwr_addr[5]``, whose slice side is 198 ps).
  The even split gives the slice 99 ps that it does not use and the top up to 224 ps too few.
  Split from the figures, with the slice's worst side and about 5% on it, the inputs' budget is 530 ps to the top and 352 ps to the slice.
  The top's side still exceeds 530 ps on 446 pins, because the top's long paths and the slice's long paths lie on different pins (the far ends of the broadcast nets against the slice's deepest hold chains), so no single split holds every pin; the top's broadcast fan-out would have to be shortened first.
- ``res_ready``: 473 ps on the top's side against 450, and 399 ps of the slice's 432; 480 / 402 fits both with little to spare.
- Result outputs: at most 404 ps on the top's side and 323 ps on the slice's, within the even split.
- Flags: at most 321 ps of the top's 600 ps and 226 ps of the slice's 282 ps, so the uneven split still holds with room on both sides.

The constraints keep the budgets of the table above in both revisions, because both slices are laid out and signed off on them and a new split would build them again.
The boundary is not judged by the budgets: the top's sign-off times each path into and out of a slice on the slice's views, whose arcs now give the slice's side as flat timing does (within 1.4 ps on setup and 0.1 ps on hold on the paths compared; run record "Closure of the base revision", section "The slice views: derates and edges").
The budgets set only how much of the cycle each side's own build may take; 530 / 352 ps for the broadcast and feature-write inputs and 480 / 402 ps for ``res_ready`` are the split that these figures give for a next revision.

The minimum of 0 on the inputs is not yet one that the top guarantees.
On the same build at FF, the broadcast and feature-write bits reached the slices' pins as early as 37.7 ps before the slices' mean register arrival (``u_slice_0/bcast_index[9]``; one pin in twenty 27 ps early or more), because the chains balance the slices' registers to the top's at SS, which leaves them 8.5 to 36.6 ps after the top's at FF.
The minimum stays at 0 for now: the slice's hold buffers behind those pins are part of its timing view's hold arcs, and the top's sign-off checks those arcs at every pin (worst +10.6 ps on ``bcast_query`` at FF on that build).
Raising it, so that the slice's inputs need no hold buffers, first needs the slices' FF arrival brought to the top's (run record "Closure of the base revision", section "Earliest arrival at the slice pins").

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.
The timing views are written from the same file with ``SLICE_TIMING_VIEW`` set, which leaves the driving cell out, because ``write_timing_model`` would otherwise add the clock port's driver to every arc.
Their data inputs take a 100 ps edge for setup instead, the slowest that the ``BUFx2_ASAP7_75t_R`` gives at any data pin (99 ps on ``bcast_query[18]`` at SS), and a 10 ps edge for hold, since a fast edge shortens the slice's shortest paths.
``write_timing_model`` gives each setup and hold arc as one number taken at those edges, so the views also give every data pin a ``max_transition`` of 100 ps.
The top's repair then buffers its nets to the slices' pins to that edge, and the top's sign-off checks it.
Before the views carried the limit, the top delivered up to 1.0 ns edges on the broadcast and 1.8 ns on ``scan_in[7]``, which the scalar arcs cannot see, so the top's own timing missed up to 190 ps of delay that flat timing found (run record "Closure of the base revision", section "Boundary timing: hierarchical against flat").

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay 909 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_core_n`` and ``rst_ring_n``
     - ``func``
     - The reset pins are asynchronous and meet only the first stage of their synchronizer, so the path is bounded to one core cycle and has no hold check.
       In shift both levels hold them released (below).
   * - ``set_max_delay 909 -ignore_clock_latency`` and ``set_false_path -hold`` from ``slice_id``
     - both
     - The top ties ``slice_id`` per instance and it never changes.
   * - ``set_max_delay 909 -ignore_clock_latency`` and ``set_false_path -hold`` from ``clk_ring`` to ``clk_core``
     - both
     - The core loads the shadow matrix and enable into its active configuration only when the apply marker passes.
       The top synchronizes the apply request once, and the ring takes no packet from the ``APPLY`` write until the core reports itself idle after its acknowledge, so the word is stable when it is sampled.
       The bound keeps the sampled bits within one core cycle of each other.
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both
     - Mode settings, as tabled above.
   * - ``set_case_analysis 1`` on ``rst_core_n`` and ``rst_ring_n`` (``constraints/vpp_top_shift.sdc`` and ``constraints/vpp_slice_shift.sdc``)
     - ``shift``
     - The tester holds both resets released while the chains shift, so no reset edge is timed in that mode; the scan shift runs shift every chain with the resets unknown, so the chains do not depend on them.
       Without it at the top the ring reset's path into the core's synchronizer counted the tester's 3 ns input budget against the one-cycle bound, which the locked limit on ``set_max_delay`` (0.909 ns) cannot widen.
       Without it in the slice, the slice ECO's shift pass put five hold buffers (about 170 ps at SS) on each reset pin's path into its synchronizer's first stage, which is also the functional reset path: flat timing of the 198f114 build read that path at 1,034 ps against the 909 ps bound in ``u_slice_0`` (-127.4 ps) and -112.7 ps in ``u_slice_5``, while the top's own run, on the slice's views, could not see it.
   * - ``set_false_path -setup`` from ``scan_en``
     - flow only
     - See the mode settings.
   * - ``set_case_analysis 0`` on ``scan_in`` and ``scan_top_in`` (``constraints/vpp_top_func.sdc``)
     - ``func`` at the top
     - With ``scan_en`` held low no scan flop takes its scan input, so the scan data inputs are held as well.
       Chains 0 to 6 run from the east channel to all six slices in one wire, which only the shift mode's 3 ns budget asks of them.
       Timed in the functional mode, that wire needed 320 ps past the port's 300 ps budget and the slice's 450 ps, once the slices' views held the top to 100 ps edges.
       The flow cuts only their setup there, so that their hold paths in shift still get repair.

Checks in the flow
------------------

``make slice-place`` ends with ``make slice-place-check``, which reads each committed file as sign-off does on the placed slice and fails on any of these:

- a warning while the file is read, such as a name that matches nothing,
- an endpoint that ``check_setup`` reports as unconstrained or unclocked,
- a macro that is not fixed, lies outside the core or overlaps another,
- a supply pin that is not on a supply net of its kind, or a supply net that fails ``check_power_grid``,
- a placement that fails ``check_placement``.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift every gated register would read as unclocked.
The shift check therefore releases ``test_mode`` before it looks for unconstrained endpoints.
