The base top on the mended RTL
==============================

The build machine was replaced, so every earlier database was gone.
A clean clone at b0884a3 rebuilt the base slice from synthesis (``make slice-abstract NUM_CORES=8``, 1 hour 49 minutes, with the final slice's early stages on four threads beside it).
The commits pulled into the clone afterwards, up to 04efbc9, change no slice input, so the slice was not rebuilt.
Its sign-off run, ``signoff run signoff/vpp_slice.toml -j 4`` without ``--record``, gave the same figures as the signed-off slice:

.. code-block:: text

   SIGNOFF PASS vpp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   port_skew/func/SS/clk_core  0.022751 ns (at most 0.04545) ... 0 of 921 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off slice (ac43970)
     - rebuild on the new machine
   * - setup slack, SS
     - +5.5 ps
     - +5.2 ps
   * - hold slack, FF
     - +4.8 ps
     - +5.5 ps
   * - ``clk_core`` port skew, SS
     - 22.3 ps
     - 22.8 ps
   * - clock pin slew, TT
     - 53.5 ps
     - 53.5 ps
   * - IR drop, VDD
     - 0.74%
     - 0.74%
   * - power
     - 82.9 mW
     - 82.9 mW

The lock was not compared, because the clone's folder has no specification lock beside it.

Top from synthesis to global route
----------------------------------

The top was built in the same clone on the mended RTL (``make top-route TOP_CORES=8``, started at d4cfcf1) on the slice's views with derates and edge tables.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - other figures
   * - synthesis
     - 
     - 
     - 49,351 cells, 125 clock gates
   * - clock tree
     - -0.5 ps (4 endpoints, weighted sum and one slice feature input)
     - -15.2 ps
     - ``clk_core`` mean latency 604.4 ps at SS (570.5 to 642.5 ps), slice insertion 260.1 ps
   * - global route
     - -72.8 ps, TNS -1.18 ns
     - -24.4 ps (voxel input registers)
     - no overflow (M2 36.0%, M3 28.3%, M4 37.2%)

The global route's timing repair took 35 minutes and left hold short ("Unable to repair all hold checks within margin", 50 hold buffers) on the voxel input registers, as on earlier builds, which the ECO's window step mends.
The setup misses at global route are feature write data on its way to the slices' ``fwr_data`` pins:

.. code-block:: text

   Startpoint: column_word[21]$_DFF_P_
   Endpoint: u_slice_2 (rising edge-triggered flip-flop clocked by clk_core)
    669.5  669.5   clock network delay (propagated)
    166.2 1216.5 v place14609/Y (BUFx3_ASAP7_75t_SL)
     12.6 1281.0 v u_slice_2/fwr_data[21] (vpp_slice)
    326.3 1235.3   clock network delay (propagated)
     -7.1 1208.2   library setup time
          -72.8   slack (VIOLATED)

The routed 9da5fb9 top read -36.5 ps here on the slice's earlier views, which left out the derates that these views carry on every setup arc (closure record, The slice views: derates and edges).
Seven buffers take the word from the west column register to the centre slices, and one BUFx3 drives a long wire for 166 ps.
The ECO's functional repair runs with a setup margin and is the next step after routing; the port budget of ``fwr_`` and the spine's buffering are where a new placement would look.

Detailed routing was started with that reading, because no overflow remained and the misses are on a few spine nets that the ECO repairs.
It was restarted on twelve threads after six minutes on eight (the route stage's stamp holds no thread count, so ``make -o top-synth -o top-floorplan top-route TOP_CORES=12`` reran the route alone), in the clone at 04efbc9.

Detailed route and finish
-------------------------

The route took 1 hour 5 minutes on twelve threads (17,466 violations after the first pass, 1,971 after the second, 0 after the sixth), against 3 hours 7 minutes on eight for the 9da5fb9 top.
The flow's report on the finished database (``top_6_final.rpt``, the flow's own extraction and timing, not sign-off's):

.. list-table::
   :header-rows: 1

   * - figure
     - 9da5fb9 top, routed
     - mended top, routed
   * - setup, SS
     - -33.5 ps (sign-off)
     - -39.4 ps, TNS -2.57 ns, 341 endpoints
   * - hold, FF
     - -12.3 ps (sign-off)
     - -14.5 ps
   * - ``clk_core`` latency at SS
     - mean 584.2 ps
     - mean 590.9 ps, 554.8 to 659.3 ps
   * - cells beside the slices
     - 61,680
     - 65,249

.. code-block:: text

   -39.4 ps    37 endpoints  u_fusion.u_softmax -> u_fusion.u_weighted_sum  (u_fusion.u_weighted_sum.product_sum[4][18]$_DFF_P_/D)
   -36.7 ps     1 endpoints  column_word[21]$_DFF_P_ -> u_slice_2  (u_slice_2/fwr_data[21])
   -23.2 ps    26 endpoints  u_fusion.u_weighted_sum -> u_fusion.u_weighted_sum  (u_fusion.u_weighted_sum.final_tree[5337]$_DFF_P_/D)
   -15.3 ps     2 endpoints  port voxel_query[71] -> u_ingress  (u_ingress.voxel_entry[1][123]$_DFF_P_/D)

The feature write paths fell from -72.8 ps at global route to -36.7 ps, and most of the 341 endpoints are voxel input registers between -15 and -1 ps, whose hold buffers now cost setup; the ECO's window step gives those paths their hold delay in SLVT.

.. image:: pictures/vpp_top_mended_route.png
   :alt: the routed base top on the mended RTL, with the six slices as black boxes and the top's cells in the spine and channels

Checks on the placed top
------------------------

``signoff run signoff/vpp_top.toml -j 4 -D layout_results=build/top/results/asap7/vpp_top/base -D layout=3_place --only lock,design,size,structure,crossings,equiv,gatesim`` on the placed database:

.. code-block:: text

   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  crossings    5 of 5 items passed, 60 s
   PASS  gatesim      24 of 24 items passed, 290 s

The crossing check takes the new ``apply_idle`` synchronizer from the configuration's list, and the gate-level runs cover the synthesized and the placed netlists from random and all-ones starts, with the bench's power-on check in three of the runs.

Final top synthesis
-------------------

``make top-final-synth TOP_CORES=2`` at a2f6202, on first-cut slice views in a second build folder, checked the final top's synthesis script: 294 flops behind ``fused_*`` and ``hold_word`` keep their enable as logic, and 123 clock gates remain (125 before).
The final slice is being rebuilt in the clone, so the final top's clock tree stage, where the gates' path missed -73.6 ps, has not run with it.

ECO on the routed top
---------------------

``make -o top-synth -o top-floorplan -o top-finish top-eco TOP_CORES=12`` ran the functional repair, the window step and the shift repair in ten minutes:

.. code-block:: text

   eco_func:   0* ... WNS -48.630 ... 540 violating endpoints, worst u_ingress.voxel_entry[1][123]
               final ... WNS -17.765 ... 4 violating endpoints, worst u_ingress.voxel_count[1]
               Inserted 64 hold buffers.
   eco window before: setup -30.5 ps, hold -0.5 ps, port paths missing setup 4, hold 1
   eco window after: setup -30.5 ps, hold 3.2 ps, port paths missing setup 4, hold 0
   eco route: 701 nets to route again

The functional repair works to a 10 ps setup margin, so its final -17.8 ps is -7.8 ps without it, and its four endpoints are the skid buffer's count behind the voxel input.
The window step then reads -30.5 ps on four port paths that no SLVT move mends, after the functional repair's hold buffers, so the voxel input's window is the open item of this build, as at 9da5fb9.
The ECO's route of the 701 changed nets was started and had not finished when this record was written; on the 9da5fb9 top the same step stopped on DRT-1231 in its third iteration.

Rebuilt on a second new machine (clean clone at 23b006f, pulled to 49d9f0c)
--------------------------------------------------------------------------

The machine was replaced again before the ECO's route ended, and every database above was gone.
A clean clone at 23b006f rebuilt the base slice from synthesis (``make slice-abstract NUM_CORES=8``, from 04:05 to 06:05, with the final slice's stages beside it on six threads at nice 15).
The slice's ECO read the same figures as before (``eco vt after: setup 5.2 ps, hold 5.5 ps``, 36 swaps), and its sign-off run in the clone (``signoff run signoff/vpp_slice.toml -j 3`` at nice 12, not recorded, with the specification lock compared) gave:

.. code-block:: text

   SIGNOFF PASS vpp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS  0.005219 ns   u_project.u_matrix_mac.product_0[2][25] to sum_0[0][80]
   hold/func/FF   0.005466 ns   u_sampler.address_query[33] to weight_query[33]
   port_skew/func/SS/clk_core 0.022751 ns (at most 0.04545); slew/func/TT 53.49 ps (at most 60)
   drop/VDD 0.73929 %, drop/VSS 0.71257 % (at most 1); power 82.9 mW

The clone was pulled to 49d9f0c (the ECO changes below, which no slice stage of the base reads) before the top started, and ``make top-grt TOP_CORES=12`` built the base top on that slice's abstract.
Each stage read what the first machine's build had read: clock tree -0.5 ps at SS and -15.2 ps at FF, global route -72.8 ps at SS and -24.4 ps at FF with no overflow (24.59% of the routing resources used).
The top's build is deterministic on these inputs, so the earlier route and ECO figures above are the ones to expect up to the ECO's window step, whose inputs changed.

ECO changes for this build
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The window and shift steps read the routed extraction without the nets that the steps before them changed (``flow/vpp_top/eco_spef.tcl``, ``flow/scripts/spef_without.py``). On the first machine the window step read the functional repair's result on the whole routed extraction, where a net that the repair had rebuilt (339 buffers taken out) still carried the wires to its old pins; the -30.5 ps on the four ``voxel_count`` paths was read on such parasitics. Those nets are now estimated from placement, as new nets are.
- The ECO's route of the changed nets runs again when the router stops on DRT-1231 (a pin without an access point), with the nets of the pins that it names added (``flow/scripts/eco_route_retry.sh``, at most four attempts). The 9da5fb9 top's ECO route had stopped so in its third iteration.

The route, finish and ECO on the second machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o top-synth -o top-floorplan top-eco TOP_CORES=14`` (top route lock) then ran in the clone at 626e247.
The detailed route took an hour on fourteen threads (2,017 violations after the first iteration, 31 after the third, then 0), beside the final slice's route and a local CI run, both at lower priority.
The flow's report of the routed top (``top_6_final.rpt``): setup -39.2 ps at SS (TNS -2.70 ns), hold -15.7 ps at FF, 65,249 top cells; ``clk_core`` at SS mean 591.6 ps (555.2 to 661.0), slice insertion 260.1 ps with the slices -1.4 to +12.0 ps from the top's mean.

The ECO's steps read:

.. code-block:: text

   eco_func    final ... WNS -18.953 (10 ps margin) ... 4 endpoints, u_ingress.voxel_count[1]; 343 buffers removed, 245 resized
               70 hold buffers, hold +5.1 ps
   eco spef    changed nets left out of the extraction, the rest kept (window and shift steps)
   eco window  before: setup -23.0 ps, hold -21.5 ps, port paths missing setup 4, hold 8
               after:  setup -23.0 ps, hold 3.0 ps, port paths missing setup 4, hold 0
   eco shift   2 hold buffers, +5.1 ps
   eco route   774 nets; attempt 1 stopped on DRT-1231 at u_fusion.u_weighted_sum.sample_buffer[1][29]/SE,
               attempt 2 at u_fusion.return_data[390]/SE, attempt 3 at sample_buffer[1][716]/D (in its first
               optimization iteration), attempt 4 at u_fusion.u_weighted_sum.final_tree[11907]/SI (in its second,
               1,489 violations after the first); each attempt routed the nets of the earlier pins again as well,
               took 12 to 25 minutes, and the stage failed after the fourth

Where the constraints are read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four ``voxel_count`` paths were read in OpenSTA on the window step's database with the extraction that the window step had read (without the nets changed by the functional repair, placement estimates for those), once with the constraints read before the parasitics, as every ECO step read them, and once after, as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - figure
     - constraints first
     - extraction first
   * - register taken as the mean clock arrival (``at_mean_arrival``)
     - ``u_fusion.u_weighted_sum.chosen[4][22]``, late clock 683.7 ps at SS
     - ``u_fusion.u_weighted_sum.sample_buffer[1][542]``
   * - ``clk_core`` mean at SS / FF
     - not read
     - 591.2 ps / 396.8 ps
   * - ``voxel_valid`` into ``u_ingress.voxel_count[1]``: setup at SS / hold at FF
     - -17.1 ps / +26.3 ps
     - +33.9 ps / -8.5 ps

``at_mean_arrival`` picks the register when the constraints are read, and before any parasitics the pick rests on clock latencies without wires, so the ECO's steps judged every port path against a reference up to about 90 ps from sign-off's.
The ``voxel_count`` misses that no SLVT move mended were misses against that reference; against sign-off's they are hold misses of a few picoseconds.
7825b22 reads the constraints after the parasitics in every step of the top's ECO (``ECO_SDC_AFTER_PARASITICS``, then the parasitics again for the constraints' loads); the slice's signed-off ECO keeps its order.
A second clone at 7825b22, given a copy of this build's routed top, ran the ECO with it (``make -o top-synth ... -o top-finish top-eco TOP_CORES=6``):

.. code-block:: text

   eco_func    final ... WNS +10.133 (10 ps margin), 0 endpoints; 51 removed, 166 resized; hold -7.0 ps on voxel entry registers
   eco window  before: setup -23.0 ps, hold -21.5 ps, port paths missing setup 0, hold 88
               after:  setup -23.0 ps, hold 0.0 ps, port paths missing setup 0, hold 0 (21 SLVT hold buffers, 265 buffers moved to SLVT)

The window step's -23.0 ps in both clones is ``column_word[98]`` into ``u_slice_3/fwr_data``, a boundary path of long buffered wires; the functional repair had read every path above its 10 ps margin, and why the window step reads this one about 33 ps worse was not traced (placement estimates of nets that the repair or its legalization changed are the likely cause).

The ECO route of the changed nets does not converge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four attempts stopped on DRT-1231 at a new register pin of a net that the ECO had not changed, so the retry (``flow/scripts/eco_route_retry.sh``) found one pin an attempt and the stage failed after about an hour and a quarter.
An OpenROAD script on the ECO's database read the cells within 1 um across and 0.3 um up and down of the first two registers: none of them is new, moved or resized against the routed database, so the pins did not lose their access to an ECO cell beside them.
A likely cause, not yet tested: ``flow/vpp_slice/eco_route.tcl`` runs a new global route of every net before the detailed route, so the nets that keep their wires get guides that need not cover those wires, and the router rips up and reroutes some of them, whose pins it did not give access points.
The next step keeps the routed database's guides for the unchanged nets (``global_route -start_incremental`` and ``-end_incremental`` around the changed nets in the route's session) or destroys every wire and keeps the guides, as ``signoff help closing`` describes (ECOs); a new route of every wire, as the slice's ECO does, is the fallback, at about an hour on fourteen threads and with the timing risk that the slice's b579991 build showed.
Neither clone's ECO reached its Vt step, finish or sign-off in this session; the second clone's ECO (7825b22, constraints after parasitics) was stopped before its route, since the first clone's route held the top route lock.

The ECO route on the routed guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

36264df gives the top's ECO a route of its own (``flow/vpp_top/eco_route_guides.tcl``): every signal wire comes out, a global route of the whole top gives the nets that the ECO changed their guides, every other net gets back the guides that it had in the routed database, and the detailed router routes every net on those guides.
The script fails unless each changed net has guides and each other net has exactly its own (layer, via layer, box and flags, guide by guide).
Three trial sessions on the 7825b22 clone's ECO database (``eco_shift.odb``), stopped before the detailed route, led there:

- The first used ``global_route -start_incremental`` and ``-end_incremental`` around the changed nets, each marked by connecting its first pin again. The router rerouted no net (GRT-0009, 0 nets), and the check failed: 375 changed nets, the new ones, had no guides.
- The second marked them by moving a cell of each changed net one unit and back, which is the move the router's database callback watches: again no net rerouted, the same 375 without guides.
- The third, the one in the script, routed every net globally and put the unchanged nets' guides back: 946 changed nets with new guides, 65,551 with their own, check passed.

The ECO stage then ran in that clone with ``make -o top-synth ... -o top-finish top-eco TOP_CORES=6 TOP_ROUTE_CORES=10`` (top route lock), whose repair steps' stamps matched, so only the route and the steps after it ran.
The route took 1 hour 12 minutes on ten threads, beside the final top's global route and route on four and five: 17,311 violations after the first iteration, 2,142, 1,204, 18, 1, 1, then 0 after the seventh (peak 17.7 GB).

Its Vt step at 36264df read setup -36.9 ps and hold -3.0 ps before its swaps and swapped nothing for setup: the paths under its margin, swapped to SLVT at once, included the voxel port paths, whose hold buffers then cost hold, and the round was undone.
Its hold round moved 247 cells to RVT (hold -1.3 ps by its own reading).
A sign-off run of that result with the timing checks alone (``signoff run signoff/vpp_top.toml -j 6 --only parasitics,slack,clocks,electrical,routing,antenna``) read:

.. code-block:: text

   slack       setup/func/SS -36.9 ps, chosen[0][19] into u_fusion.u_weighted_sum.final_tree[11926];
               125 of 20,098 endpoints, -1.093 ns in all; every hold item and the shift mode pass
               by group: chosen -> final_tree 29 (-36.9), column_word -> u_slice_3/fwr_data 5 (-25.3),
               u_slice_2/fwr_data 9 (-21.9), voxel_query -> voxel_entry 34 (-16.8), voxel_index 23 (-12.9),
               reciprocal -> product_sum 5 (-7.3), voxel_z, voxel_x, voxel_y and three single paths (-7.0 to -0.8)
   clocks      every item passes (port skew and clock pin slew among them)
   electrical  every item passes
   routing     passes

b33d9cb swaps each setup path on its own and keeps it when hold stays where it was or at 0 (``ECO_VT_SETUP_EACH_PATH``, set for the top alone; the slices keep their batch).
On the same routed database its Vt step moved 405 cells to SLVT on 68 paths and 172 to RVT on 103 paths (own reading: setup -4.4 ps, hold -2.4 ps), and the timing checks read:

.. code-block:: text

   slack       setup/func/SS -4.2 ps, voxel_z[3] into u_ingress.voxel_entry[0][27]; 29 endpoints, -0.063 ns in all,
               all voxel port paths but one (final_tree into lower_carry[2], -0.8 ps)
               hold/func/FF and hold/shift/FF -0.65 ps, voxel_query[119] into voxel_entry[0][171], 1 endpoint
   clocks, electrical   every item passes

Every endpoint that misses setup has 1.6 to 5 ps more hold at FF than it lacks at SS, and the one that misses hold has 62 ps of setup, so each can be met by a smaller move than a whole path's swap.

The Vt step's last round and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

a23f7ed adds a last round to the top's Vt step (``ECO_VT_CELL_ROUND``): each path still missing setup or hold tries each of its cells in each other flavour, one at a time, and a swap stays when the endpoint's missing side gains, its other side stays where it was or at 1 ps, and neither worst slack of the block falls below where it was or 0.
The clone was pulled to a23f7ed (its tree then equal to that commit) and ``make -o top-synth ... -o top-finish top-eco TOP_CORES=6 TOP_ROUTE_CORES=10`` reran only the Vt step and the finish:

.. code-block:: text

   eco vt before: setup -36.9 ps, hold -3.0 ps, slew pins over 0, clock pins over 0
   eco vt: setup round 1, 405 cells swapped on 68 paths
   eco vt: hold round 1, 172 cells swapped on 103 paths
   eco vt: cell by cell, 42 paths tried, 43 cells swapped
   eco vt after: setup 0.1 ps, hold 0.1 ps, slew pins over 0, clock pins over 0

``signoff run signoff/vpp_top.toml -j 10 --record`` in that clone (lock compared), with the base slice's own sign-off run of the same GDS and RTL (the clean clone's SIGNOFF PASS above) linked as ``build/signoff/vpp_slice`` for the ``levels`` check, took 42 minutes, 40 of them in the DRC deck.
A first run without that link had read the same figures, every check but ``levels`` passing, and the slices' power left out.

.. code-block:: text

   SIGNOFF PASS vpp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS  +0.299 ps  voxel_x[10] to u_ingress.voxel_entry[1][10]
   hold/func/FF   +1.4 ps    column_word[46] to u_slice_5/bcast_index[10] (hold/shift/FF the same)
   setup/shift/SS +0.614 ns; output setup +27.8 ps, output hold +34.4 ps
   port_skew/func/SS/clk_core 37.4 ps (at most 45.45), 0 of 662 port registers over; TT 29.7 ps, FF 25.1 ps
   slew/func/TT 54.3 ps (at most 60), 0 of 8,848 pins over; slice pin edges 90.4 ps at SS (at most 100)
   drop/VDD 1.55 %, drop/VSS 1.62 % (at most 2), at u_slice_3's supply terminals
   routing 0 opens, 0 shorts; DRC: 258 rules, 0 judged violations; LVS 0 shorts, 0 of 66,502 nets open
   gatesim 24 of 24; mutants 29 of 30 and 20 of 20; coverage 99.2 % lines, 98.6 % branches
   power 513.4 mW (test=workload, TT; the slices' share from their own run: estimate)
   cells 46,389 without buffers and ties (synthesis 49,345); wire 610,816 um
   levels: vpp_slice's own run says PASS

``make scan-top`` on this database (in the first clone, ``SCAN_TOP_DB`` set to it): 52 chains, 48,776 flops, 3,241 shift cycles at 100 MHz, PASS.

.. image:: pictures/vpp_top_signoff.png

The signed-off base top (``make top-image TOP_VARIANT=eco`` in that clone).

Flat timing and the cross-level targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-checks`` in the first clone, with ``SIGNOFF_TOP_OUT`` and ``TOP_ECO`` naming the signed-off top's run and database, read both levels' sign-off runs (the base slice's of the clean clone, the top's above):

.. code-block:: text

   func SS   setup -1.0 ps (1 endpoint, TNS -0.001 ns): column_word[167] into u_slice_2/u_project.entry[2][115]
             hold +7.1 ps; boundary into the slices: setup -1.0 ps, hold +57.1 ps; out of them: +306.8 ps, +43.8 ps
   func FF   setup +112.7 ps, hold +1.3 ps (boundary into the slices +1.3 ps)
   shift     SS and FF pass (setup +613.9 ps, hold +6.6 ps at FF)
   FLAT TIMING FAIL

   IR drop VDD, slice plus top  0.74+1.55%  <= 3%   PASS;  VSS 0.71+1.62%  PASS
   clk_core insertion SS, top/slice 573/599 ps (apart <= 45 ps) PASS; FF 387/415 ps PASS
   clk_core port skew, both levels  41.9 ps at SS, 40.2 ps at FF (<= 45 ps)  PASS
   clk_ring insertion and port skew PASS; SLVT 15.7% of the unit; channels 11.38 um; layers  PASS
   TARGETS PASS

The one flat miss is a boundary path that the top's sign-off times on the slice's views, where it has at least +0.3 ps; the views agree with flat timing within 1.4 ps on boundary setup (``runs/closure.rst``, The slice views: derates and edges), and the top's Vt step keeps no margin on paths into the slices for that gap.
A margin of about 2 ps on the slices' input pins in the Vt step's last round is the next change; it needs the Vt step, finish and sign-off again (about an hour).

A setup margin on paths into the slices (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

bfea80a lets the Vt step's last round ask a setup margin of paths that end on a hardened block's pin (``ECO_VT_BLOCK_SETUP_MARGIN``, not set in ``flow/vpp_top/top.mk``).
Two runs of the step by hand on the signed-off top's ECO route, with the stage's settings on four threads each:

- without the margin, the step's database is byte-identical to the signed-off one (594 swaps; the same held for the refactored path-cells procedure alone);
- with a margin of 2 ps, the round tried 43 paths and kept 44 swaps (one more, on the boundary path), own reading setup +0.1 ps and hold +0.1 ps.

On the second database, sign-off's timing checks alone (``--only parasitics,slack,clocks,electrical``, ``-D layout_results`` naming it) read setup +0.3 ps and hold +1.4 ps, every item passing, and ``flow/checks/flat_sta.sh`` on that run and the base slice's read:

.. code-block:: text

   func SS   setup +0.4 ps, hold +7.1 ps; boundary into the slices: setup +4.4 ps, hold +57.1 ps
   func FF   setup +112.7 ps, hold +1.3 ps
   shift     SS and FF pass
   FLAT TIMING PASS

Setting the margin in ``top.mk`` reruns the Vt step, finish and sign-off of the base top; that run follows.

The base top signed off with the margin (3663227)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

3663227 sets ``ECO_VT_BLOCK_SETUP_MARGIN=2`` in the top's Vt stage.
In the second clone, pulled to it, ``make -o top-synth ... -o top-finish top-eco TOP_CORES=6 TOP_ROUTE_CORES=10`` reran only the Vt step and finish (the ECO route of 36264df stood): ``eco vt after: setup 0.1 ps, hold 0.1 ps``, 595 swaps, the same database as the trial above.
``signoff run signoff/vpp_top.toml -j 8 --record`` then ran in 45 minutes (the DRC deck 44 of them), with the base slice's own run linked for ``levels``:

.. code-block:: text

   SIGNOFF PASS vpp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.000299 ns (voxel_x[10] into u_ingress.voxel_entry[1][10]); hold/func/FF 0.0014 ns (column_word[46] into u_slice_5)
   setup/shift/SS 0.6139 ns; hold/shift/FF 0.0014 ns
   port_skew 37.4 ps; clock_slew 54.3 ps; IR 1.616 %; 513.4 mW (estimate); synth_cells 49345, logic_cells 46389
   record: 18 figures written to runs/signoff.csv, the same values as the a23f7ed run's rows

In the first clone (at e10f129), on that run and the base slice's sign-off run:

.. code-block:: text

   make signoff-checks SIGNOFF_TOP_OUT=... TOP_ECO=...      (the second clone's run and database)
   func SS   setup +0.4 ps, hold +7.1 ps; boundary into the slices: setup +4.4 ps, hold +57.1 ps
   func FF   setup +112.7 ps, hold +1.3 ps; shift SS and FF pass
   FLAT TIMING PASS
   clk_core insertion SS 573/599 ps, port skew 41.9 ps at SS and 40.2 ps at FF, IR 0.74+1.55% and 0.71+1.62%
   TARGETS PASS
   make scan-top SCAN_TOP_DB=...   52 chains, 48776 flops, 3241 shift cycles: PASS

So the base top on the mended RTL passes sign-off, flat timing, the cross-level targets and the scan shift run on one database.

The spare-buffer step that follows the Vt step (e10f129, ``flow/vpp_top/eco_spare.tcl``) finds no port path missing setup on this database (``eco spare: 0 hold buffers taken off port paths missing setup; setup 0.1 ps, hold 0.1 ps``), so it passes the database on unchanged and the second route and Vt step are skipped.
In the second clone pulled to 2a2c820, ``make ... top-eco`` ran the Vt step again, the spare step and the skipped stages, and its ``6_1_fill.odb`` and ``6_final.odb`` are byte-identical to the signed-off ones.
Pulled again to 5785ca1, after the spare step learned to size drivers for slew (39079d0), the step read ``0 drivers sized up``, ``0 hold buffers taken off``, and the result was again byte-identical.
The ECO route's stamp there was carried over from 36264df by hand while e10f129 stood, whose route script had a branch (routing the changed nets beside kept wires) that the first route does not take; 2a2c820 took the branch out again, so the stamp is again the one that the route wrote.
