Slice from synthesis to GDS
===========================

This is the first pass of ``vpp_slice`` through the whole flow, from the RTL of commit 7b28af5 with the flow of commit 1fa106b (``make slice-abstract``, eight threads).
Timing figures before sign-off come from the flow's own estimates with the SRAMs' typical-only views, so they are estimates.

Synthesis
---------

The slice's worst placed paths ran through the partial products of ``u_matrix_mac`` and the tap products of the sampler lanes, about 30 logic levels of ripple adders.
Yosys's ``-booth`` and ``-arith_tree`` options map the multipliers to Booth-encoded trees and the adder chains to carry-save trees.
We compared the two netlists with ideal clocks and no wires at SS.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area with macros (um2)
     - slowest path (ps)
   * - ``-noabc`` (before)
     - 53,492
     - 19,397
     - 885 (``tap_product``)
   * - ``-noabc -booth -arith_tree``
     - 59,355
     - 19,948
     - 756 (``product_high`` of the image coordinate)

The outline follows the netlist at 51%, so it grew from 190.0 x 158.5 um to 193.5 x 161.5 um.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - before (run of ``slice_place.rst``)
     - after
   * - setup WNS at SS (ps)
     - -37.5
     - +8.1
   * - setup TNS at SS (ns)
     - -0.89
     - 0.0
   * - hold WNS before the tree (ps)
     - -11.0
     - -9.5
   * - utilization after placement
     - 55.7%
     - 52.3%

Clock tree
----------

A trial tree on the old placement had put the nine SRAMs on a macro tree of their own with delay buffers.
The clock stage now takes the SRAMs' clock pins off the net before the tree is built and puts each on the nearest leaf of the register tree afterwards (35 to 83 um away).
The platform's clock wire estimate of 51 ohm/um is replaced by M5's 19 ohm/um, since the tree is routed on M4 to M6.

We tried two changes against the same placed database, each a tree alone without repair, and read the clock arrival at the 6,378 ``clk_core`` scan flops at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - earliest (ps)
     - 5th percentile
     - median
     - 95th percentile
     - latest
     - WNS (ps)
   * - stock options
     - 349
     - 372
     - 394
     - 409
     - 428
     - -45
   * - each clock gate cloned for every 16 registers
     - 337
     - 370
     - 396
     - 411
     - 425
     - -488
   * - ``-balance_levels``
     - same tree as the stock options
     -
     -
     -
     -
     -

Cloning the gates did not narrow the arrivals and left 329 gate enables unbuffered, and ``-balance_levels`` built an identical tree, so the flow keeps the stock options.
The skew that the trial tree reported (293 ps) had counted the clock gates' own clock pins, which sit one level up.
After the tree and its repair the flow read -13.5 ps of setup at SS and -15.8 ps of hold at FF, with the hold misses on scan inputs between neighbouring chain flops.

Routing
-------

Global routing had no overflow (M2 42%, M3 34%, M4 25%, M6 18% used) and its repair left setup at -19.9 ps with 11 endpoints failing and hold clean after 759 hold buffers.
Detailed routing took one hour on eight threads and 22 GB, and ended with no violation (21,090 after the first pass, 3,098 after the second).
Fill, extraction and the GDS followed.

Sign-off of the routed slice
----------------------------

``signoff run signoff/vpp_slice.toml --record`` on the database of commit b7a675d took 31 minutes and ended in SIGNOFF FAIL, with 23 checks passing.
Figures at SS rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS
     - -29.7 ps (``bcast_x[4]`` into ``u_matrix_mac``), 30 endpoints, -0.30 ns in all
   * - hold WNS, func, FF
     - +6.1 ps
   * - hold WNS, shift
     - -45.8 ps at SS, -31.0 ps at FF (``rst_core_n`` into the first stage of its synchronizer)
   * - clock latency and skew, ``clk_core`` at SS
     - 342 ps mean, 76 ps of skew; port registers within 24 ps of the mean
   * - clock pin slew at TT
     - 80.2 ps on 18 pins (limit 60)
   * - slew
     - 73 pins over at SS, worst 875 ps on the clock gates' ``SE`` pins (limit 320)
   * - port buffers
     - ``scan_out[1]`` to ``scan_out[7]`` driven straight from a flop
   * - static IR drop
     - 0.77% on VDD, 0.74% on VSS (limit 1.0%), fed at the top's M7 crossings only
   * - power on the workload at TT
     - 81.1 mW, 58.1 mW of it in the SRAMs (estimate)
   * - DRC and LVS
     - 0 violations, LVS clean
   * - utilization, placed cells
     - 72.8% of the core with fill and taps, 72,701 placed cells, 59,346 after synthesis
   * - mutants, coverage
     - 96.7% and 90%, lines 100% and branches 99.3% (through the top's bench)

The gate-level runs failed from every random start: the bench took a packet on ``ring_out`` in the third ring cycle of the ring reset, where the interface leaves the output undefined.
The bench now checks ring packets only out of reset.

The clock gates' test enables were never buffered because the flow holds ``test_mode`` by case analysis, and the scan outputs have no port buffer because the chains are stitched after the flow buffers the ports.
The ECO stage (``make slice-eco``) repairs these on the routed database, with ``test_mode`` released for slew repair, and adds hold buffers in the shift mode.
The next full build should leave ``test_mode`` free in the flow, as it does ``scan_en``, and buffer the scan outputs when the chains are stitched.
The clock pin slew comes from a branch net of the gated tree that drives eight sinks over 43 x 40 um, which the ECO does not repair.

Rebuild on a new machine, with the flow of 0979b75
--------------------------------------------------

The machine that held the first build was replaced, so every result was built again from the committed files (``make slice-abstract``, eight threads).
The flow now leaves ``test_mode`` free, buffers each scan output at the stitch, and upsizes a clock driver whose clock pins are over 65 ps at SS after the tree; the ECO splits clock nets over 60 ps at SS.
Figures before sign-off are the flow's own estimates, with the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold
     - notes
   * - placement
     - +15.0 ps
     - not timed before the tree
     - 52.5% of the core, chains of 911 and 277 flops with their port buffers (``check_floorplan.py`` passes)
   * - clock tree and repair
     - -7.1 ps
     - 15 ps margin met with 2,449 hold buffers
     - one net over 65 ps at SS, already driven by a BUFx24
   * - global route and repair
     - -16.9 ps, 7 endpoints, -0.15 ns
     - margin met with 803 more hold buffers
     - no overflow (M2 43%, M3 35%, M4 26%, M6 19%)
   * - detailed route
     - not read
     - not read
     - 0 violations after six passes (21,687, 3,152, 2,603, 114, 1, 0); 46 minutes, 23 GB
   * - ECO
     - +5.1 ps (ECO estimate)
     - +5.6 ps func, +9.3 ps shift (ECO estimate)
     - 15 clock buffers in 15 nets, 70 cells resized, 9 hold buffers; 1,773 nets changed and 14,063 around the 1,073 moved cells routed again, 0 violations after five passes

The ECO's clock split took the SRAMs' leaf nets (74 to 157 ps at SS on the routed wires) and six register branches (60 to 89 ps) behind new buffers halfway to their pins.

Sign-off of the ECO database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/vpp_slice.toml -j 8 --record`` on the ECO database of commit 0979b75 ended in SIGNOFF OPEN: 23 checks pass, and gatesim, slack, clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS
     - -83.7 ps, 25 endpoints, -0.69 ns in all: ``write_data`` of one feature bank into another bank's SRAM ``wd_in``, through five BUFx2 hold buffers that each drive 27 to 33 fF (220 to 280 ps slews)
   * - hold WNS
     - -22.9 ps at FF, -12.2 ps at TT, on scan-input paths (83 endpoints at FF)
   * - clock pin slew at TT
     - 116.6 ps on 62 of 6,657 pins (limit 60); worst on a BUFx24 branch to 12 registers about 30 um away, which the ECO route routed again
   * - port registers
     - within 40.8 ps of the mean arrival at SS (limit 45.5)
   * - slew
     - 37 pins over at SS, worst 532 ps (the clock gates' SE pins and the scan outputs pass now)
   * - static IR drop
     - 0.78% on VDD, 0.94% on VSS (limit 1.0%)
   * - power on the workload at TT
     - 81.4 mW, 58.1 mW of it in the SRAMs (estimate)
   * - DRC, LVS, routing
     - 0 violations, LVS clean, 427,511 um of wire
   * - area
     - 73.2% of the core with fill and taps, 73,962 placed cells
   * - mutants, coverage
     - 96.7% and 90%; lines 100%, branches 99.3%

The ECO's own timing read +5 ps of setup and hold, and sign-off read -83.7 and -22.9 ps.
The ECO edited nets after reading the routed SPEF, and the timer used wire-load estimates for those nets (EST-0027), so its repair was judged on parasitics that the route then changed.
The next ECO should estimate the edited nets from an incremental global route, as the flow's global route stage does, and route fewer neighbours.

The gate-level runs failed only from the all-ones start, at core cycle 1, on the bench's rule that ``voxel_ready`` and ``feat_ready`` are never high together; the interface leaves both undefined in the first core cycles of a core reset.
The bench now applies the rule out of reset and from the fifth core cycle of a reset (f7709b0), and ``signoff run --only gatesim`` then passed all 24 runs.

``make signoff`` from a clean clone
-----------------------------------

``make signoff NUM_CORES=12 TOP_CORES=12 SIGNOFF_ARGS=--record`` ran in one piece from a clean clone with an empty HOME: both levels from synthesis to GDS, both sign-off runs and the project's checks, in 4 hours 28 minutes with a peak of 25.8 GB.
The clone was made at 205e53b and moved to 82d5e75 while the slice was in global routing; that commit changes only the bench, which no flow stage reads, so the result is that of a clean clone at 82d5e75.
The target ended with exit status 2, because both sign-off runs and two of the checks fail.

.. list-table::
   :header-rows: 1

   * - slice stage
     - wall time on 12 threads
     - notes
   * - synthesis, floorplan, placement
     - 9 minutes
     - both placement checks pass
   * - clock tree
     - 6 minutes
     -
   * - global route
     - 18 minutes
     -
   * - detailed route
     - 27 minutes
     - 0 violations, 23 GB
   * - finish, ECO repair, ECO route, ECO finish, abstract
     - 35 minutes
     - ECO route 22 minutes and 25 GB; the same 1,773 changed nets and 14,063 neighbours as the 0979b75 build

Every figure of the slice's sign-off equals that of the 0979b75 build on eight threads (setup -83.721 ps, hold -22.916 ps, 81.361 mW, 23 checks passing, SIGNOFF OPEN), so the flow repeats exactly at either thread count.
The gate-level runs pass from all four starts.

Where the ECO lost 89 ps
^^^^^^^^^^^^^^^^^^^^^^^^

We timed the sign-off's worst path (``write_data[6]`` of bank 0_0 into ``wd_in[6]`` of bank 1_1) in OpenROAD on three databases of the 0979b75 build, each with the flow's own extraction.
The ECO did not touch the path's cells, but the ECO route routed three of its hold buffers' nets again as neighbours of moved cells, and they came back at more than twice their capacitance.

.. list-table::
   :header-rows: 1

   * - database
     - ``hold19392``
     - ``hold19375``
     - ``hold19393``
     - slack at SS
   * - routed, before the ECO
     - 12.1 fF
     - 14.5 fF
     - 23.7 fF
     - +149.5 ps
   * - ECO placement, routed wires kept
     - 12.1 fF
     - 14.5 fF
     - 23.7 fF
     - +153.7 ps
   * - ECO routed
     - 27.4 fF
     - 33.3 fF
     - 26.5 fF
     - -83.7 ps

OpenROAD's figure on the ECO route's own SPEF equals sign-off's (-83.72 ps), so the loss is in the route and not in the extraction.
The ECO route took the nets of every cell within 2 um of a new or moved cell: 14,063 nets around 1,073 cells, with the clock leaf nets among them.
The legalizer had moved 1,073 cells (391 um in all) to make room for 16 buffers and the resized cells.

The next ECO should lock every cell that keeps its master during legalization, so that only new and resized cells move, and take far fewer neighbours' nets, leaving clock nets alone.

ECO trials on the 0979b75 database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We tried the changes above by hand on the 0979b75 build, with the flow's own extraction and the functional SDC to judge them (on the unchanged ECO database this reading gives the sign-off path at -83.7 ps).

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - unmoved cells locked, placement estimates for edited nets
     - repair ends at +5.3 ps as before; 230 cells move (214 um in all) in place of 1,073 (391 um); shift repair adds 7 hold buffers
   * - route only the changed nets and the nets of the cells beside a moved cell (1 um, one row), clock nets kept
     - 364 changed nets and 4,760 neighbours; DRT-1231 on ``u_sampler.query_shift[74]/SE`` 15 minutes in, so that cell's nets were routed again and the route started over; after 64 passes 6,399 violations were left (shorts on M2 and M4 against the kept wires); failed
   * - locked legalization, then every signal net routed again from a new global route
     - 75,041 nets; 0 violations after seven passes (20,584, 2,897, 2,198, 81, 8, 8, 0), 43 minutes on 11 threads, 23 GB; the sign-off path at +52.2 ps (was -83.7), hold +0.7 ps (was -20.1), worst slew 344 ps (was 532), worst setup -61.3 ps on ``bcast_valid`` into a clock gate's enable (was -100.8 on this reading, which sign-off read at -70.4)

The last trial is what the ECO stage now does (``flow/vpp_slice/eco_repair.tcl`` and ``eco_route.tcl``).
Its figures are the flow's own reading by hand on the 0979b75 database, not a sign-off run; the next ``make signoff`` gives that.

The new ECO inside ``make signoff`` (2ad19af)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The release clone of the run at 82d5e75 was brought to 1fc2859 and then to 2ad19af, and ``make signoff NUM_CORES=12 TOP_CORES=12 SIGNOFF_ARGS=--record`` was run in it with an empty HOME.
The slice's stages through ``finish`` kept their stamps, since none of their inputs changed, and the ECO stage and everything after it ran again.
A first start with ``NUM_CORES=10`` was stopped after a few seconds: the thread count is part of each stage's command, so every stage would have run again; its synthesis stamp, removed by that start before its outputs were touched, was written back with the hash of the unchanged command and inputs.
The top changes of 2ad19af touch no slice stage, but they give the slice new supply points (the top's M7 pitch), so the slice's sign-off is of 2ad19af.

ECO, on twelve threads: functional repair to +5.3 ps by its own estimate (16 buffers, 129 cells resized, 142 cells moved by legalization with the unmoved cells locked), the shift hold repair moved 7, and every signal net was routed again from a new global route: 0 violations, 32 minutes, 24.5 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO at 82d5e75
     - ECO at 2ad19af
   * - setup WNS, func, SS
     - -83.7 ps, SRAM write data (25 endpoints, -0.69 ns)
     - -36.3 ps, ``bcast_valid`` into the enable of clock gate ``_109668_`` (29 endpoints, -0.49 ns)
   * - hold WNS, FF
     - -22.9 ps (83 endpoints)
     - -0.25 ps, one endpoint, ``u_hit_queue.bypass_record[19]`` into ``head_record[19]``
   * - clock pin slew, TT
     - 116.6 ps on 62 pins
     - 68.3 ps on 8 pins, worst ``u_sampler.address_query[89]``
   * - slew, SS
     - 37 pins, worst 532 ps
     - 4 pins, worst 344 ps on ``_108664_/B``
   * - port skew, SS
     - 40.8 ps
     - 42.3 ps (limit 45.5)
   * - IR drop (supply points at the top's M7 crossings)
     - 0.78% VDD, 0.94% VSS at 300 points a net
     - 0.71% VDD, 0.88% VSS at 630 points a net
   * - DRC, LVS, gate-level runs, mutants, coverage
     - pass
     - pass (24 of 24 runs; 96.7% and 90%; 100% lines, 99.3% branches)
   * - power at TT
     - 81.4 mW
     - 81.3 mW (estimate)

The setup miss left is a port budget against a clock gate.
``bcast_valid`` has 450 ps after the mean register arrival (384 ps at SS), and the gate's clock pin is 150 ps ahead of that mean, on the trunk (``clkbuf_leaf_3_clk_core``).
On its way the input passes two hold buffers (110 ps) that hold repair placed for the input's register loads, ahead of the branch to the gate's enable logic.
The fix is for the next ECO round: the hold buffers behind that branch, on the register loads only.

Trial: loads moved ahead of hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 2ad19af miss on ``bcast_valid`` passes two hold buffers ahead of the input buffer, whose other loads are the clock gates' enable logic.
We tried a step ahead of the ECO's setup repair that moves every load of a hold buffer back to the buffer's input when the load misses setup and keeps 10 ps of hold without that buffer's delay, and removes a buffer left without loads.
It ran by hand as the ``eco_func`` stage, on three threads, on the routed slice of the clean ``make signoff`` at b7831f0, and was judged in OpenROAD on the routed SPEF with placement estimates for the edited nets, against that run's own ECO database after its shift stage (the trial has no shift stage); the ECO route and sign-off were not run on the trial.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO as committed
     - with the step
   * - loads moved, buffers removed
     - none
     - 9 loads, 8 hold buffers (one of the two on ``bcast_valid``)
   * - setup repair
     - 129 cells resized, 16 buffers, ends at +5.3 ps
     - 116 cells resized, 16 buffers, ends at +5.3 ps
   * - ``bcast_valid`` into ``_109668_/ENA``
     - +17.1 ps (two hold buffers, 98 ps; the AND3 swapped to SLVT)
     - +24.3 ps (one hold buffer, 52 ps; the AND3 left at RVT, 90 ps)
   * - worst setup, hold, TNS
     - -14.1 ps, +1.3 ps, -61.4 ps
     - -14.1 ps, +1.3 ps, -51.7 ps

Moving the loads took 45 ps off the path, but the repair then stopped at the same 5 ps margin with less effort, so the path gained only 7 ps.
This reading gives the path at +17.1 ps where sign-off read -36.3 ps on the same ECO, so most of the miss is the gap between the ECO's estimate and the routed result, which the step does not touch.
The step is not in the flow: the next change is a setup margin in the ECO's repair sized from that gap, with the step beside it.
