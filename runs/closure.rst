Closure of the base revision
============================

These records follow the misses of the clean ``make signoff`` at b7831f0 class by class.
Each section gives the lines that led to the cause, the fix, and the figures before and after with the run that made them.
Runs that start from that build reuse its databases (a copy of its ``build/`` tree) and say so.

Boundary timing: hierarchical against flat
------------------------------------------

The top's sign-off at b7831f0 timed every top-to-slice path with slack to spare, while flat timing of both netlists with each slice's SPEF failed 6.99 ns of them (worst -105.3 ps at SS).
We timed the worst flat path, ``column_word[65]`` into ``u_slice_3/u_project.entry[2][13]``, both ways on the same routed top and its sign-off SPEF:

.. code-block:: text

   flat   place10426/Y (BUFx10_ASAP7_75t_SL)           920.4 ps
          u_slice_3/hold21235/Y (BUFx2_ASAP7_75t_R)   1436.1 ps   (515.7 ps, wire and cell)
          data arrival at the register               1607.4 ps
          slack                                       -105.3 ps
   top    place10426/Y                                 926.6 ps
          u_slice_3/bcast_query[13]    slew 984.4 ps  1247.7 ps   (327.3 ps of wire)
          library setup time                          -68.7 ps
          slack                                        +67.6 ps

The broadcast bit reaches the pins of slices 1, 2 and 3 on one net of 108 fF, and arrives with a 984 ps edge.
The slice's timing view gives each setup and hold arc as one number (``write_timing_model`` writes scalar constraints), taken with no edge at the pin at all, so the top never saw what a 1 ns edge costs inside the slice: 190 ps on this path.
Nothing held the top to a faster edge either, because the view's pins had no ``max_transition``.
Read on the routed top at b7831f0, 1,927 of the 2,262 data pins of the six slices saw more than 100 ps, up to 1.0 ns on the broadcast and 1.8 ns on ``scan_in[7]``.
The driving cell had already been left out of the views (it would add the clock driver's delay to every arc), and each corner was written in a session of its own, so neither of those was the cause.

The fix holds both levels to one edge:

- The views are written from the slice's functional constraints with ``SLICE_TIMING_VIEW`` set, which times every data input with a 100 ps edge in place of the driving cell, the slowest edge that the ``BUFx2_ASAP7_75t_R`` gives at any data pin (99 ps on ``bcast_query[18]``). The slice's own sign-off keeps the driving cell.
- ``flow/scripts/abstract.tcl`` gives each of the 375 data pins of the views a ``max_transition`` equal to that edge, so the top's repair buffers its nets to the slices and its sign-off checks them.
- The top's placement, clock tree and global route stages now rerun when the slice's views change, since repair reads them.

With views written this way from the routed slice of b7831f0, the top's placement repair inserted 7,718 buffers where it had inserted 5,387, and one of the 2,262 slice data pins stayed over 100 ps (102 ps).
The setup arc of ``bcast_query[13]`` moved from -68.7 to -41.6 ps and its hold arc from 112.9 to 85.7 ps, because both are now taken at a 100 ps edge.

Slice ECO: its estimate against sign-off
----------------------------------------

The slice's ECO at b7831f0 repaired setup to +5.3 ps by its own reading and signed off at -36.3 ps.
We read both databases of that run in OpenSTA at SS with the functional constraints and compared the 3,000 worst endpoints one by one:

- The ECO's reading (its placement after the repair, with the routed SPEF of the flow for the nets it kept and placement estimates for those it changed) against the same placement routed and extracted by the flow: 686 endpoints below 60 ps, mean change -12.6 ps, median -5.0 ps, 10% of them worse by 36 ps or more and 5% by 43 ps or more, the worst by 196 ps (an SRAM data input).
- The flow's extraction of the routed ECO against sign-off's own extraction of the same database: no endpoint differs at all.

So the whole gap comes from the ECO's route, which routes every signal net again from a new global route, and none of it from extraction.
The ECO's reading before that route says little about the nets it does not touch, because their wires are all replaced.

Top clock: the ungated registers and the latency
------------------------------------------------

At b7831f0 the tree builder cut the top's ungated registers, strung along the spine, into leaves up to 82 um wide, and sign-off read 180.6 ps of clock slew on 87 of 8,845 clock pins at TT.
A trial on that build had grouped them by place under buffers of their own (16 registers a group) and halved the skew, but hold got worse, because the balance step looked for the one register net (``clk_core_regs``) that the tree builder had made of them before, no longer found it and left the groups where the tree builder had put them.

The clock tree stage now groups them so (``flow/vpp_top/pre_cts.tcl``), and the balance step (``flow/vpp_top/balance.tcl``) takes the tree builder's delay buffers out in front of each group buffer and then brings each group, one by one, to the mean arrival of the gated registers.
In the run below it found nine groups on ``clk_core`` up to 41 ps off that mean and left them within 22 ps, and two groups on ``clk_ring`` within 3 ps.
After it, the leaves that still break the slew limit are the root's leaves to the clock gate clones, which lie up to half the spine apart (worst 209 ps at SS by placement estimate, on ``_87321__clone_43/CLK``), and no register's.

The latency itself is the larger cost.
The registers of the top see ``clk_core`` about 735 ps after the port at SS, and a slice's about as late, because each slice is fed by a chain of buffers from the east channel and the top's tree is then delayed at its root to meet the farthest slices.
With 5% of derate each way this spreads a port path's launch reference and its capture register by about 100 ps: on ``voxel_valid`` into ``voxel_ready`` the reference register's late arrival is 787.1 ps and the capture register's early arrival 693.6 ps, although their mean arrivals are 735.5 and 743.2 ps.
The same spread turns into hold repair on every input port path (some 8,000 hold buffers at the clock tree stage), and those buffers then sit on the setup paths from the same ports.
A shorter tree is the cause to work on: the slice chains run at about 30 ps a stage every 60 um, and the root delay that follows them adds four more stages to every top register.

A margin sized from that gap was then tried.
The ECO's setup repair took a margin of 45 ps, the 5% point of the measured gap, in place of 5 ps, and the trial ran the ECO stage's own scripts on the routed slice of b7831f0 (repair on four threads, the route on eight), then the flow's final report and ``signoff run signoff/vpp_slice.toml --only slack``.
The repair resized 2,805 cells (2,585 of them to another Vt), added 149 buffers and could not bring 276 endpoints to the margin, but none below 0.6 ps by its own reading.

.. list-table::
   :header-rows: 1

   * - slice ECO
     - setup at SS, sign-off
     - hold, sign-off
     - OpenSTA on the routed SPEF, SS only: endpoints below 0, TNS
   * - margin 5 ps (b7831f0)
     - -36.3 ps, 29 endpoints, ``bcast_valid`` into ``_109668_/ENA``
     - -0.25 ps at FF
     - 115, -1.35 ns (worst -76.1 ps, the same clock gate's enable)
   * - margin 45 ps (trial)
     - -1.7 ps, 1 endpoint, ``u_sampler.weight_valid`` into ``tap_shift[1][89]``
     - +0.6 ps
     - 49, -0.23 ns (worst -31.9 ps, a clock gate's enable behind ``bcast_valid``)

The OpenSTA column reads each database with the slow libraries alone and the functional constraints, which picks another reference register for the port budgets than sign-off does, so its ports read worse; it is shown only to compare the two databases.
The multiplier paths of the projection, which the old ECO had repaired to +5 ps and the route took to -36 ps, now end within 10 ps of their limit at worst by that reading and pass at sign-off.
The ECO stage now repairs setup with the 45 ps margin (``flow/vpp_slice/eco_repair.tcl``).
Sign-off's other checks were not run on the trial database.

That route left 29 signal pins over the 320 ps slew limit at SS (worst 429 ps, where sign-off had read 4 pins and 344 ps), because it made some nets far longer than the placement had estimated: a two-load net from an ``AO21x1`` went from 170 ps by estimate to 429 ps routed.
It also left 16 clock pins over 60 ps at TT (78.8 ps), since it routes the clock nets again too.
A last ECO step (``flow/vpp_slice/eco_vt.tcl``) therefore works on the routed database with its own extraction and changes only the Vt flavour of cells, which keeps every footprint, pin and wire:

- the drivers of pins within 20 ps of the slew limit move to SLVT, and where the driver is SLVT already its loads move to RVT, whose inputs carry about 7% less capacitance,
- the drivers of clock nets whose register pins see more than 65 ps at SS move to SLVT,
- the cells of every path within 5 ps of its setup limit move to SLVT,
- each batch of swaps is undone if it takes hold (or, for the RVT loads, setup) below where it was or below 0.

On the trial database the step swapped 9 drivers and one load for slew, one clock driver and 34 path cells.

.. list-table::
   :header-rows: 1

   * - slice ECO, sign-off items
     - setup, SS
     - hold
     - signal slew, SS
     - clock pin slew, TT
   * - b7831f0 (margin 5 ps)
     - -36.3 ps, 29 endpoints
     - -0.25 ps
     - 4 pins, 344 ps
     - 68.3 ps, 8 pins
   * - margin 45 ps, before the Vt step
     - -1.7 ps, 1 endpoint
     - +0.6 ps
     - 29 pins, 429 ps
     - 78.8 ps, 16 pins
   * - margin 45 ps, Vt step without the RVT loads
     - +9.1 ps
     - +0.6 ps
     - 6 pins, 320.6 ps
     - 78.8 ps, 16 pins

Setup and hold now pass in both modes at every corner on the trial database.
The clock pin slew is a wire length that no Vt swap mends: the branch to ``u_sampler.address_query[110]`` and its neighbours came back longer from the route.

Top run on the changes above
----------------------------

The top was built again from its floorplan with all of the above and with the new grid of the IR record (commit 3120f3d): the views of the routed slice of b7831f0 written with the pin limits, the register groups and their balance, the root leaf split, the faster slice chains and the held scan inputs.
Placement to global route ran on six threads, detailed route and finish by hand on ten (``make top-run-route``, ``make top-run-finish``), because the stage stamps carry the thread count.
Before the finish the slice views were replaced by those of the trial slice (margin 45 ps and the Vt step), so the top's report and its sign-off read the slice as it would now be built; the top itself was laid out on the older views.
A first start of this run was stopped in the hold repair of its global route, which kept adding buffers with no gain (hold TNS stuck at -6.39 ns); the scan inputs, then still timed in the functional mode, missed setup by 79 ps there.

.. list-table::
   :header-rows: 1

   * - top, SS unless named
     - b7831f0 (sign-off)
     - this run, clock tree stage
     - this run, global route
     - this run, routed (sign-off, ``--only slack,clocks,electrical,ir``)
   * - setup
     - -30.7 ps, 61 endpoints, -0.64 ns
     - -22.0 ps, 6 endpoints, -0.03 ns
     - -53.5 ps, -0.32 ns
     - -60.4 ps, 52 endpoints, -1.06 ns (weighted sum)
   * - hold, FF
     - -7.9 ps, 79 endpoints
     - -18.6 ps
     - -9.0 ps
     - -16.0 ps, 187 endpoints, -0.75 ns (broadcast into ``u_slice_5``)
   * - signal slew
     - 47 pins, 432.5 ps
     - not read
     - not read
     - 180 pins, 828 ps; slice data pins up to 516 ps against 100 ps
   * - clock pins over 60 ps
     - 87 pins at TT, 180.6 ps
     - 23 at SS by estimate, 88 ps
     - not read
     - 10 pins at TT, 71.4 ps (``u_fusion.u_weighted_sum.chosen[4][24]``)
   * - port registers from the mean, SS
     - 71.2 ps, 97 of 665 over 45.5 ps
     - not read
     - not read
     - 51.7 ps, 320 of 662 over
   * - routing
     - 0 violations
     -
     - no overflow
     - 0 violations, 604,640 um

.. image:: pictures/vpp_top_route_closure_trial.png

The picture is the routed top of this run, drawn by ``make top-image TOP_CORES=4`` (``flow/vpp_top/image.tcl``); the spine holds the top's cells, and the channel columns the scan and clock chains.

The run did not converge on the classes it aimed at:

- The slice pins met their 100 ps limit at placement (one pin at 102 ps) but not after routing, where the router took the broadcast and feature nets into the slices well past the placement estimate. The top's repair after global route and the ECO that the top does not yet have are where this must be held.
- The hold misses into ``u_slice_5`` are read with the trial slice's views, whose hold arcs differ from those that the layout was repaired against, so part of them belongs to that swap.
- The weighted sum lost 30 ps against b7831f0 in a route that now carries more buffers in the spine and three M7 straps in every 20 um.

Sign-off's drop reading of this run (0.69% and 0.63%) is not valid: its power step gave the six slices no power (15.7 mW in all), because this partial run had no slice sign-off of its own to take their power from. The grid's figure therefore stays the estimate of the IR record.

Flat timing (``flow/checks/flat_sta.sh`` on this run's sign-off netlist and SPEF, with the trial slice's sign-off netlist and SPEF) now agrees with the hierarchical reading on setup across the boundary and not on hold:

.. list-table::
   :header-rows: 1

   * - flat, func
     - b7831f0
     - this run
     - the top's own sign-off, this run
   * - setup at SS, worst
     - -105.3 ps (into the slices' boundary), -6.99 ns
     - -60.4 ps (weighted sum, inside the top), -2.90 ns
     - -60.4 ps
   * - setup into the slices' boundary, SS
     - -105.3 ps
     - -0.2 ps
     - met
   * - hold at FF, worst
     - -7.9 ps
     - -45.7 ps (into the slices' boundary), -9.79 ns
     - -16.0 ps into ``u_slice_5``
   * - setup out of the slices, SS
     - +269.0 ps
     - +252.3 ps
     -

The setup gap across the boundary closed from 105 ps to a fraction of a ps.
The hold gap opened, because the views now take every arc at the 100 ps edge: a slow edge lengthens the slice's shortest internal paths, so a hold arc taken there is optimistic when the top delivers a faster edge, as its buffers now do.
The views are therefore written with ``set_input_transition -max 100`` and ``-min 10``: on ``bcast_query[94]`` at FF the hold arc moves from 120.9 to 134.4 ps and the setup arc stays at -98.2 ps.
That accounts for about 14 of the 30 ps between the two hold readings; no top has been built on such views yet.

We keep the changes, because each one removes a cause that the sign-off model could not see or that the clock report showed, and the remaining misses are now visible where they were hidden. The top's next run needs its own ECO stage on the routed database, as the slice has.

Clock latency by segment
------------------------

We split the clock paths of the routed top of the run above at SS (flat timing, ``boundary_into_setup.rpt`` of ``flow/checks/flat_sta.sh`` on that run and the trial slice).
No run has yet tested a change to them.

.. list-table::
   :header-rows: 1

   * - segment
     - top register branch
     - slice branch (``u_slice_3``)
   * - ``clk_core`` port, driven by the constraints' ``BUFx2`` into 7 loads (23 fF, 163 to 192 ps edge)
     - 58 to 73 ps
     - 58 to 73 ps
   * - balance buffers placed by ``flow/vpp_top/balance.tcl``
     - about 90 ps (two ``BUFx4``)
     - about 100 ps (four ``BUFx4``)
   * - channel chain to the slice's clock pin
     - about 100 ps (three wire buffers)
     - about 170 ps (three ``BUFx24``)
   * - tree builder's tree
     - about 400 ps (root, two delay buffers of 55 ps, three levels, leaf, clock gate, two levels)
     - 287 ps inside the slice, of which about 100 ps in four delay buffers
   * - register
     - 642 ps
     - about 700 ps

About 290 ps of the top's latency and 200 ps of the slice's are buffers whose only task is delay (balance stages and the tree builder's delay buffers), and another 60 ps come from the weak driver that the constraints put on every input, the clock port among them.
The slice's own tree, with the delay buffers that the tree builder adds to meet its target skew, is 356 ps at SS in its own sign-off, and every top register is then delayed to meet it.
The port's driver is the locked ``BUFx2_ASAP7_75t_R`` of every functional port, so it stays. The fix we plan, in this order: one strong root buffer as the port's only load, a slice tree built without delay buffers, so the slices' clock pins are reached early, and then balance stages only for the difference that remains.

Top ECO stage
-------------

The top had no ECO stage: its last build read setup -60.4 ps at SS, hold -16.0 ps at FF into ``u_slice_5`` and 180 slew pins, all on the routed database, where only an ECO can reach them.
``make top-eco`` now runs between ``top-finish`` and ``top-gds`` and uses the slice's ECO scripts with the top's constraints and the slice views that the top already reads.
What differs between the levels is set by the stage in the environment, and the slice's value stands where a stage sets nothing:

.. list-table::
   :header-rows: 1

   * - setting
     - slice
     - top
   * - ``ECO_SCAN_OUTPUTS``, ports given a port buffer
     - ``scan_out*``
     - ``scan_out_*``, ``scan_top_out*``
   * - test pins left free by the flow
     - ``SLICE_TEST_MODE_FREE``
     - ``TOP_TEST_PINS_FREE``
   * - ``ECO_SETUP_MARGIN``
     - 45 ps
     - 10 ps
   * - ``ECO_CLOCK_SPLIT_CELL``
     - ``BUFx12f_ASAP7_75t_L``
     - the same, as in the top's clock tree stage
   * - ``ECO_CLOCK_SLEW``, the Vt step's clock bound at SS
     - ``SLICE_CLOCK_SLEW`` (65 ps)
     - 65 ps
   * - ``ECO_SPEF_BY_CORNER``
     - not set, one read for both corners
     - set, one read for each corner as in sign-off
   * - ``ECO_ROUTE_CHANGED``
     - not set, every signal net is routed again
     - the routed database, so only the nets changed since are routed again

The scripts find their helpers beside themselves, so no hooks folder is named.
The top routes only the changed nets because a full route of the top took 60 to 70 minutes on twelve threads in every build so far, and about twice that on four.
A net counts as changed when it is new, when it gained or lost a pin, or when one of its cells is new, resized or moved.
Its setup margin is smaller than the slice's for the same reason: the 45 ps covered the wires that the slice's full route replaces, and the top keeps them.
The 10 ps has not been measured against sign-off yet.

Hold at FF is reached in the same way at both levels.
The flow loads both corners (``CORNERS = slow fast``), and the top's fast list holds the slice's fast view, whose hold arcs were written at a 10 ps edge.
``repair_timing -hold -hold_margin 5`` therefore judges every hold check at both corners, the slices' input pins among them, in the functional pass and again in the shift pass, and the Vt step undoes any batch of swaps that lowers the worst hold of either corner.
Slew pins at SS, the slices' 100 ps data pin limits among them, are repaired by ``repair_design -slew_margin 10`` in the functional pass.
The estimate that the ECO ends on is its own: the Vt step extracts the routed database, reads that SPEF for each corner and prints setup, hold and the pins over their slew limits, and the finish steps extract it again for the report of the eco variant.

The slice's result must not change with the shared scripts.
We traced the old and the new scripts in the slice's own environment on the slice's clock tree database of the release run, with the commands that edit the database or read parasitics replaced by a log of their arguments: all four steps (``func``, ``shift``, route, Vt) issue the same commands with the same arguments in the same order, apart from their output names.
That trace does not follow the branches that depend on the edits themselves (no scan output was unbuffered, no clock net was over its bound, no wire existed), and no database of the slice's ECO was built with the new scripts and compared with the release run's, because the release run's slice had not reached its ECO by the time this record was written.

Trial on the top's clock tree database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No routed top existed while the stage was written: the release run was still routing the slice.
We therefore built the top to its clock tree (``make top-cts TOP_CORES=4`` at 49e1e00, 42 minutes) on preliminary slice views written from the release run's slice clock tree, and ran the stage's repair steps by hand on a copy of ``4_cts.odb`` with the stage's settings, four threads and no SPEF, so every net kept its placement estimate.
Figures come from the top's own report (``flow/vpp_top/report.tcl``, test pins held low, clock wires estimated on M5) before and after, and from the ECO's log:

.. list-table::
   :header-rows: 1

   * - top trial, estimates
     - 4_cts (flow)
     - after the functional pass
     - after the shift pass
   * - setup WNS at SS, report
     - -9.1 ps, 1 endpoint
     - -41.8 ps, 6 endpoints (softmax reciprocal)
     - -104.8 ps, 15 endpoints (``voxel_valid`` into ``voxel_ready``)
   * - setup TNS at SS, report
     - -0.01 ns
     - -0.13 ns
     - -0.70 ns
   * - hold at FF, report
     - -26.3 ps
     - -27.1 ps
     - -27.1 ps
   * - hold at FF into the slices' pins, the ECO's reading
     - not read
     - +4.95 ps (``u_slice_5/fwr_data[3]``)
     - +4.95 ps
   * - cells added
     -
     - 60 slew buffers in 23 nets, 13 clock split buffers, 16 setup buffers (48 removed), 30 hold buffers; 120 resized
     - 8 hold buffers
   * - wall time, four threads
     - 42 minutes (to the clock tree)
     - 5 min 41 s
     - 1 min 7 s

.. code-block:: text

   [INFO RSZ-0046] Found 2165 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -75.516 | -35332.969 | u_view_queue.u_view_queue.store[39][2]$_DFF_P_/SI
       final |       0 |      30 |            0 |    +0.1% | -44.468 | -9606.094 | u_ingress.voxel_entry[1][131]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The slices' pins all end at the 5 ps hold margin by the ECO's reading, so the hold repair does reach them.
What it leaves at FF is the voxel input ports into ``u_ingress.voxel_entry``, which the flow's own clock tree repair left at -26.5 ps too.
That path (``voxel_query[79]``) needs 77.5 ps more at FF and has 88.7 ps of setup at SS, where each hold buffer costs 28 ps against 12 ps at FF, so no buffer count serves both: the ingress registers are clocked 115 ps after the input's reference arrival at FF, which is the port skew of the clock section above, not an ECO matter.

Two faults of the stage showed in this trial and are not mended:

- The shift pass times the shift constraints alone, so its 8 hold buffers on the ``voxel_valid`` and ``fused_ready`` input paths took functional setup from -41.8 to -104.8 ps. The slice never met this, because its shift misses lie on scan paths. With the shift pass first (same copy, same settings) functional setup stayed at -41.8 ps, but the functional setup repair took those buffers out again and left shift hold at -31.9 ps on ``u_ingress.voxel_accepted`` and three more registers behind ``voxel_valid``. Those four paths cannot meet shift hold at FF and functional setup at SS together at this clock skew, so the order is kept as on the slice and the conflict goes back to the clock tree.
- The ECO estimates new and unextracted clock nets with the platform's clock wire figures, while the top's stages use M5 (``set_wire_rc -clock -layer M5``), so with placement estimates its setup reading (-25.6 ps) and the report's (-41.8 ps) differ. On the routed top only the split clock nets are estimated.

Legalization with the kept cells locked moved 2,839 new and resized cells by 0.1 um on average and 66.4 um at most.
Against the clock tree database the route step's comparison found 5,292 changed nets of 62,549 in 12 s.
The Vt step stopped on this unrouted copy (``RCX-0107``, nothing extracted), as it should.

Not run: the route, Vt and finish steps on a routed top, ``make top-eco`` as a whole, and ``signoff run signoff/vpp_top.toml --only slack,clocks,electrical`` on its result, so the ECO's estimate has not been set against sign-off at the top.
The route of the changed nets alone is the riskiest part: on the slice of 0979b75 a route of the changed nets and their neighbours stopped on ``DRT-1231`` and then ended with 6,399 shorts against the kept wires (slice layout record, ECO trials on the 0979b75 database).
The per-corner SPEF read has not been compared with a single read on any database.

Shorter clock tree at the clock tree stage
------------------------------------------

The slice's ``clk_core`` reached its registers 358 ps after the port at SS (placement estimate), and the top's registers were then delayed to meet the slices.
We read where that latency comes from and tried a shorter slice tree on a copy of the release run's placed slice (commit 49e1e00, ``3_place.odb`` of ``make signoff NUM_CORES=10 TOP_CORES=10``), judged at the clock tree stage.
The top trial was not run, because the release run had not written the top's placed database by the time this record was closed.

Where the delay comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run's ``4_1_cts.log`` shows the tree builder splitting each clock into a tree for the sinks that are not registers (here the 18 clock gates, since ``pre_cts.tcl`` takes the SRAMs off the net) and a tree for the registers, and then balancing the two:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 18 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3029 sinks.
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 16 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 19

The balancer is on unless ``-no_insertion_delay`` is given. It raises the mean arrival of every subtree to that of the latest one, which here is the gate of ``_056999_`` (742 registers, four levels under the gate). Every ungated register therefore sits behind three delay buffers (4,309 registers) or four (665), and the path from the port to a register holds 7 to 10 cells. The register nearest the mean, at SS:

.. code-block:: text

   delaybuf_13 91.2 / delaybuf_14 119.4 / delaybuf_15 146.2 / clkbuf_regs_0 172.2 /
   clkbuf_0_clk_core_regs 199.0 / clkbuf_1_1_0 233.4 / clkbuf_2_2_0 271.2 / clkbuf_4_9_0 315.7 /
   clkbuf_leaf_133 358.1 ps

The first stage takes 91 ps because the constraints drive the clock port from ``BUFx2_ASAP7_75t_R``, as every input, and the tree's root stands 72 um from the port.

We tried the tree builder's own options first, each on the same placed slice with the stage's hooks and without its timing repair:

- ``-delay_buffer_derate 0.5`` and ``-balance_levels`` gave a tree identical to the release run's.
- ``-macro_clustering_size 9`` put the gates under two clusters and still inserted 16 delay buffers (mean 367.2 ps). Sizes 18 and 30, above the gate count of one of the two clocks (18 and 12), crashed the tree builder (an assertion in ``SinkClustering::findBestMatching``).
- ``-sink_clustering_size 30 -sink_clustering_max_diameter 60`` gave a mean of 348.6 ps with 53 clock pins over 60 ps at SS.
- ``-no_insertion_delay`` inserted no delay buffer and built one tree for registers and gates, so the ungated registers arrived at 268.2 ps and the gated ones at 408.4 ps (spread 236 ps).

At the top, ``flow/vpp_top/balance.tcl`` sets the delay. It takes each slice's clock pin arrival plus the insertion delay of the slice's timing view as the slice's arrival, and while a slice is later than the top registers' mean by more than 13 ps it adds ``BUFx4`` stages at the top's root. The target of the top registers is therefore the slice's insertion delay, and every picosecond taken out of the slice's tree can come out of the top's root delay.

The change
~~~~~~~~~~

The slice's tree is now built with ``-no_insertion_delay`` (``flow/vpp_slice/layout.mk``), and two steps follow it in ``post_cts.tcl``:

- ``clock_root.tcl`` puts a ``BUFx24`` beside the ``clk_core`` port as the port's only load.
- ``clock_gates.tcl`` moves each clock gate up its branch, to the tree net whose arrival brings the mean of its registers nearest to the mean of the ungated registers. A moved gate is fed by a tap buffer placed half way from the net's driver, shared by the gates on that net within 25 um of each other. Three rounds, each read afresh.

The root buffer matters for the gates as much as for the port: without it the deepest gated subtrees could rise only as far as the tree's root net and stayed up to 56 ps late, which took the register spread from 77.7 to 109.2 ps. With it they can rise one level more, and the latest gate ends within 20 ps of the ungated mean.

.. code-block:: text

   clock gates clk_core round 1: ungated mean 240.6 ps, 18 moved up, 11 tap buffers, worst 25.5 ps off
   clock gates clk_core round 3: ungated mean 271.1 ps, 0 moved up, 0 tap buffers, worst 19.8 ps off

Results
~~~~~~~

Both columns are read by the same script in OpenROAD on each database, one corner a session, with the functional constraints as the flow reads them (``SLICE_SCAN_EN_FREE``), clock wires estimated on M5 as the stage does, and placement parasitics. They rest on the SRAMs' typical-only views, so they are estimates. The release run's column is its own ``4_1_cts.odb`` (its repair ran on ten threads); the trial's is the stage run by the ORFS makefile on three threads (``NUM_CORES=3``) from the release run's ``3_place.odb``, at commit de44e65. "Before repair" is the same tree with the stage's hooks and without ``repair_timing``.

.. list-table::
   :header-rows: 1

   * - slice ``clk_core``, SS unless named
     - release run (49e1e00)
     - trial (de44e65)
   * - mean register arrival
     - 358.3 ps (TT 267.8, FF 217.1)
     - 272.7 ps (TT 214.7, FF 181.6)
   * - mean register arrival, pin driven ideally (``SLICE_TIMING_VIEW``), before repair
     - 293.3 ps
     - 258.4 ps
   * - register spread, earliest to latest
     - 77.7 ps (314.4 to 392.0)
     - 76.3 ps (235.6 to 311.8)
   * - port registers, worst off the mean (918 registers)
     - 14.0 ps
     - 17.7 ps
   * - cells from port to register
     - 7 to 10
     - 6 to 7
   * - clock buffers, of them delay buffers, dummy loads
     - 678, 19, 429
     - 657 (11 tap buffers and the root buffer among them), 0, 430
   * - clock pin slew at TT, registers and gates
     - 56.7 ps, none over 60
     - 57.7 ps (a ``clk_ring`` gate), none over 60
   * - ``clk_ring`` register spread
     - 15.6 ps
     - 99.5 ps
   * - setup before repair, WNS and TNS
     - -70.4 ps, -6.87 ns
     - -89.4 ps, -2.08 ns
   * - hold before repair, SS and FF
     - -74.4 ps, -61.0 ps (TNS at FF -39.5 ns)
     - -49.4 ps, -54.9 ps (TNS at FF -38.3 ns)
   * - setup after the stage's repair, WNS and TNS
     - -21.6 ps, -0.30 ns
     - -16.0 ps, -0.19 ns
   * - hold after the stage's repair, FF
     - +9.6 ps
     - +9.4 ps
   * - hold buffers in the database
     - 8,668 (346.8 um2)
     - 8,073 (322.9 um2)
   * - stage time
     - 20.6 minutes on ten threads
     - 12.4 minutes on three threads

The slice's insertion delay falls by 86 ps at SS in its own constraints and by 35 ps with the pin driven as the top drives it, with the spread kept and no delay buffer left. Setup after the repair gains 5.6 ps and the repair took 60% of the release run's time on fewer threads. The port registers sit 3.7 ps further from the mean, well inside the 45 ps limit. This script reads each corner in a session of its own, so its port budgets can pick another reference register than the flow's two-corner session, and its setup figure is for comparison between the two databases only.

The intermediate step without the root buffer (commit 49a99b9) gave a mean of 304.5 ps, a spread of 109.2 ps, setup -17.3 ps and hold +5.1 ps at FF after the stage's repair, and 8,230 hold buffers.

What was not checked, and what got worse:

- The tree was judged at the clock tree stage only. No route, no sign-off run and no top build has used it, and the slice's views were not written from it.
- ``clk_ring`` loses its balance (spread 15.6 to 99.5 ps at SS), since its gates already sit one level under its root and the tree builder no longer delays its ungated registers. A root buffer on ``clk_ring`` as well reduced the spread to 75.2 ps but left six gate clock pins at 71 ps at SS, so it was left out. The ring runs at 5 ns.
- The SRAM clock pins read 131 to 135 ps by this estimate in both trees (``sram_clock.tcl`` hangs them on leaf buffers up to 72 um away); sign-off's routed reading of the release build passed them, and the trial does not change them.
- The repair log's count of hold buffers (``RSZ-0032``) wraps: the trial's log printed 643 where the database holds 8,230 ``hold`` cells. The hold buffer counts here come from the databases.
- The endpoints that the hold repair lists are scan inputs (``SI``) and the SRAM write data registers, whose hold follows the skew between neighbours rather than the insertion delay. That may be why the shorter tree removed few hold buffers; we did not count them by endpoint.
- On the slice's database the instance names that the database gives (``bank_data\[0\]...``) and those that the timer gives (``bank_data[0]...``) differ for every register with a bus index. ``flow/vpp_top/balance.tcl`` compares the two kinds for the top's register groups, so it would average each group over its unindexed registers only and count the rest as gated. It was checked on the top's database and fixed afterwards (next section); ``clock_gates.tcl`` compares database names only.

Top trials on the shorter slice tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both trials ran on the slice clock tree of the clean build named in the run table (``make slice-cts NUM_CORES=14`` at b579991, the slice's placement taken from the 49e1e00 build, whose stamps matched), through the top's preliminary views written from that tree (``make top-grt TOP_CORES=4``, nice 10, at e6bd710). Their figures are the top's own report at each stage (``flow/vpp_top/report.tcl``, placement parasitics), estimates on the SRAMs' typical-only views and on the slice's preliminary views.

Before the first trial, two faults in ``flow/vpp_top/balance.tcl`` were fixed:

- The register groups were matched by name between the database and the timer (the last item of the list above). The top's clock tree database of 49e1e00 shows the two kinds differ: ``column_apply\[0\]$_DFF_P_`` in the database, ``column_apply[0]$_DFF_P_`` in the timer, so every register with a bus index had counted as gated. Both sides are now compared without escapes (e6bd710).
- A chain whose source is a cell's output, not the port, stopped the step (``Invalid method``: an instance's box has no centre method). No trial had met it before, because the chains always started at the port; the second trial did.

Trial 1 is the flow as it stands (tree with insertion delay, no root buffer at the top). Trial 2 adds the slice's recipe at the top: ``-no_insertion_delay``, a ``BUFx24`` root buffer at the ``clk_core`` port with the slice chains moved to its output, and the gate moves of ``clock_gates.tcl``, on the same placed top.

.. list-table::
   :header-rows: 1

   * - top, SS unless named, clock tree stage after repair
     - trial 1 (flow as committed)
     - trial 2 (no insertion delay, root buffer, gates moved)
   * - ``clk_core`` mean register arrival, spread
     - 677.0 ps, 105.1 ps
     - 615.5 ps, 102.1 ps
   * - the same at FF
     - 410.0 ps, 71.5 ps
     - 403.1 ps, 94.9 ps
   * - slice registers against the top's mean (six slices)
     - -1.2 to 13.1 ps
     - -5.1 to 8.9 ps
   * - balance step
     - groups worst 21 ps off the gated mean; chains 69/-43 ps, then two root stages
     - gated 498 ps, groups worst 53 ps off; chains 93/-21 ps, then two root stages
   * - setup WNS, TNS
     - -3.7 ps, -4.4 ps
     - -0.3 ps, -0.3 ps
   * - hold WNS at FF (after repair)
     - -17.2 ps, ``u_ingress.voxel_entry``
     - -43.4 ps (TNS -10.0 ns), ``u_ingress.voxel_entry``
   * - stage time on four threads
     - 12.7 minutes
     - 28.7 minutes

The first clock path of trial 1 shows where the top's latency goes (``report_checks -format full_clock_expanded`` at SS, register ``u_fusion.u_output.hold_valid``): the port, driven by the locked ``BUFx2`` and loaded by the six chains and the root delay, 87.9 ps at a slew of 256 ps; the two root delay buffers 102 ps, slow on that slew; three buffers that repair put on the 280 um from the port (402.8, 0.2 um) to the tree's root (303.8, 181.2 um) 122 ps; the tree's root and three H-tree levels along the spine 146 ps; a level buffer, two delay buffers, the leaf, the group buffer and the group's own subtree 263 ps; 720.7 ps in all.

Trial 2 takes 62 ps off the mean at SS, but the gate moves spread the FF arrivals by 23 ps more, and hold at FF into the ingress from the voxel input ports falls from -17.2 to -43.4 ps. Those ports sit on the setup and hold conflict that the pending rows name: their registers are clocked away from the mean that the budgets count from. Trial 2 is therefore not taken; the latency left at the top is set by the slices (273 ps of slice insertion plus a chain of about 100 to 200 ps to the outer slices), and the next attempt is the port stage itself (a root buffer without the gate moves, and the trunk from the port to the tree's root) together with the port registers' place on the tree. Trial 1 went on to global routing: setup -32.0 ps on four endpoints, all ``voxel_valid`` into ``u_ingress.voxel_write_pointer``, hold -6.7 ps at FF on ``u_ingress.voxel_entry``, no overflow, 77 minutes on four threads.

Slice detailed route: where its tail comes from
-----------------------------------------------

The slice's detailed route is the longest stage of ``make signoff``. In the clean build named in the run table (b579991, fourteen threads, the machine otherwise nearly idle) it took 1 hour 38 minutes and 25.5 GB at its peak: four passes brought 23,251 violations down to 218 in 52 minutes, and then nine more passes, each on one thread for most of its time, took 46 minutes for the last 218.

.. code-block:: text

   violations by pass: 23,251  3,686  2,902  413  218  137  85  34  25  25  7  7  0
   minutes by pass:    14.1   15.9   12.3   9.3  5.4  5.5  5.7  8.0  4.8  6.5  3.7  1.6  5.3

The router's report of the fifth pass (``5_route_drc.rpt-5.rpt``) puts all 137 violations in one spot of about 6 x 8 um at x 26 to 32 um, y 2 to 10 um, beside the ``bcast_*`` pins on the south edge; the 49e1e00 build's route, whose clock tree was built before the tree change of this record, left its last violations on the same spot. Its nets are clock nets (``clknet_0__056979_``, ``clknet_4_6_0__056996_``, ``clknet_4_6_0__056980_``) and their neighbours. Read from the global route's database:

- four clock gates (``_109647_``, ``_109648_``, ``_109649_``, ``_109665_``, driving ``_056978_``, ``_056979_``, ``_056980_`` and ``_056996_``) stand at x 35 to 38 um, y 8 um, beside the ``bcast_*`` pins that their registers load,
- the tree builder gives each of them a tree of 17 ``BUFx24`` cells, and the level-4 buffers of quadrants 2, 3, 6 and 7 of all four trees land on the same few rows at x 29 to 32 um, together with 21 of the tree builder's dummy loads (``clkload*``),
- the cells in the 12 x 14 um window around them cover 158.6 of its 168 um2 (94%), where the slice as a whole is at about 60%, and the root net ``clknet_0__056979_`` carries the tree's non-default rule (double spacing).

Two clock tree stage trials on the same placement (three threads, nice 10, scratch clones at 983bc9f) tried to spread the stack, judged by the cell area in the 12 x 14 um window of the clock tree database (own odb script, every cell but taps and fill):

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - cells in the window
     - clock buffers and dummy loads (slice)
     - setup after the stage's repair
   * - as built (b579991)
     - 158.0 of 168 um2
     - 1,075
     - +0.013 ps
   * - two free sites each side of every ``BUFx24`` (``set_placement_padding`` in ``pre_cts.tcl``)
     - 157.1 um2
     - 1,075
     - -16.1 ps
   * - the same and ``-dont_use_dummy_load``
     - 156.1 um2
     - 645 (no dummy load)
     - +0.018 ps

Neither empties the spot: the clock cells are only part of it, and the port logic and registers beside the ``bcast_*`` pins fill the rest. Neither is taken. The next attempt is at placement, a density limit on that corner (a partial placement blockage), judged at global route and then by the detailed route's time; if the tail then ends with the first four passes, the route is about 45 minutes shorter.

Slice ECO: the Vt step lost the router's patches
------------------------------------------------

The slice's sign-off run of the clean build at b579991 (run table) failed routing, DRC and LVS, which the b7831f0 build had passed:

.. code-block:: text

   FAIL  routing  rules/Corner_Spacing/M2: 676 ... M3: 5091 ... M4: 1398 ... M5: 132 ... M6: 4
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc      rule/V1.M2.EN.2: 25029 ... rule/M3.S.6: 1830 ... rule/M2.S.6: 274 ... (68 of 340 windows)
   FAIL  lvs      gds/wires: 4 wires, vias or pins of the database are missing from the GDS (all on M2)

The ECO's Vt step (``flow/vpp_slice/eco_vt.tcl``), added after b7831f0, extracts the routed database to time its swaps and then wrote the block it had extracted; the extraction drops the router's patch wires, and the misses are the shapes of those patches (M2 ends over V1 cuts, corner fills). None of the sampled misses lies within 1.5 um of a swapped cell (226 swaps), so the swaps themselves are not the cause. The step now applies its swaps by name to a fresh copy of the routed database, read with ``odb::read_db``, and writes that copy; it fails if a cell is missing or a swap is refused.

On a copy of the same build, the fixed step (``make``'s ``eco_vt`` command run by hand, then the ECO's finish steps) wrote the same 226 swaps, and ``signoff run signoff/vpp_slice.toml --only routing,lvs`` passed both: routing 6 of 6, LVS 7 of 7; ``--only drc`` then passed 3 of 3 on the same 68 of 340 windows (14 minutes). The top's ECO stage runs the same script and gains the same fix.

The rerun of that Vt step in the clean clone, at 198f114 with the same build's ECO route, gave the same 226 swaps, an abstract whose LEF and three Liberty views are byte for byte those of the first, and a full slice sign-off run (``signoff run signoff/vpp_slice.toml -j 4 --record``, 75 minutes beside the top's layout and the final slice's detailed route) in which routing, DRC (same 68 windows) and LVS pass; they fail there only on their stale pending rows, which are now removed. Slack, clocks and electrical read exactly as at b579991.

Slice hold buffers and the spine corner
---------------------------------------

The slice's clock tree stage of the b579991 build inserted 5,931 hold buffers, and its global route 417 more, together 440 um2 in a slice whose standard cells cover about 9,500 um2. We traced each buffer chain of the global route's database to its last load (own odb script):

.. list-table::
   :header-rows: 1

   * - hold buffer chains ending at
     - slice
     - south-west corner (x 6 to 54 um, y 0 to 30 um)
   * - a scan input (``SI``)
     - 3,488
     - 1,920 buffers
   * - a register's ``D``
     - 915
     - 331 buffers
   * - a cell input (``A``, ``B``, ``A1``, ``A2``)
     - 1,944
     - 1,340 buffers

Buffers on the ports' own paths are a small part: 392 behind ``bcast_query``, 384 behind ``fwr_data``, about 200 behind the other inputs. Most scan inputs need a buffer because the placement's stitch (``scan_stitch.tcl``) orders each chain by location, so neighbours on a chain hang on different branches of the tree and the 5% derates of the unshared branches exceed the clock-to-output at FF. The top had the same fault and restitches its chains by clock leaf after the tree (``flow/vpp_top/scan_restitch.tcl``); the slice now does the same in ``flow/vpp_slice/scan_restitch.tcl``, sourced in ``post_cts.tcl`` before the repair. Each chain keeps its flops, its length and its ports, and takes its leaves in the placement's order (up the west half, down the east half); inside a leaf each flop is followed by the nearest one left, since the scan wire loads the flop's only output.

On a copy of the b579991 clock tree database, with every buffer that fed only a scan input taken out (4,111), the flop-to-flop scan wire fell from 23,885 to 15,068 um and the scan inputs below the repair's 15 ps hold margin at FF from 3,538 to 675 (placement parasitics). The clock tree stage and global route were then run on the b579991 placement with the new step (scratch clone, five threads):

.. list-table::
   :header-rows: 1

   * - b579991 placement
     - hold buffers at the clock tree stage
     - hold buffers at global route
     - setup after global route's repair
     - wire after global route
     - bins over 85% (6 x 6 um)
     - cells in the 12 x 14 um hot spot
   * - as built (b579991, fourteen threads)
     - 5,931
     - 417
     - -19.9 ps, 14 endpoints, -0.32 ns
     - 516,692 um
     - 21
     - 158.6 um2
   * - chains restitched by clock leaf
     - 4,236
     - 389
     - -25.1 ps, 14 endpoints, -0.29 ns
     - 487,924 um
     - 7
     - 153.3 um2

Both global routes end without overflow. The restitch removes 1,695 hold buffers and 29 mm of wire, and leaves the worst setup path where it was (the matrix multiply's sums, 5 ps worse). It does not empty the hot spot, where 208 um2 of registers, 79 um2 of logic and 38 um2 of clock buffers stand in a 24 x 20 um window beside the ``bcast_*`` pins before any hold buffer.

So the placement now leaves room there. ``flow/vpp_slice/spine_density.tcl`` sets a partial placement blockage on x 4 to 56 um, y 0 to 30 um before global placement, which the global placer fills with fixed dummies on 15% of its sites, and ``post_global_place.tcl`` removes it again before the cells are legalized and the scan chains stitched. The box covers the 6 x 6 um bins above 85% in the b579991 global route. With both changes the slice was placed again from the b579991 floorplan and taken through its clock tree stage and global route (scratch clone, four threads):

.. list-table::
   :header-rows: 1

   * - b579991 floorplan
     - hot spot window after placement
     - hold buffers (clock tree, global route)
     - setup after global route's repair
     - wire after global route
     - bins over 85%
     - hot spot window after global route
   * - as built (b579991)
     - 107.7 um2 (64%)
     - 5,931 and 417
     - -19.9 ps, 14 endpoints, -0.32 ns
     - 516,692 um
     - 21
     - 158.6 um2 (94%)
   * - restitch and corner density limit
     - 91.0 um2 (54%)
     - 3,840 and 287
     - -22.3 ps, 10 endpoints, -0.12 ns
     - 483,189 um
     - 0
     - 130.7 um2 (78%)

In the 24 x 20 um window beside the pins the cells now cover 351 of 480 um2 (445 as built): 176 um2 of registers, 72 of logic, 63 of hold buffers and 32 of clock buffers. The global route ends without overflow and with less setup TNS than the build it replaces. Its detailed route has not run, so whether the route's tail is gone is still to be seen in the next clean build.
