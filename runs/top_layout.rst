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

Routed top on preliminary views of the rebuilt slice
----------------------------------------------------

After the machine was replaced, the top was built again while the slice was still being routed, on views written from the rebuilt slice's clock-tree database (``build/top/slice_preliminary``, insertion delay estimated from placement), with the flow of commit 0979b75 on seven threads.
It was routed to GDS and merged with the routed slice's GDS, and signed off on the routed slice's own views (``build/slice/base/abstract``).
Figures before sign-off are the flow's own estimates; those at SS rest on the SRAMs' typical-only views and so are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ns)
     - hold WNS FF (ps)
     - notes
   * - placement
     - -1.5
     - 0.0
     - -35.1 (no tree)
     - 52,163 cells, 7,960 um2
   * - clock tree
     - -166.0
     - -6.66
     - -17.9
     - skew 168 ps at SS; the slices' registers 37 to 54 ps after the top's mean
   * - global route
     - -9.7
     - -0.03
     - -28.9
     - no overflow (M2 30%, M3 20%, M4 31%, M5 8%, M6 30%, M7 0.05%)
   * - detailed route
     - not read
     - not read
     - not read
     - 0 violations (20,694 after the first pass, 2,792 after the second); about 80 minutes, 12 GB
   * - final
     - -67.1
     - -0.85
     - -23.4
     - 62,578 cells, 9,250 um2; worst ``u_slice_3/scan_out[0]`` to ``scan_out_3[0]``

The misses after the tree are the enables of the weighted sum's cloned clock gates, from ``u_fusion.u_output.hold_valid``.
That register sits on the latest leaf (862 ps at SS, behind a wire repeater with a 195 ps slew at its clock pin), while the gates it enables are clocked at about 530 ps, and its enable net crosses the spine through a 173 ps repeater.
The balance stage had delayed the register tree by ten buffers (about 230 ps) to meet the gated branches, which leaves the clock gates early against the registers that drive their enables.
Global route repair brought setup to -9.7 ps.

Sign-off
^^^^^^^^

``signoff run signoff/vpp_top.toml -j 7 --record`` on commit 0979b75 ended in SIGNOFF FAIL, with 20 checks passing; the bench's reset rule of f7709b0 was changed while it ran.
Each miss is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS
     - -74.4 ps, ``column_word`` into ``u_slice_2/bcast_query`` (102 endpoints, -1.52 ns in all)
   * - hold WNS, func
     - -23.6 ps at FF, ``voxel_query`` into ``u_ingress.voxel_entry`` (184 endpoints)
   * - shift setup
     - -2.84 ns, ``rst_ring_n`` into the core's ring-reset synchronizer against the clock-to-clock bound of 909 ps; the shift SDC now bounds that input to one tester cycle
   * - port registers
     - 110 ps from the mean arrival at SS (limit 45 ps), ``u_fusion.u_output.hold_valid``
   * - clock pin slew at TT
     - 162.9 ps on 326 of 8,845 pins (limit 60)
   * - static IR drop
     - 4.67% on VDD, 6.08% on VSS (limit 2%)
   * - power on the workload at TT
     - 504.9 mW with six slices at 81.4 mW each (estimate)
   * - DRC
     - 0 violations on the deck's windows
   * - LVS
     - one short among four nets, in the GDS with the slice merged
   * - macros
     - the slice's LEF that the top was laid out with differs from the routed slice's abstract in 12 places (obstructions)
   * - gate-level runs
     - the synthesized netlist passes; the final netlist times out on the REVISION ring read at core cycle 2826 from every start
   * - crossings
     - five synchronized level signals and the reset pins into the slices had no entry; the entries are added and ``--only crossings`` passes

The preliminary views explain the macro and LVS misses: the top's router saw the slice's obstructions as they stood after the slice's clock tree.
The top is next built on the routed slice's abstract, which ``make signoff`` does.

Gate-level ring read timeout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The gate-level runs of that sign-off failed from one start, not from every start as first read: 12 of the 48 runs (every test from the first random start) timed out on the REVISION read, and the all-ones start and the other two random starts passed.
We traced the first random start on the final netlist with signoff's own Verilator command line and a waveform dump.

.. list-table::
   :header-rows: 1

   * - time (ns)
     - event
   * - 0
     - ``rst_ring_n`` and ``rst_core_n`` low, ``ring_in_ready`` low
   * - 3.9
     - the bench offers the REVISION read
   * - 6.4 to 11.4
     - ``ring_in_ready`` high from the random start, in ring cycles 2 and 3 of the reset
   * - 11.4
     - the read is taken; the reset reaches the top's ring stop and the packet is lost
   * - 63.9
     - ``rst_ring_n`` rises; the bench waits 500 ring cycles for a reply and stops

The interface leaves ``ring_in_ready`` undefined in the first three ring cycles of a ring reset and loses a packet taken then, so the design behaved as specified and the bench was wrong to offer its power-up read that early.
The bench now queues the read from the fourth ring cycle of the reset (82d5e75).
Rebuilt with that bench, the same 48 runs on the same netlist all pass; the sign-off check itself is run again on the new top.

Built on the routed slice's abstract (``make signoff`` at 82d5e75)
------------------------------------------------------------------

In ``make signoff`` the top was laid out for the first time on the abstract of the routed and ECO'd slice, on twelve threads, in 1 hour 45 minutes (detailed routing 60 minutes, 15.4 GB).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - TNS SS (ns)
     - hold WNS FF (ps)
     - notes
   * - placement
     - -0.1
     - 0.0
     - -39.1 (before the tree)
     - 52,222 top cells
   * - clock tree
     - -40.2
     - -0.66
     - -12.3
     - ``clk_core`` at the top's registers: mean 717.6 ps, skew 152.1 ps at SS
   * - global route
     - -30.9
     - -0.90
     - -13.3
     - no overflow (M2 33%, M3 21%, M4 33%, M6 32%, M7 0.04%)
   * - final
     - -47.3
     - -1.73
     - -11.0
     - 0 router violations; 63,851 top cells

``signoff run signoff/vpp_top.toml --record`` in the same run ended in SIGNOFF FAIL with 20 checks passing.
Its three failures (macros, LVS and the gate-level runs) each read "nothing fails under the pending row": on the routed abstract the macros match their LEF, LVS is clean, and all 96 gate-level runs pass (twelve tests, both netlists, four starts), so those rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - preliminary views (0979b75)
     - routed abstract (82d5e75)
   * - setup WNS, func, SS
     - -74.4 ps
     - -47.3 ps, ``u_weighted_sum.select_group`` into ``chosen`` (130 endpoints)
   * - hold WNS
     - -23.6 ps at FF
     - -9.0 ps at FF, -4.4 ps at TT, voxel inputs into ``u_ingress.voxel_entry``
   * - shift setup
     - -2.84 ns
     - -2.93 ns, ``rst_ring_n`` into the ring-reset synchronizer (unchanged cause)
   * - port registers, SS
     - 110 ps from the mean
     - 68.6 ps (limit 45.5), 154 of 665 over
   * - clock pin slew, TT
     - 162.9 ps on 326 pins
     - 155.2 ps on 227 pins
   * - slew, SS
     - 30 pins
     - 38 pins, worst 408 ps
   * - static IR drop
     - 4.67% VDD, 6.08% VSS
     - 4.66% VDD, 8.29% VSS (limit 2%)
   * - DRC, LVS, macros
     - 0 DRC, one short, 12 LEF differences
     - 0 DRC, clean, no difference
   * - gate-level runs
     - 36 of 48
     - all pass (four starts)

The VDD drop is read at each slice's supply terminal.
The solver joins that terminal to the centre of each of the slice's 30 M6 strap pins, so each strap's whole current (about 3.9 mA) runs along up to 9.3 um of 0.288 um M6 (0.38 ohm a square) to the nearest M7 crossing, about 23 of the 33 mV.
Inside the slice that current is drawn along the whole strap, and the slice's own run counts that part.
The VSS figure (58 mV) is at ``u_fusion.return_data[514]`` in the centre of the spine, which is the top's own grid.
Both are open; denser M7 straps over the slices and a stronger spine grid are the next changes to try.

Clock gate groups, spine rails and M7 pitch (2ad19af)
-----------------------------------------------------

These changes were judged on the placed top of the run of ``make signoff`` at 82d5e75 (``3_place.odb`` and its routed ``6_final.odb``), in copies of the repository, before the next full run.

Clock leaves.
Read with the sign-off parasitics at TT, the 227 clock pins over 60 ps sit on 40 leaf nets, each driven by a ``BUFx24`` with 10 to 19 registers, whose registers lie up to 165 um apart.
Two causes:

- The clock gate clones cut a gate's registers into ``round(sqrt(groups))`` strips by x and then by y.
  The spine is about ten times wider than it is tall, so the groups came out up to 150 um wide and 10 um tall, and each clone's subtree inherited that width.
- The tree builder's H-tree halves a region by turns in x and y whatever its shape.
  For the 140 ungated ``clk_core`` registers, spread over 330 x 17 um, its leaves are 82 x 4 um regions; the latest of them, behind a repair buffer (``wire13887``), holds the port registers ``hold_valid``, ``total_valid`` and ``partial_valid`` at 155 ps of slew.

Clock tree stage only (``do-cts``), on that placement, four threads each; clock pin slew by placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS / TNS SS
     - hold FF
     - ``clk_core`` skew SS
     - clock pins over 60 / 90 ps
     - kept
   * - as built at 82d5e75
     - -40.2 ps / -0.26 ns
     - -12.3 ps
     - 152.1 ps
     - 168 / 105
     - 
   * - A: strips by the loads' aspect ratio
     - -19.6 ps / -0.11 ns
     - -8.2 ps
     - 153.7 ps
     - 69 / 22
     - yes (2ad19af)
   * - B: A with ``CTS_CLUSTER_SIZE`` 12 and ``CTS_CLUSTER_DIAMETER`` 20
     - as A
     - as A
     - as A
     - as A
     - no: the builder printed the setting and built the same tree
   * - C: A, then each leaf wider than 25 um cut into groups of equal count, each with a copy of the leaf buffer on the same parent net
     - -103.4 ps / -5.67 ns
     - -62.8 ps
     - 271.5 ps
     - 27 / 2, worst 261 ps
     - no: the long wire moved up to the parent net, which then drove up to five buffers 120 um apart, and one register left on it (``_87375_``) read 261 ps

The ungated registers' tree is still the worst (port registers up to 210 ps by the same estimate); a tree of their own, clustered by location, is the next change to try.

Spine rails.
The VSS map of that sign-off run is 2 to 6 mV inside the spine and 32 to 58 mV only on its outermost rows (y = 160 to 164 um and 200 to 202 um).
``u_fusion.return_data[514]`` (58 mV) lies on the top row of the spine, under the north slices, not in its middle as read before.
That row's VSS rail at y = 201.42 um had no via at all: the slices' macro grid halo of 1.0 um stopped the spine's M5 straps at 201.443 um, and a via on the rail needs the strap to 201.449 um.
With a halo of 0.5 um the straps run past both outer rails, and the floorplan has 15 via stacks on that rail within 250 to 330 um where it had none.

M7 pitch.
The slice pitch is 204.864 um, which is 1,067 tracks of 0.192 um, so the only strap counts on that grid are 11 and 97.
The straps are now 22 to the pitch, 9.312 um apart (on the M5 grid, and half an M7 track off on every other strap, as the first strap already was).
That doubles the crossings of M8 and M7 that feed the top (1,105 a net, from 544) and of M7 and the slices' M6 straps (21 a net on each M6 strap, from 10), and puts a VDD and a VSS strap within 1.1 um of each slice's centre, where the solver joins each M6 strap pin.

Built with those changes (``make signoff`` at 2ad19af)
------------------------------------------------------

The top ran again from synthesis on the abstract of the slice's new ECO, twelve threads, in the release clone (about two hours; the slice's separate sign-off run and a CI run shared the machine for part of it).
Detailed routing took 70 minutes and 15.6 GB and ended with 0 violations (21,468, 3,171, 1,990, 56, 5, 5, 0 by pass).
Figures before sign-off are the flow's own estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ns)
     - hold FF (ps)
     - notes
   * - placement
     - +0.5
     - 0.0
     - not read (before the tree)
     - 52,181 top cells
   * - clock tree
     - -25.0 (was -40.2)
     - -0.28
     - -18.0
     - 98 gate clones; ``clk_core`` at the top's registers mean 733.7 ps, skew 148.3 ps at SS
   * - global route
     - -28.1 (was -30.9)
     - -0.34
     - -10.9
     - no overflow (M2 32%, M3 22%, M4 31%, M6 30%, M7 0.02%)
   * - final
     - -26.1 (was -47.3)
     - -0.57
     - -8.2
     - 0 router violations; 63,404 top cells; ``clk_core`` skew 126.4 ps at SS (was 147.5)

Sign-off of that build.
``signoff run signoff/vpp_top.toml --record`` inside ``make signoff`` read SIGNOFF FAIL with 22 checks passing, failing only ``crossings``: the configuration still listed a shift-mode crossing entry for the two resets, which the shift file now holds released, so the entry matched nothing.
The entry was removed (fa9e49f). A second sign-off of the same build at fa9e49f was started, but the machine that held the build was replaced before it ended, so the figures below are the first run's, read from its reports; its ``--record`` rows were lost with the build.

.. list-table::
   :header-rows: 1

   * - figure
     - routed abstract (82d5e75)
     - 2ad19af build
   * - setup WNS, func, SS
     - -47.3 ps (130 endpoints, -1.79 ns)
     - -26.1 ps, ``u_weighted_sum.weight`` into ``final_tree`` (55 endpoints, -0.57 ns)
   * - hold WNS
     - -9.0 ps at FF, -4.4 ps at TT, voxel inputs
     - -6.7 ps at FF (78 endpoints, ``u_softmax.sum_entry`` into ``u_reciprocal.passenger``); met at SS and TT
   * - shift setup
     - -2.93 ns, ``rst_ring_n``
     - met, +0.705 ns
   * - port registers, SS
     - 68.6 ps, 154 of 665 over
     - 71.9 ps, 97 of 665 over (``hold_valid`` at 752.2 ps, mean 680.3 ps)
   * - clock pin slew, TT
     - 155.2 ps on 227 pins
     - 174.0 ps on 77 pins, all on the ungated registers' leaves (worst ``u_view_queue.hit_view_held[2]``)
   * - slew, SS
     - 38 pins, worst 408 ps
     - 57 pins, worst 426 ps (``place10408/A``)
   * - static IR drop
     - 4.66% VDD, 8.29% VSS
     - 2.59% VDD (18.1 mV at ``u_slice_5``'s terminal), 2.43% VSS (17.0 mV at ``u_slice_3``'s); limit 2%
   * - DRC, LVS, macros, gate-level runs
     - pass
     - pass
   * - power at TT
     - 504.6 mW
     - 503.4 mW (estimate)

The halved M7 pitch and the spine's outer rails took the top's drop from 4.66% and 8.29% to 2.59% and 2.43%; both worst points are now slice supply terminals, where the M6 run from each strap pin to the nearest M7 crossing still counts.
The gate groups took the clock pins over the limit from 227 to 77, and what is left is the ungated registers' tree, whose leaves the tree builder cuts 82 um wide; its worst leaf got worse (174 ps), and so did the port registers on it (``hold_valid``).
That tree is the next change: the ungated registers clustered by location under buffers of their own, judged at the clock tree stage as the trials above were.

Trial D: the ungated registers under buffers of their own
----------------------------------------------------------

The gate clones' grouping by location was turned into a procedure and used a second time: the registers that hang straight on ``clk_core`` or ``clk_ring`` are cut into groups of at most 16 by location, each under a ``BUFx8`` at the group's centre, which the tree builder then treats as it treats a gate clone.
It ran by hand as the clock tree stage on three threads, on the placement of the clean ``make signoff`` at b7831f0, and is compared with that run's own clock tree stage.
Clock pin slew is the placement estimate at SS on every ``CLK`` pin (clock gates included), a reading of its own that the earlier trials did not use.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree stage at b7831f0
     - trial D
   * - register groups
     - none
     - 11 (``clk_core`` and ``clk_ring``)
   * - ``clk_core`` latency at SS: mean, skew
     - 733.7 ps, 148.3 ps
     - 753.2 ps, 84.4 ps
   * - ``clk_core`` skew at FF
     - 107.2 ps
     - 52.2 ps
   * - clock pins over 60 / 90 ps, worst
     - 94 / 44, 257.6 ps (``_87321__clone_42/CLK``)
     - 79 / 17, 107.6 ps (``u_weighted_sum.chosen[4][17]``)
   * - setup WNS / TNS SS
     - -25.0 ps / -0.28 ns (clock gate enables behind ``u_output``)
     - -29.7 ps / -0.20 ns (``voxel_valid`` into ``u_ingress.voxel_count``)
   * - hold WNS FF after repair
     - -18.0 ps (7,393 hold buffers)
     - -34.1 ps (7,470 hold buffers), ``u_ingress.voxel_entry``

The groups halved the skew and took the clock gate enables off the failing list, but the balance step that brings the ungated registers to the gated ones' mean no longer finds them (it looks for the tree builder's register net), so the ingress registers now sit away from the mean that the voxel port budgets count from, and their hold got worse.
The trial is not in the flow. Next, the balance step must find the grouped registers, and the ingress port registers must be brought to the mean before it is judged again at global route.

Clean ``make signoff`` at b7831f0
---------------------------------

The build that held the 2ad19af figures was lost with its machine before its own checks had ended, so ``make signoff NUM_CORES=12 TOP_CORES=12 SIGNOFF_ARGS=--record`` ran again from a clean clone at b7831f0 with an empty HOME: 4 hours 53 minutes, exit 2 because flat timing and the target checks fail.
The slice came out with exactly the 2ad19af figures. The top's detailed route took another course (20,317, 3,003, 1,812, 64, 4, 4, 0 violations by pass), and its figures moved a little.

.. list-table::
   :header-rows: 1

   * - figure
     - 2ad19af build
     - clean run at b7831f0
   * - top, final stage: setup WNS / TNS SS, hold FF
     - -26.1 ps / -0.57 ns, -8.2 ps
     - -30.7 ps / -0.64 ns, -7.9 ps
   * - top sign-off
     - SIGNOFF FAIL (``crossings`` on an entry that matched nothing)
     - SIGNOFF OPEN, 23 checks pass; open ``slack``, ``clocks``, ``electrical``, ``ir`` and ``levels``
   * - setup, SS
     - -26.1 ps, 55 endpoints
     - -30.7 ps, ``u_weighted_sum.chosen[5][18]`` into ``final_tree[12023]``, 61 endpoints
   * - hold, FF
     - -6.7 ps, 78 endpoints
     - -7.9 ps, ``u_softmax.sum_entry`` into ``u_reciprocal.passenger[0]``, 79 endpoints
   * - port registers, SS
     - 71.9 ps
     - 71.2 ps, 97 of 665 over
   * - clock pin slew, TT
     - 174.0 ps on 77 pins
     - 180.6 ps on 87 pins
   * - slew, SS
     - 57 pins, worst 426 ps
     - 47 pins, worst 432.5 ps
   * - IR drop, power, DRC, LVS, gate-level runs
     - 2.59% and 2.43%, 503.4 mW, pass
     - the same

Flat timing (``make signoff-checks``) now passes the ``shift`` mode at SS and FF, since both resets are held released there (it missed by 2.97 ns on ``rst_ring_n`` at 82d5e75).
In ``func`` it reads setup -105.3 ps at SS into the slices' boundary (-6.99 ns in all) and hold -7.9 ps at FF.
The target checks read the IR sums at 0.71 + 2.59% and 0.88 + 2.43%, ``clk_core`` insertion 652 ps at the top's registers against 701 ps in the slices at SS, and port skew across levels 69.5 ps at SS and 59.4 ps at FF; utilization, SLVT share (16.2% of the unit), channels, layers and ``clk_ring`` pass.
