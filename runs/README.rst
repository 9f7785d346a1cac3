Runs
====

Each run that decided something has a line here and a short record beside this file.
Figures at SS rest on the SRAMs' typical-only views and, at the top, on slice views written from the placed slice, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS SS (ps)
     - TNS SS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - slice synthesis, ``LANES`` 2, 3 and 4
     - 8fc2f68
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 47,987 / 51,775 / 53,483 cells
     - lanes.rst
   * - slice placement, first repair
     - working tree before fb149ca
     - placement
     - -322
     - -83.2
     - not read
     - not run
     - not run
     - 190.0 x 158.5 um
     - slice_place.rst
   * - slice placement, ``scan_en`` left to shift
     - working tree before fb149ca
     - placement
     - -50.4
     - -1.64
     - not read
     - not run
     - not run
     - 190.0 x 158.5 um
     - slice_place.rst
   * - slice placement, second repair pass
     - working tree before 4efd29f
     - placement
     - -37.5
     - -0.89
     - -11.0 (before the tree)
     - not run
     - not run
     - 190.0 x 158.5 um, 55.7%
     - slice_place.rst
   * - top placement ``first_cut``
     - working tree before 2db3d6f
     - placement
     - -88.5
     - -3.37
     - 0.1 (FF)
     - not run
     - not run
     - 548.5 x 334.5 um
     - top_place.rst
   * - top placement ``preliminary``
     - working tree before fb149ca
     - placement
     - -48.1
     - -0.43
     - 0.1 (FF)
     - not run
     - not run
     - 587.8 x 354.8 um
     - top_place.rst
   * - top placement ``test_pins_free``
     - working tree before 97cbb13
     - placement
     - -135.1
     - -1.73
     - -0.3 (FF)
     - not run
     - not run
     - 591.4 x 357.2 um
     - top_place.rst
   * - top placement ``test_pins_cut``
     - working tree before 97cbb13
     - placement
     - -96.8
     - -1.54
     - -0.3 (FF)
     - not run
     - not run
     - 591.4 x 357.2 um
     - top_place.rst
   * - top placement ``edge_margin``
     - working tree before 4efd29f
     - placement
     - -101.2
     - -1.28
     - -0.2 (FF)
     - not run
     - not run
     - 591.4 x 358.3 um
     - top_place.rst
   * - top placement ``split_add``
     - c601128
     - placement
     - -40.6
     - -0.09
     - 0.1 (FF)
     - not run
     - not run
     - 591.4 x 358.3 um, 49,210 top cells
     - top_place.rst
   * - CI, clean clone with an empty HOME
     - 4efd29f
     - slice placement, early sign-off of both levels
     - -37.5 (slice)
     - -0.89 (slice)
     - -11.0 (slice, before the tree)
     - not run
     - not run
     - 190.0 x 158.5 um slice
     - this table; 42.5 minutes in all
   * - CI, clean clone with an empty HOME
     - 94a372c
     - slice placement, early sign-off of both levels
     - -37.5 (slice)
     - -0.89 (slice)
     - -11.0 (slice, before the tree)
     - not run
     - not run
     - 190.0 x 158.5 um slice
     - this table; 45.8 minutes in all, exit 0
   * - slice synthesis, Booth multipliers and adder trees
     - 1fa106b
     - synthesis
     - slowest path 756 ps with ideal clocks and no wires (885 before)
     - not timed
     - not timed
     - not run
     - not run
     - 59,355 cells
     - slice_layout.rst
   * - slice placement on the Booth netlist
     - 1fa106b
     - placement
     - +8.1
     - 0.0
     - -9.5 (before the tree)
     - not run
     - not run
     - 193.5 x 161.5 um, 52.3%
     - slice_layout.rst
   * - slice clock tree trials: stock, gates cloned for 16 registers, ``-balance_levels``
     - working tree of 1fa106b
     - clock tree, no repair
     - -45 / -488 / as stock
     - not read
     - not read
     - not run
     - not run
     - clk_core flops 349 to 428 ps at SS (stock)
     - slice_layout.rst
   * - slice clock tree with repair
     - 1fa106b
     - clock tree
     - -13.5
     - -0.18
     - -15.8 (FF)
     - not run
     - not run
     - 193.5 x 161.5 um
     - slice_layout.rst
   * - slice routing
     - b7a675d
     - GDS
     - -19.9 (at global route)
     - -0.07 (at global route)
     - 0 at global route, margin 15 ps
     - 0
     - 0 router violations
     - 193.5 x 161.5 um
     - slice_layout.rst
   * - slice sign-off, ``--record``
     - b7a675d
     - sign-off (SIGNOFF FAIL, 23 checks pass)
     - -29.7
     - -0.30
     - +6.1 (func FF), -45.8 (shift SS)
     - 0
     - 0 DRC, LVS clean
     - 31,240 um2, 72.8% of the core
     - slice_layout.rst, signoff.csv
   * - slice ECO, first route
     - be2db8e
     - ECO route stopped on DRT-1231
     - +5.0 (estimate after repair)
     - not read
     - +5.0 margin met in both modes
     - not run
     - route not finished
     - 1,880 nets changed
     - slice_layout.rst
   * - top on trial slice views
     - be2db8e
     - detailed route, stopped
     - -34.5 (at global route)
     - -0.45
     - -29.2 (FF)
     - 0
     - 19,917 after the first pass
     - 591.4 x 358.3 um
     - top_layout.rst
   * - top on the routed slice's views
     - be2db8e
     - detailed route, stopped in the second pass
     - -45.7 (at global route)
     - -0.82
     - -31.3 (FF)
     - 0
     - 21,311 after the first pass, 10,101 at 60% of the second (63 minutes, ten threads)
     - 603.2 x 364.5 um, 52,157 cells placed
     - top_layout.rst
   * - CI, clean clone with an empty HOME
     - be2db8e
     - slice placement, early sign-off of both levels
     - +8.1 (slice)
     - 0.0 (slice)
     - -9.5 (slice, before the tree)
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 57.5 minutes at low priority beside two routing runs, exit 0
   * - slice rebuilt on a new machine, placement
     - 0979b75
     - placement
     - +15.0
     - 0.0
     - not read (before the tree)
     - not run
     - not run
     - 193.5 x 161.5 um, 52.5% placed
     - slice_layout.rst
   * - slice rebuilt, clock tree and global route
     - 0979b75
     - global route
     - -16.9 (-7.1 after the tree)
     - -0.15
     - +15.0 margin met (2,449 buffers at the tree, 803 at global route)
     - 0
     - not run
     - 193.5 x 161.5 um
     - slice_layout.rst
   * - slice rebuilt, detailed route
     - 0979b75
     - GDS
     - not read
     - not read
     - not read
     - 0
     - 0 router violations (21,687 after the first pass; 46 minutes, eight threads, 23 GB)
     - 193.5 x 161.5 um
     - slice_layout.rst
   * - slice ECO: clock split, setup and hold repair, route
     - 0979b75
     - GDS and views
     - +5.1 (ECO estimate)
     - 0.0 (ECO estimate)
     - +5.6 func, +9.3 shift (ECO estimate)
     - 0
     - 0 router violations (16,332 after the first pass; 1,773 nets changed, 14,063 around them)
     - 15 clock buffers, 70 cells resized, 9 hold buffers
     - slice_layout.rst
   * - slice sign-off of the ECO database, ``--record``
     - 0979b75
     - sign-off (SIGNOFF OPEN, 23 checks pass)
     - -83.7
     - -0.69
     - -22.9 (func FF)
     - 0
     - 0 DRC, LVS clean
     - 31,240 um2, 73.2% of the core
     - slice_layout.rst, signoff.csv
   * - slice gate-level runs again, ``--only gatesim``
     - f7709b0
     - gatesim
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 24 of 24 runs pass
     - slice_layout.rst
   * - top on preliminary views from the rebuilt slice's clock tree
     - 0979b75
     - GDS
     - -9.7 (at global route)
     - -0.03 (at global route)
     - -28.9 (FF, at global route)
     - 0
     - 0 router violations (20,694 after the first pass; seven threads, 12 GB)
     - 603.2 x 364.5 um, 62,578 cells placed
     - top_layout.rst
   * - top sign-off on the routed slice's views, ``--record``
     - 0979b75
     - sign-off (SIGNOFF FAIL, 20 checks pass)
     - -74.4
     - -1.52
     - -23.6 (FF)
     - 0
     - 0 DRC; LVS 1 short
     - 219,879 um2
     - top_layout.rst, signoff.csv
   * - CI, clean clone with an empty HOME
     - f7709b0
     - slice placement, early sign-off of both levels
     - +15.0 (slice)
     - 0.0 (slice)
     - not read (slice, before the tree)
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 19.8 minutes in all, exit 0
   * - ``make signoff`` from a clean clone, slice to its abstract
     - 82d5e75 (started at 205e53b, see slice_layout.rst)
     - sign-off (SIGNOFF OPEN, 23 checks pass)
     - -83.7
     - -0.69
     - -22.9 (FF)
     - 0
     - 0 DRC, LVS clean
     - 31,240 um2, 73,962 placed cells
     - slice_layout.rst, signoff.csv
   * - ``make signoff`` from a clean clone, top on the routed slice's abstract
     - 82d5e75
     - sign-off (SIGNOFF FAIL, 20 checks pass; the three failures are pending rows that nothing fails under)
     - -47.3
     - -1.79
     - -9.0 (FF)
     - 0
     - 0 DRC, LVS clean
     - 219,879 um2, 63,851 top cells placed
     - top_layout.rst, signoff.csv
   * - CI, clean clone with an empty HOME
     - afd18f9
     - slice placement, early sign-off of both levels
     - +15.0 (slice)
     - 0.0 (slice)
     - not read (slice, before the tree)
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 22.6 minutes in all, exit 0
   * - slice ECO trial by hand on the 0979b75 database: locked legalization, every signal net routed again
     - working tree of 1fc2859
     - ECO route
     - +52.2 (flow's extraction, the earlier sign-off path)
     - not read
     - +0.7 (FF, flow's extraction)
     - 0
     - 0 router violations (43 minutes, 11 threads, 23 GB)
     - 31,240 um2
     - slice_layout.rst
   * - top clock tree trials A, B and C on the 82d5e75 placement
     - working tree of 1fc2859
     - clock tree
     - -19.6 (A), as A (B), -103.4 (C)
     - -0.11 (A), -5.67 (C)
     - -8.2 (A), -62.8 (C) (FF)
     - not run
     - not run
     - 219,879 um2
     - top_layout.rst
   * - ``make signoff``, slice with the new ECO
     - 2ad19af
     - sign-off (SIGNOFF OPEN, 23 checks pass)
     - -36.3
     - -0.49
     - -0.25 (FF)
     - 0
     - 0 DRC, LVS clean
     - 31,240 um2
     - slice_layout.rst; its ``--record`` rows were lost with the machine
   * - ``make signoff``, top on the new slice abstract
     - 2ad19af
     - sign-off (SIGNOFF FAIL, 22 checks pass; ``crossings`` failed on an entry that matched nothing)
     - -26.1
     - -0.57
     - -6.7 (FF)
     - 0
     - 0 DRC, LVS clean
     - 219,879 um2, 63,404 top cells
     - top_layout.rst; its ``--record`` rows, flat timing and target checks were lost with the machine
   * - CI, clean clone with an empty HOME
     - 2ad19af
     - slice placement, early sign-off of both levels
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 22.8 minutes in all, exit 0
   * - CI, clean clone with an empty HOME
     - b7831f0
     - slice placement, early sign-off of both levels
     - +7.9 (slice, the flow's placement check, func)
     - not read
     - -9.5 (slice, the same check, ideal clocks)
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 21.9 minutes in all, exit 0
   * - slice ECO trial: loads that miss setup moved ahead of hold buffers
     - working tree of 7bf6a0c, on the b7831f0 build
     - ECO functional repair (no route)
     - +24.3 on ``bcast_valid`` by estimate (+17.1 without the step)
     - -0.05 (estimate)
     - +1.3 (FF, estimate)
     - not run
     - not run
     - 31,240 um2
     - slice_layout.rst
   * - top clock tree trial D: ungated registers in groups under buffers
     - working tree of 7bf6a0c, on the b7831f0 build
     - clock tree
     - -29.7 (-25.0 without)
     - -0.20
     - -34.1 (FF; -18.0 without)
     - not run
     - not run
     - 219,879 um2
     - top_layout.rst
   * - ``make signoff`` from a clean clone, slice to its abstract
     - b7831f0
     - sign-off (SIGNOFF OPEN, 23 checks pass)
     - -36.3
     - -0.49
     - -0.25 (FF)
     - 0
     - 0 DRC, LVS clean
     - 31,240 um2, 73,975 placed cells
     - slice_layout.rst, signoff.csv
   * - ``make signoff`` from a clean clone, top on the routed slice's abstract
     - b7831f0
     - sign-off (SIGNOFF OPEN, 23 checks pass); flat timing and targets fail on the rows in pending
     - -30.7
     - -0.64
     - -7.9 (FF)
     - 0
     - 0 DRC, LVS clean
     - 219,879 um2, 63,404 top cells placed
     - top_layout.rst, signoff.csv; 4 hours 53 minutes in all, exit 2
   * - CI, clean clone with an empty HOME
     - e2a49c6
     - slice placement, early sign-off of both levels
     - +7.9 (slice, the flow's placement check, func)
     - not read
     - -9.5 (slice, the same check, ideal clocks)
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 27.0 minutes in all, exit 0
   * - top grid drop estimate: 4 x 7 cut M6-M7 arrays, M7 pairs centred on the slices, three straps in 20 um
     - 3120f3d, on the b7831f0 build
     - supply grid drawn again on the routed top (``make top-grid-ir``); sign-off's ir check on that database
     - not timed
     - not timed
     - not timed
     - not run
     - V6 rules on a clip: nothing beyond V6.M7.AUX.2
     - IR 1.52% VDD, 1.59% VSS by sign-off's check (was 2.59% and 2.43%); slice 0.68% and 0.86% with the new crossings
     - top_ir.rst
   * - final revision placed in the base floorplan database
     - 66e7838, on the b7831f0 base build
     - placement
     - -50.0 (the flow's placement check, func; base +7.9)
     - -0.19
     - -11.3 (before the tree)
     - not run
     - not run
     - 193.5 x 161.5 um, 52.8% at the floorplan, 58.1% placed, 70,309 cells
     - final_layout.rst
   * - slice ECO with a 45 ps setup margin and the Vt step, on the routed slice of b7831f0
     - ae4085c (its ECO scripts, run by hand on four and eight threads)
     - ECO route, Vt step, ``signoff run --only slack,clocks,electrical``
     - +9.1 (sign-off; -36.3 before)
     - 0
     - +0.6 (sign-off; -0.25 before)
     - not read
     - 0 router violations; DRC not run
     - 193.5 x 161.5 um; 3 slew pins at 320.5 ps, clock pins 78.8 ps at TT on 16
     - closure.rst
   * - top on slice views with pin edge limits, grouped registers, root leaf split, faster slice chains, new grid (first cut, stopped)
     - 220a786 working tree
     - clock tree, global route stopped in hold repair that no longer gained
     - -22.0 (clock tree stage)
     - -0.03
     - -18.6 (FF, clock tree stage)
     - 0
     - not run
     - clock pins over 60 ps at SS: 23 (was 94), worst 88 ps
     - closure.rst
   * - the same top, routed (views of the routed slice of b7831f0 for the layout; the trial slice's views for its report)
     - 220a786 with the grid of 3120f3d, ``TOP_CORES=6`` to global route, route and finish by hand on ten threads
     - GDS
     - -60.4 (the flow's final report; weighted sum, 48 endpoints)
     - -1.09
     - -16.0 (FF)
     - 0
     - 0 router violations
     - 62,930 top cells
     - closure.rst
   * - CI, clean clone with an empty HOME
     - 220a786
     - slice placement, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 25.6 minutes in all, exit 0
   * - final revision bench, coverage and mutants (``signoff run signoff/vpp_top_final.toml --only lock,design,bench,coverage,mutants``)
     - 9a2c38d working tree
     - bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 4.0 cycles a voxel, latency 49; coverage 99.3% and 98.7%; mutants 28 of 30 and 20 of 20
     - final_layout.rst
   * - CI, clean clone with an empty HOME
     - 9d48838
     - slice placement, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 32.7 minutes in all, exit 0
   * - CI, clean clone of main with an empty HOME
     - 9546c59
     - slice placement, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 28.3 minutes in all, exit 0
   * - CI, clean clone with an empty HOME, at low priority beside the release build
     - 49e1e00
     - slice placement, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 54.7 minutes in all, exit 0
   * - bench, coverage and mutants of both revisions after the depth-bin segment of ``test=edges`` (``signoff run signoff/vpp_top_final.toml -j 2`` and ``signoff/vpp_top.toml -j 2``, ``--only lock,design,bench,coverage,mutants``)
     - dfc4a31
     - bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 4.0 cycles a voxel, latency 49; final: coverage 99.3% and 98.7%, mutants 29 of 30 and 20 of 20; base: 99.2% and 98.6%, 29 of 30 and 20 of 20
     - verification plan, Final revision
   * - ``make signoff NUM_CORES=10 TOP_CORES=10 SIGNOFF_ARGS=--record`` from a clean clone with an empty HOME, beside four trial runs
     - 49e1e00
     - slice detailed route, stopped by hand in its 17th iteration with 4 violations left (23,697 after the first pass), because the session's time was spent
     - +8.9 (placement repair, estimate); -19.8 (clock tree, 13 endpoints); -33.2 (global route, 27 endpoints)
     - 0; -0.27; -0.39
     - +15.0 after the clock tree's repair (8,668 hold buffers) and the global route's (514)
     - 0
     - not run
     - synthesis 59,343 cells; placement 36 minutes, clock tree 21 minutes, global route 47 minutes, detailed route 3 hours 25 minutes (20 to 23 GB, another detailed route beside it for an hour); 426,282 um of wire
     - this table
   * - CI, clean clone with an empty HOME, beside the release build's slice route
     - a10ce15
     - slice placement, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 45.3 minutes in all, exit 0
   * - hand-off views of the base revision (``make views``)
     - 1c74bd1, on copies of the b7831f0 build
     - views of both levels; the final revision stops with no database
     - not timed
     - not timed
     - not timed
     - not run
     - not run (GDS copied unchanged)
     - 508 MB of views in all
     - views.rst
   * - top ECO stage, its repair steps by hand on the top's clock tree database (preliminary slice views, placement estimates)
     - scripts of 2caf57e; top built by ``make top-cts TOP_CORES=4`` at 49e1e00; four threads
     - ECO functional and shift passes (no route, Vt step or sign-off)
     - -104.8 (the top's report; -9.1 before, -41.8 after the functional pass)
     - -0.70
     - -27.1 (FF; -26.3 before); slice pins +4.95 by the ECO's reading
     - not run
     - not run
     - 61,663 top cells; 5 min 41 s and 1 min 7 s
     - closure.rst, Top ECO stage
   * - slice clock tree stage of the release run, read again by the trial's script (placement estimate)
     - 49e1e00 (``make signoff NUM_CORES=10 TOP_CORES=10``)
     - clock tree
     - -21.6
     - -0.30
     - +9.6 (FF)
     - not run
     - not run
     - clk_core mean arrival 358.3 ps at SS, spread 77.7 ps, 19 delay buffers, 8,668 hold buffers
     - closure.rst
   * - slice clock tree without insertion delay, gates moved up their branches, on the release run's placement
     - 49a99b9, ``NUM_CORES=3``
     - clock tree
     - -17.3
     - -0.19
     - +5.1 (FF)
     - not run
     - not run
     - clk_core mean arrival 304.5 ps at SS, spread 109.2 ps, no delay buffer, 8,230 hold buffers
     - closure.rst
   * - the same with a root buffer at the clock port
     - de44e65, ``NUM_CORES=3``, 12.4 minutes
     - clock tree
     - -16.0
     - -0.19
     - +9.4 (FF)
     - not run
     - not run
     - clk_core mean arrival 272.7 ps at SS, spread 76.3 ps, no delay buffer, 8,073 hold buffers; clk_ring spread 99.5 ps (was 15.6)
     - closure.rst
   * - final revision, clean clone, base synthesis and floorplan, then the final to detailed routing (``make slice-final-eco NUM_CORES=4``)
     - 49e1e00
     - detailed route, ended by the out-of-memory killer at 80% of its first pass (12,804 violations, 20.1 GB)
     - +1.5 (placement check); -21.8 (clock tree); -34.2 (the flow's global route estimate)
     - 0; -0.20; -0.21
     - -11.0 (before the tree); +9.8 and +9.7 (FF, clock tree and global route)
     - 0
     - not run
     - 53.3% at the floorplan, 64.0% after global route, 78,318 cells; 61 clock pins over 60 ps at TT by estimate
     - final_layout.rst
   * - final revision, early sign-off, bench, coverage and mutants (``make early-final NUM_CORES=4``, ``signoff run signoff/vpp_top_final.toml --only lock,design,bench,coverage,mutants -j 4``)
     - 49e1e00
     - placement; bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - early: taps, exceptions, constrained and sdc pass; 4.0 cycles a voxel, latency 49; coverage 99.3% and 98.7%; mutants 28 of 30 and 20 of 20
     - final_layout.rst
   * - final revision top on preliminary views of the final slice (``make top-final-floorplan NUM_CORES=4`` on its placement, then ``make top-final-place NUM_CORES=4`` on its clock tree)
     - 0850299
     - placement
     - +3.3 (the top's placement report)
     - 0
     - -20.3 (FF, before the tree)
     - not run
     - not run
     - 49,519 cells after synthesis, 51,609 placed; die 603.234 x 364.500 um
     - final_layout.rst
   * - final revision synthesized again from the 66e7838 sources (``make slice-synth-final NUM_CORES=4`` in a scratch clone), timed beside the 49e1e00 netlist
     - 66e7838 and 49e1e00
     - synthesis
     - -72.1 at 66e7838, +50.7 at 49e1e00 (no wires, ideal clocks)
     - not read
     - not timed
     - not run
     - not run
     - 61,152 and 61,813 cells; the fan-out of one reciprocal bit is a chain of seven buffers (204 ps) at 66e7838 and three cells (68 ps) at 49e1e00
     - final_layout.rst
   * - base build in a clean clone (``make slice-cts``, ``slice-grt``, then the steps of ``make signoff`` one by one on fourteen threads, the slice's sign-off on four), the slice's synthesis, floorplan and placement taken from the 49e1e00 build, whose stage stamps matched (``-o slice-place``)
     - b579991 for the slice's stages; top stages at 3fbe04e
     - slice clock tree, global route, detailed route, finish and ECO (see the sign-off row below for what followed)
     - +0.013 (clock tree, after its repair); -19.9 (global route, 14 endpoints)
     - 0; -0.12
     - +15.0 after the clock tree's repair (5,931 hold buffers by its log) and the global route's (417)
     - 0 after 13 passes (23,251 after the first)
     - not run
     - clock tree 10 minutes, global route 40.7 minutes (no overflow), detailed route 1 hour 43 minutes with 25.5 GB (46 minutes of it on the last 218 violations, one spot: closure.rst), 420,380 um of wire; ECO functional repair to -17.9 ps by its own reading with the 45 ps margin, 13 and 32 hold buffers
     - closure.rst
   * - top on preliminary views of that slice clock tree (``make top-grt TOP_CORES=4``, nice 10; trial 1)
     - e6bd710
     - global route
     - +0.3 (placement); -3.7 (clock tree); -32.0 (global route, 4 endpoints, ``voxel_valid`` into ``u_ingress``)
     - 0; -0.004; -0.14
     - -17.2 (FF, clock tree); -6.7 (FF, global route)
     - 0
     - not run
     - clk_core mean 677.0 ps at SS, spread 105.1 ps; 52,061 cells placed, 58,754 after the tree; global route 77 minutes on four threads
     - closure.rst
   * - the same top with the slice's tree recipe (no insertion delay, root buffer, gates moved; trial 2, ``make top-run-cts`` in a scratch clone)
     - 3fbe04e with the trial's edits
     - clock tree
     - -0.3
     - -0.0003
     - -43.4 (FF, TNS -10.0 ns)
     - not run
     - not run
     - clk_core mean 615.5 ps at SS, spread 102.1 ps; FF spread 94.9 ps (71.5 in trial 1); not taken
     - closure.rst
   * - final revision, clock tree and global route on the new slice tree (``make slice-final-cts``, ``slice-final-grt NUM_CORES=4``, nice 10), placement from the 49e1e00 build of the final
     - b579991
     - global route
     - -8.0 (clock tree, 4 endpoints); -26.4 (global route, 10 endpoints)
     - -0.03; -0.18
     - +15.0 (8,504 and 715 hold buffers)
     - not run
     - not run
     - no overflow; clock tree 18 minutes, global route 83 minutes on four threads; detailed route not started, as it cannot run beside the base's routes (about 25 GB each)
     - this table
   * - slice clock tree stage trials against the routing hot spot (padding on ``BUFx24``; padding and ``-dont_use_dummy_load``), ``NUM_CORES=3``, scratch clones
     - 983bc9f with the trials' edits
     - clock tree
     - -16.1; +0.018
     - not read
     - +15.0 (both)
     - not run
     - not run
     - 157.1 and 156.1 of 168 um2 in the hot spot's window (158.0 as built); not taken
     - closure.rst
   * - slice sign-off of that build (``signoff run signoff/vpp_slice.toml -j 4 --record``, beside the top's layout; the clone outside the project's workspace, so the lock check had no lock to compare)
     - b579991 for the slice's stages
     - sign-off: SIGNOFF FAIL, 21 checks pass; routing, DRC and LVS fail; slack, clocks and electrical open
     - -49.3 (16 endpoints, ``bcast_z[11]`` into ``u_project.u_matrix_mac.z[11]``)
     - -0.22
     - -23.5 (FF, 21 endpoints); -11.6 (TT)
     - about 7,300 corner spacing misses (routing check); 25,029 V1 enclosures and 2,117 other misses on 68 of 340 windows (deck)
     - gds/wires: 4 M2 wires missing from the GDS
     - 53 minutes; port skew 53.7 ps; 46 slew pins at SS (worst 617 ps); clock pin slew, IR, power, bench, coverage, mutants and gate-level runs pass; 54,885 cells by sign-off's count; the vpp_slice rows of signoff.csv (the top's rows stay those of b7831f0)
     - closure.rst, signoff.csv
   * - the ECO's Vt step fixed (swaps written on a fresh copy of the routed database), run by hand on a copy of that build's ECO route, then the ECO's finish steps and ``signoff run --only routing,lvs -j 8``
     - working tree after a7c4ce8 (the fix as committed next)
     - sign-off, two checks
     - -37.2 (the step's own reading, as before the fix)
     - not read
     - -23.1 (the step's own reading)
     - routing 6 of 6; DRC 3 of 3 on the same 68 of 340 windows (``--only drc``, 14 minutes)
     - LVS 7 of 7
     - 226 swaps written
     - closure.rst
   * - CI, clean clone with an empty HOME, nice 10, beside the slice's ECO route and the top's layout
     - a7c4ce8
     - slice placement, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 48 minutes in all, exit 0
   * - CI, clean clone with an empty HOME, nice 10, beside the top's layout and a DRC run
     - c404f6e
     - slice placement, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 193.5 x 161.5 um slice
     - this table; 61 minutes in all, exit 0
   * - slice sign-off after the ECO's Vt step was rerun by the fixed script in the same clean clone (``make slice-abstract NUM_CORES=14 -o slice-place``, then ``signoff run signoff/vpp_slice.toml -j 4 --record``, 75 minutes beside the top's layout and the final slice's detailed route)
     - 198f114
     - sign-off (SIGNOFF FAIL: routing, DRC and LVS fail only on their stale pending rows; slack, clocks and electrical open)
     - -49.3 (16 endpoints)
     - -0.22
     - -23.5 (FF, 21 endpoints)
     - not run
     - pass (68 windows)
     - the abstract's LEF and Liberty views byte for byte those of b579991; every figure as at b579991
     - closure.rst
   * - slice clock tree stage and global route with the chains restitched by clock leaf, on the b579991 placement (``make slice-cts slice-grt NUM_CORES=5``, scratch clone)
     - 198f114 with ``scan_restitch.tcl``
     - global route
     - +0.003 (clock tree); -25.1 (global route, 14 endpoints)
     - 0; -0.29
     - +15.0 (4,236 and 389 hold buffers, against 5,931 and 417)
     - 0
     - not run
     - 487,924 um of global route wire (516,692); 7 bins over 85% (21); 153.3 um2 in the hot spot's window (158.6); the restitched global route database shifts every chain (``flow/checks/scan_shift.py``, pass)
     - closure.rst
   * - slice placement with the spine corner's density limit, then clock tree stage and global route with the restitch, on the b579991 floorplan (``make slice-place slice-cts slice-grt NUM_CORES=4``, scratch clone)
     - 38eea70 with ``spine_density.tcl``
     - global route
     - -22.3 (global route, 10 endpoints)
     - -0.12
     - +15.0 (3,840 and 287 hold buffers)
     - 0
     - not run
     - 483,189 um of global route wire; no bin over 85%; 130.7 um2 in the hot spot's window (158.6); placement 51 minutes, clock tree 17 minutes, global route 92 minutes on four threads beside three other runs
     - closure.rst
   * - final revision, detailed route on the b579991 clock tree and global route (``make slice-route SLICE_REVISION=final NUM_CORES=8``, the earlier stages held with ``-o``)
     - 198f114
     - detailed route
     - not read
     - not read
     - not read
     - 0 after 8 passes (22,654 after the first)
     - not run
     - 428,362 um of wire; 3 hours 20 minutes on eight threads beside the base's runs, 24.4 GB at its peak
     - this table
   * - final revision, finish and trial sign-off of the routed database before any ECO (``make slice-finish SLICE_REVISION=final NUM_CORES=8``; ``signoff run`` on a scratch copy of ``signoff/vpp_slice_final.toml`` naming the flow's base variant, ``-j 4``, 70 minutes)
     - 198f114
     - sign-off trial (SIGNOFF FAIL: 24 pass; crossings, slack, clocks, electrical fail; record has no row for the scratch name)
     - -11.1 (6 endpoints)
     - -0.025
     - -0.3 (FF, func); -51.6 (SS, shift, ``rst_core_n`` into the reset synchronizer)
     - 0
     - pass (68 windows)
     - 61,804 cells after synthesis, 9,910 um2 of cells, 63.5% plan utilization; clock pin slew 147.4 ps at TT on 44 pins; 20 slew pins; 256 unlisted crossings from the depth bias table, which ``--only crossings`` passes once listed
     - this table
   * - CI, clean clone with an empty HOME, nice 10, beside the top's detailed route, the final slice's finish and sign-off
     - 72f09a8
     - slice placement with the corner's density limit, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - 50.9% at the floorplan, 53.9% after placement; floorplan check pass
     - this table; 112 minutes in all under load, exit 0
   * - top layout on the slice abstract of the clean clone (``make top-gds NUM_CORES=11 TOP_CORES=11 -o top-cts``, the clock tree from the b579991 build), stopped at the start of its ECO when this record was written
     - 198f114
     - GDS before the ECO
     - -25.0 (flow's extraction, 34 endpoints, 29 in the weighted sum; -23.4 ``column_word`` into ``u_slice_3/bcast_query[69]``); global route's repair read -23.3 ps
     - -0.36
     - -14.8 (FF); the global route's hold repair stopped at -24.6 ps on ``u_ingress.voxel_entry``, the voxel port registers' setup and hold conflict
     - 0 after 5 passes (20,876 after the first)
     - not run
     - 64,581 top cells, 9,524 um2; clk_core mean 671.9 ps at SS (skew 146.6 ps), slice insertion 271.3 ps; global route 86 minutes, detailed route 3 hours 40 minutes on eleven threads beside three other runs, 14.5 GB, 620,795 um of wire; no ECO and no sign-off run
     - this table
   * - top, sign-off's timing checks on the routed database before its ECO (``signoff run signoff/vpp_top.toml -D layout_results=build/top/results/asap7/vpp_top/base --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4``, 16 minutes)
     - 198f114
     - timing trial (SIGNOFF PARTIAL: 5 pass; slack, clocks, electrical open)
     - -25.0 (47 endpoints, weighted sum)
     - -0.37
     - -14.5 (FF, ``voxel_query`` into ``u_ingress.voxel_entry``, 113 endpoints); -1.6 at TT
     - not read
     - not run
     - port skew 60.0 ps at SS (181 of 662 over); clock pin slew 67.4 ps at TT on 19 pins; 125 pins over their slew limit at SS, worst 560.6 ps on ``u_slice_3/fwr_addr[6]``
     - closure.rst, Boundary timing at 198f114
   * - flat timing of that top and the slice's sign-off run (``FLAT_JOBS=1 FLAT_THREADS=4 flow/checks/flat_sta.sh``, 30 minutes), with the port budgets split for the first time
     - 198f114 (``flow/checks/port_budgets.tcl`` of b2e2443)
     - flat timing, FAIL
     - -127.4 (``rst_core_n`` into ``u_slice_0``'s reset synchronizer against the 909 ps bound); -42.2 into the slices' boundary
     - -1.64
     - -23.5 (FF, inside the slices); -5.6 into their boundary
     - not run
     - not run
     - shift passes at SS and FF; 2,874 pins split, the top's side of ``bcast_query`` up to 646.2 ps against 450 ps
     - closure.rst, Boundary timing at 198f114
   * - final revision, the base's full ECO steps, finish and abstract on its routed database (``make slice-abstract SLICE_REVISION=final NUM_CORES=8``, earlier stages held with ``-o``), then ``signoff run signoff/vpp_slice_final.toml -j 4`` (75 minutes)
     - 198f114 (crossing entry of 0a53a5a)
     - SIGNOFF FAIL: 27 pass; slack and record fail
     - -5.9 (2 endpoints, matrix multiply)
     - -0.010
     - -11.7 (FF, 10 SRAM write data inputs)
     - 0 (route of every net: 21,167 after the first pass, 0 after seven, 2 hours 10 minutes on eight threads)
     - pass
     - 61,804 cells after synthesis, 9,949.7 um2 of cells, 432,580 um of wire, 83.6 mW; clocks and electrical pass
     - final_layout.rst, The final's ECO, abstract and sign-off
   * - final revision, the ECO's Vt step again with registers in its setup round and a hold round (0d7aeef, e5ef37f's script), finish and abstract, then ``signoff run signoff/vpp_slice_final.toml -j 3`` into its own folder
     - 198f114 (Vt step of e5ef37f copied in)
     - SIGNOFF FAIL: 27 pass; slack fails on hold alone, and record (not recorded); 112 minutes on three threads
     - +4.8
     - 0
     - -3.8 (FF, 2 scan inputs of ``u_ring_stop.bias``); the Vt step read +1.0
     - 0
     - see verdict
     - 63 swaps on the routed database
     - final_layout.rst, The final's ECO, abstract and sign-off
   * - top ECO on the routed top (``make top-eco -o top-finish NUM_CORES=4 TOP_CORES=4``): repair, shift pass, route of the changed nets
     - 198f114
     - killed by the kernel for memory in the route's second pass (oom_score_adj 500 set on it, so that the slice runs beside it would live)
     - not read
     - not read
     - repair left hold short within its margin (RSZ-0064)
     - 5,615 after the first pass (2 hours on four threads), 494 changed nets
     - not run
     - 103 nets buffered for slew
     - this table
   * - base slice, clean clone (``make slice-grt NUM_CORES=3``, then ``make slice-route slice-finish NUM_CORES=8`` with ``-o slice-grt``), empty HOME
     - 4610de7
     - GDS before the ECO
     - -15.3 at global route (8 endpoints)
     - -0.03 at global route
     - 3,886 and 276 hold buffers (clock tree, global route)
     - 0 after 8 passes (19,275 after the first), 1 hour 43 minutes on eight threads, 21.3 GB
     - not run
     - 484,667 um at global route, 380,956 um routed; 53.9% after placement
     - closure.rst, Clean build at 4610de7
   * - that routed database, sign-off's timing checks (scratch configuration naming the flow's base variant, ``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,routing -j 6``)
     - 4610de7
     - timing trial (slack fails on one endpoint; 8 checks pass)
     - -4.3 (1 endpoint)
     - -0.004
     - +4.6 (FF)
     - 0
     - not run
     - port skew 22.4 ps, clock slew 53.4 ps, worst slew 319.8 ps
     - closure.rst, Clean build at 4610de7
   * - that build with the ECO's Vt step alone (``make slice-eco -o slice-finish NUM_CORES=8`` at e5ef37f), then ``signoff run signoff/vpp_slice.toml -j 6 --record``, with the three slice rows of ``signoff/pending`` taken out as committed in da3c731
     - e5ef37f (stages through finish from 4610de7)
     - SIGNOFF FAIL: 25 pass (slack, clocks, electrical, routing, DRC, LVS, IR, power, gate-level runs, bench, coverage, mutants among them); structure and crossings fail; 42 minutes; its figures are the slice rows of ``runs/signoff.csv``
     - +5.4
     - 0
     - +4.6 (FF)
     - 0
     - see verdict
     - 19 swaps; 9,162.7 um2 of cells, 82.9 mW; structure: 8 undriven and 8 fighting nets from the scan input buffers' net names (fixed in 5a0858e); crossings: the shift entry for the resets matched nothing (removed in 5a0858e; ``--only crossings`` on the same database then passes)
     - closure.rst, Clean build at 4610de7
   * - final top, synthesis to its clock tree stage on the final slice's abstract (``make top-final-grt NUM_CORES=4 TOP_CORES=4``, stopped in global route to free cores for CI); the abstract was rewritten by the Vt step's rerun while the top ran, so its stages read one or the other
     - 198f114
     - clock tree
     - -96.4 (``fused_ready`` into the output stage's clock gate enables)
     - -0.44
     - -22.5 (FF, before the global route's repair)
     - not run
     - not run
     - 61,082 top cells; clk_core mean 707.6 ps at SS
     - this table
   * - CI, clean clone with an empty HOME (``.ci/run`` on four cores, nice 5), beside the two sign-off runs above
     - 5a0858e
     - slice placement with the scan input buffers of its own net names, early sign-off of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - placement checks and floorplan check pass
     - this table; 61 minutes, exit 0
   * - top routed before its ECO, sign-off's ir check alone (``signoff run signoff/vpp_top.toml -D layout_results=<the flow's base results> --only ir -j 4``)
     - 198f114
     - IR trial (drop passes on both rails; the pending item asks for the ``vpp_top:ir`` row to go)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 1.56% VDD, 1.63% VSS (limit 2%), at ``u_slice_4``'s supply terminals; 16 minutes
     - top_ir.rst, Routed top on the new grid
   * - earliest arrival at every slice input pin at FF, scratch OpenSTA session on sign-off's FF inputs of the top before its ECO
     - 198f114
     - measurement
     - not read
     - not read
     - pins' view hold slack +10.6 at worst
     - not run
     - not run
     - inputs up to 37.7 ps before the slices' mean register arrival
     - closure.rst, Earliest arrival at the slice pins
   * - top trial: clock gate balance (b843e55) and design repair after global route (52deec1), clone at 18d1597 with the two changes, on the 4610de7 slice's abstract (``make top-grt`` on four threads)
     - 52deec1
     - global route
     - -8.7 at the tree stage, -37.9 at global route
     - -0.02, -0.52
     - -22.5 (FF, voxel port registers, RSZ-0064)
     - not run
     - not run
     - clk_core 674.0 to 722.3 ps at SS (48.4 ps), 403.3 to 437.2 ps at FF; no slew violation at global route after 128 nets buffered; 59,938 top cells at the tree stage
     - closure.rst, Top clock gates and slew after global route
   * - final slice at 198f114 (rel5 clone): the ECO's Vt step rerun with the 5 ps hold margin (eco_vt.tcl of da3c731), finish, abstract, ``signoff run signoff/vpp_slice_final.toml -j 3`` (the clone's configuration, with the shift reset crossing that 198f114's constraints still need)
     - 198f114 with da3c731's eco_vt.tcl
     - SIGNOFF FAIL: 27 pass; slack and record fail; 1 hour 40 minutes
     - +4.8
     - 0
     - -11.7 (FF, 10 SRAM write data inputs)
     - 0
     - pass
     - the hold round swapped nothing: taken all at once, the paths under the margin included one whose swap cost setup, and the round was undone
     - final_layout.rst, The final's ECO, abstract and sign-off
   * - final slice at 198f114 (rel5 clone): the Vt step with the hold round judged path by path (6c378e2's ``eco_vt.tcl``), finish, abstract, ``signoff run signoff/vpp_slice_final.toml -j 6``
     - 198f114 with 6c378e2's eco_vt.tcl
     - SIGNOFF FAIL: 27 pass; slack (one hold endpoint) and record fail; 38 minutes
     - +4.8
     - 0
     - -3.8 (FF, ``u_ring_stop.bias[23][5]/SI``, 1 endpoint); SRAM write data inputs +2.0
     - 0
     - pass
     - 83 swaps (28 cells on 14 hold paths); the step read hold +1.6 ps
     - final_layout.rst, The final's ECO, abstract and sign-off
   * - top trial: clock root buffers at the ports (1cf400a) on top of the trial above, second clone, same slice abstract (``make top-grt`` on four threads)
     - 1cf400a
     - global route
     - -12.1 at the tree stage (voxel port registers), -54.9 at global route (``column_word[132]`` into ``u_slice_3``)
     - -0.05, -0.58
     - -13.0 (FF, tree stage), -18.1 (FF, global route)
     - not run
     - not run
     - clk_core mean 619.8 ps at SS (74 ps earlier), 402.4 ps at FF; skew 48.3 ps; 59,616 top cells
     - closure.rst, A root buffer at the top's clock ports
   * - base slice, clean clone with an empty HOME: ``make slice-grt NUM_CORES=8`` and ``make slice-abstract NUM_CORES=8`` at 18d1597 (route under the route lock), then pulled to ac43970 (the ECO's hold round and records): ``make slice-abstract NUM_CORES=8`` (only the ECO's Vt step, finish and abstract rerun) and ``signoff run signoff/vpp_slice.toml -j 6 --record``
     - 18d1597, signed off at ac43970
     - SIGNOFF PASS, 27 checks, 36 minutes; its figures are the slice rows of ``runs/signoff.csv``
     - +5.5 (-3.7 before the Vt step)
     - 0
     - +4.8 (FF, both modes)
     - -15.3 ps at global route; 0 after the detailed route (19,183 after its first pass, 1 hour 30 minutes on eight threads, 22.3 GB)
     - pass
     - 42 swaps; 9,162.7 um2 of cells, 82.9 mW, 381,007 um; port skew 22.3 ps, clock slew 53.5 ps, IR 0.74% and 0.71%
     - closure.rst, The slice signed off
   * - CI, clean clone with an empty HOME (``.ci/run`` on three cores, nice 5), beside the slice's ECO and sign-off and two top trials
     - 6c378e2
     - slice placement, early sign-off of both levels, bench, coverage and mutants
     - not read
     - not read
     - not read
     - not run
     - not run
     - placement checks and floorplan check pass
     - this table; 63 minutes, exit 0
   * - scan shift of the signed-off slice (``make scan-slice`` in the same clone)
     - 38c7fa6 (database from 18d1597 and ac43970)
     - check
     - not read
     - not read
     - not read
     - not run
     - not run
     - 8 chains, 6,655 flops, 1,232 shift cycles: PASS
     - closure.rst, The slice signed off
   * - CI, clean clone with an empty HOME (``.ci/run`` on four cores, nice 5), beside a top build and a final slice build
     - 38c7fa6
     - slice placement, early sign-off of both levels, bench, coverage and mutants
     - not read
     - not read
     - not read
     - not run
     - not run
     - placement checks and floorplan check pass
     - this table; 61 minutes, exit 0
   * - hand-off views of the signed-off base slice (``make views-base-slice`` in the 38c7fa6 clone, one core)
     - 38c7fa6 (database from 18d1597 and ac43970)
     - views
     - not read
     - not read
     - not read
     - not run
     - not run
     - GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC of both modes: all written (6 minutes)
     - this table
   * - base top on the signed-off slice's abstract (clean clone at 38c7fa6 through its tree stage, pulled to 9da5fb9: ``make top-grt``, ``make top-finish`` on eight threads)
     - 9da5fb9
     - routed, filled, flow's final report
     - -36.5 at global route; -33.5 routed (34 endpoints in the weighted sum)
     - -0.64 at global route; -0.36 routed
     - -13.9 at global route, -12.3 routed, both at FF (voxel entry registers)
     - 0
     - 0 after detailed route (3 hours 7 minutes)
     - 61,680 top cells
     - closure.rst, The top's global route with layer adjustments
   * - trial of the ECO's window step on that top's global route database (placement estimates)
     - d4945e7
     - trial, not written back
     - -62.5 by placement estimate, unchanged
     - not read
     - -16.8 (357 port paths) to 0.0
     - not run
     - not run
     - 1,204 SLVT buffers added, 578 moved to SLVT
     - closure.rst, The voxel inputs' window at the tree stage
   * - CI, clean clone with an empty HOME (``.ci/run`` on four cores, nice 10), beside a top route and a final slice route
     - 15e2d3c
     - slice placement, early sign-off of both levels, bench, coverage and mutants
     - not read
     - not read
     - not read
     - not run
     - not run
     - placement checks and floorplan check pass
     - this table; 68 minutes, exit 0
   * - base top's full sign-off before its ECO (``signoff run signoff/vpp_top.toml -D layout_results=build/top/results/asap7/vpp_top/base -j 6``, not recorded), beside its ECO's first steps
     - 9da5fb9 (run from 7ff4f46)
     - sign-off of the routed database
     - -33.5 (weighted sum)
     - -0.36
     - -12.3 at FF (272 endpoints into the slices)
     - 0
     - 0 (209,658 stock markers, 452 of 2,257 windows, 2 h 29 min)
     - port skew, IR, LVS, routing and gate-level runs pass; 6 slew pins, 4 clock pins at 80.7 ps
     - closure.rst, The routed top and the ECO's window step
   * - flat timing of that top with the signed-off slice (``flow/checks/flat_sta.sh``, two one-thread sessions)
     - 9da5fb9 (run from 34b1e84)
     - check
     - -33.5 inside the top, -3.0 into the slices
     - -0.92
     - -24.8 at FF into the slices
     - not run
     - not run
     - shift passes
     - closure.rst, Flat timing of the routed top before its ECO
   * - final slice in the clean clone (``make slice-final-grt``, ``make slice-final-abstract`` on seven threads; Vt step again at 1294421), full sign-off with ``--record``
     - 38c7fa6, 1294421
     - SIGNOFF PASS (28 checks)
     - +1.5
     - 0
     - +1.5 at FF
     - 0
     - 0
     - 61.6% (plan's reading), 83.3 mW
     - closure.rst, The final slice at 38c7fa6
   * - the slice's views with derates, then with edge tables, timed with the routed 9da5fb9 top before its ECO (OpenSTA, the top's sign-off SPEF)
     - 9da5fb9 top; views of e83b1ea and 10a782e
     - check
     - -1.64 into ``u_slice_2/fwr_data[88]`` (flat -3.0; -29.46 on derates alone, -4.42 on the old views)
     - not read
     - -24.72 at FF into ``u_slice_0/bcast_query[8]`` (flat -24.76; old views -12.27)
     - not run
     - not run
     - 107 of 2,262 slice pins miss hold at FF, 1 misses setup at SS
     - closure.rst, The slice views: derates and edges
   * - base top's ECO on the new views (``make -o slice-abstract -o top-finish top-eco TOP_CORES=8``; its route by hand on eleven threads)
     - 9da5fb9 top, flow at 10a782e
     - ECO stages before the route; route stopped
     - -7.7 (the window step's estimate)
     - not read
     - +0.3 (its estimate)
     - route: 4,771 then 1,486 violations, stopped on DRT-1231 in the third iteration
     - not run
     - 814 nets routed again
     - closure.rst, The top's ECO on the new views
   * - final top on the signed-off final slice's new views (``make top-final-grt TOP_CORES=7``)
     - 1294421 clone, views of 10a782e
     - clock tree; global route's hold repair stopped
     - -73.6 at the tree stage (``fused_ready`` into the output clock gates)
     - -0.72
     - -25.1 / -3.06 ns at FF when stopped
     - not run
     - not run
     - ``clk_core`` mean latency 664.0 ps at SS (base 607.1)
     - final_layout.rst, The final top on the signed-off final slice
   * - both slices' hand-off views (``make views-base-slice``, ``make views-final-slice``)
     - flow at eb7511c
     - views
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - final slice 22 minutes on two threads
     - views.rst, Slice views with derates and edge tables
   * - apply handshake: bench and four-state runs on the RTL before and after its mend
     - b0884a3 and f88da89, bench of this record's commit
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - earlier RTL fails ``test=core_reset``, ``test=sweep`` and the power-on four-state case; mended RTL passes
     - apply_handshake.rst
   * - base slice rebuilt on a new machine (clean clone, ``make slice-abstract NUM_CORES=8``), sign-off run without ``--record``
     - b0884a3 (slice inputs unchanged to 04efbc9)
     - sign-off: SIGNOFF PASS
     - +5.2
     - 0
     - +5.5 at FF
     - 0
     - 0
     - 1 hour 49 minutes to the abstract
     - mended_top.rst
   * - base top on the mended RTL (``make top-route``, eight threads to global route, route restarted on twelve)
     - d4cfcf1 to 04efbc9
     - route and finish (flow's report)
     - -0.5 at the tree stage; -72.8 at global route (feature write data into the slices); -39.4 routed (softmax into the weighted sum)
     - -1.18 at global route; -2.57 routed
     - -15.2 at the tree stage, -24.4 at global route, -14.5 routed, all at FF
     - 0
     - 0 after detailed route (1 hour 5 minutes)
     - 49,351 cells after synthesis; size, structure, equivalence, crossings and 24 gate-level runs pass at placement
     - mended_top.rst
