# Wallaby-VPP

Wallaby-VPP is the voxel projection and view-fusion unit of a camera-lidar SoC.
It takes lidar voxels on a 180-bit valid/ready stream, projects each one into six cameras, samples each camera's feature map where the voxel lands, scores every view against the voxel's lidar query and returns one 147-bit fused feature vector per voxel.
It is built in ASAP7 for a 1.1 GHz core clock as two levels: `vpp_slice`, one hardened camera slice with eight 256x128 feature SRAMs and a 64x256 hit-list SRAM, placed six times, and `vpp_top`, which holds the voxel input, the broadcast spine, the view FIFO, the softmax and the weighted sum.

![vpp_slice signed off: routed, Vt step and fill, clean build at 18d1597 and ac43970 (SIGNOFF PASS)](runs/pictures/vpp_slice_signoff.png)

![vpp_top of the mended RTL signed off: routed, ECO and Vt step at a23f7ed (make top-image TOP_VARIANT=eco), with the six slices as black boxes and the top's cells in the spine and channels](runs/pictures/vpp_top_signoff.png)

The specification is in doc/ (reStructuredText): `doc/specification.rst` (the plan, with floorplan and clocking), `doc/interface.rst` (ports, registers and arithmetic), `doc/constraints.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.
`vpp_slice` of the base revision is signed off: SIGNOFF PASS from a clean clone built at 18d1597 with its ECO and sign-off at ac43970 (below). `vpp_slice` of the final revision is signed off too: SIGNOFF PASS from a clean clone built at 38c7fa6 with its ECO's Vt step at 1294421, and again on the second new machine from a clean clone at 23b006f (ECO stages at 626e247, 30 checks, `runs/final_layout.rst`). `vpp_top` of the base revision is signed off on the RTL with the apply handshake's mend (f88da89, see RTL freeze): SIGNOFF PASS (29 checks, setup +0.3 ps, hold +1.4 ps, `--record`, lock compared) in a clone at a23f7ed whose stages up to the routed top came from a clean clone at 626e247 (same stage inputs), with its ECO route at 36264df and its Vt step at a23f7ed (`runs/mended_top.rst`, The Vt step's last round and sign-off). `vpp_top` of the final revision is routed on the mended RTL (flow report -46.1 ps setup at SS, -17.4 ps hold at FF, before its ECO) and not signed off; its ECO had reached its route when this file was written (`runs/final_layout.rst`). On the second machine the base slice was rebuilt from a clean clone at 23b006f and signed off again with the specification lock compared (SIGNOFF PASS, 29 checks, the same figures; `runs/mended_top.rst`). The ECO's steps read their constraints before their parasitics, so they judged port paths against another register as the mean clock arrival than sign-off does; 7825b22 reads them after the parasitics for the top's ECO (`runs/mended_top.rst`, Where the constraints are read).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` is signed off.
It also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default /opt/orfs/flow), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, patch and flock (util-linux).

## Test command

```
.ci/run
```

It installs the Debian packages it calls and runs `make ci`:

- the four-state reset run (`make reset-x`, Icarus),
- `signoff lock`, then `signoff run signoff/vpp_top.toml --only lock,design,bench,coverage,mutants` and the slice's `--only lock,design,bench`,
- the slice flow through placement (`make slice-place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `flow/check_floorplan.py` on the placed slice (utilization, keep-outs, pin sides, macro orientation, scan flops and chains, routing layers),
- `signoff run --early` on the placed slice and on the top's synthesized netlist.

`make signoff` builds both revisions at both levels from a clean checkout to GDS and runs `signoff run` on all four configurations, then each revision's own checks: `make reset-x` (on that revision's sources), `make scan-slice` and `make scan-top` (scan shift through every chain), and `make signoff-checks` (flat timing of the unit in OpenSTA and the targets that sign-off does not measure). The base slice is built first on `SIGNOFF_WIDE` threads (14), because the final slice starts from its floorplan; the two revisions then run side by side on `SIGNOFF_CORES` threads each (7), so the final slice's detailed route meets the base top's and never a second slice route; within a revision the slice's sign-off run goes beside the top's layout on `SIGNOFF_SLICE_JOBS` threads (4). This target has not yet run in one piece with both revisions (see Open items for its expected time).
`make slice-abstract` writes the slice's views: LEF, netlist, SPEF, GDS and Liberty at SS, TT and FF, each corner in a session of its own (the three side by side). Each Liberty view carries the constraints' timing derates, which `write_timing_model` leaves out, and gives every setup and hold arc as a table over the clock pin's edge (5 and 20 ps) and the data pin's edge (10 to 100 ps), so that the top reads the boundary as flat timing does (`runs/closure.rst`, The slice views: derates and edges).
Other targets: `make slice-grt` (global routing and its repair, judged before detailed routing), `make slice-route`, `make slice-eco`, `make top-eco` (the slice's ECO scripts on the routed top, with a step of its own for the ports, `flow/vpp_top/eco_window.tcl`, which gives port paths their hold delay in SLVT; the window and shift steps read the routed extraction without the nets that the steps before them changed, `flow/vpp_top/eco_spef.tcl`; its route takes every wire out, gives the changed nets guides from a global route of the whole top and every other net its routed guides back, and routes every net on them (`flow/vpp_top/eco_route_guides.tcl`, on `TOP_ROUTE_CORES` threads); its Vt step swaps each setup path on its own and then tries the cells of the paths still missing, one at a time (`runs/mended_top.rst`); sign-off, the views and the top's checks read its result), `make top-gds`, `make views` (the hand-off views of both revisions at both levels, from the databases that the sign-off configurations name, into `build/views/`), `make slice-final-place` and the other `slice-final-*` targets of `flow/final.mk` (the final revision, from a copy with `eco/final.patch` applied, in the base's floorplan), `make slice-image`, `make top-image`.
`flow/final.mk` places the final revision in the base slice's floorplan database and takes it through the base's stages: `make slice-final-place` (and `-cts`, `-grt`, `-route`, `-finish`, `-eco`, `-abstract`), `make check-final` and `make early-final`, judged by `signoff/vpp_slice_final.toml`.
Its top runs the base top's stages on the patched sources and the final slice's views into `build/top_final/`: `make top-final-synth` (and `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`, `-gds`) and `make top-final-early`, judged by `signoff/vpp_top_final.toml`.
`build/` holds every result, and each stage reruns when the content of its inputs changes.
With `ROUTE_LOCK` set to a file, every detailed route (the slice's, the slice ECO's and the top's) first takes that lock, so that builds side by side never hold two routes at once (about 22 GB each for the slice).

## RTL freeze

The base revision's RTL is frozen at commit 5b3300f.
From here an RTL change needs a reason from a report, a review finding or a failing test.
Two changes have landed since.
The first, for the slice's worst sign-off path at b7831f0 (`bcast_valid` into a clock gate's enable): the query and index buffer is written a cycle after the voxel and the feature write register loads in every cycle (fa25c06, ecb93ec), with the same bench figures, coverage and mutant scores, and the buffer's hold rule in `doc/interface.rst`.
The second mends the apply handshake between the top's ring stop and its ingress, in both revisions (f88da89): a core reset of the minimum length just after the core's acknowledge let `ring_in_ready` rise while the core ran the apply again, so a queued shadow write reached the active configuration, and at power-on the core could run an apply of undefined shadow registers.
The ring now takes the apply as complete only when the core reports itself idle with the request seen low, and the core's request is held clear by the ring reset pin; the bench's new checks fail on the earlier RTL and pass on the mended one (`runs/apply_handshake.rst`).
Only top-level modules changed, so both signed-off slices stand; the base top is signed off on the mended RTL (above), and the top rows of the table below lead with that run; the final top is routed and through its ECO on it, and its sign-off still fails on setup and one pin's slew.

| item | slice | top |
|---|---|---|
| cells after synthesis | 59,346 | 49,612 |
| outline | 193.482 x 161.460 um (31,240 um2), 50.8% utilization at the floorplan | die 603.234 x 364.500 um (219,879 um2), channels 11.38 um, spine 40.5 um |
| after routing | 73.2% of the core with taps and fill (sign-off's figure), 73,975 placed cells | 63,404 cells placed beside the six slices (make signoff at b7831f0) |

## Targets

Figures come from the runs named in the last column, recorded in `runs/README.rst` and `runs/signoff.csv`.
Every figure that rests on the SRAMs' typical-only views, or at the top on the slice's views, is an estimate.
Unless the row says otherwise, the figures come from one `make signoff NUM_CORES=12 TOP_CORES=12 SIGNOFF_ARGS=--record` from a clean clone at commit b7831f0 with an empty HOME (both levels to GDS, both sign-off runs with `--record`, and the project's checks, in 4 hours 53 minutes on twelve threads; exit 2, because the checks below that miss fail).
Later changes (the slice's views with pin edge limits, the slice ECO's 45 ps margin and Vt step, the top's register groups, clock split and chains, the top grid, the RTL change that keeps slice ports off clock gate enables at fa25c06 and ecb93ec, the slice's clock tree without delay buffers, the top's ECO stage, and the slice's scan chains restitched by clock leaf with a density limit on the corner behind its spine pins) have been judged by trials only, each named in `runs/closure.rst`, `runs/top_ir.rst` and `runs/README.rst`; no `make signoff` has finished on them (the one at 49e1e00 was stopped in the slice's detailed route), so the table keeps the b7831f0 figures and gives the trial figures beside them where they exist.
The slice rows also give the slice's own sign-off run of a clean build at b579991 (the steps of `make signoff` one by one on fourteen threads, the slice's placement taken from the 49e1e00 build, whose stage stamps matched), and its rerun at 198f114 after the ECO's fixed Vt step, with the same figures; `runs/README.rst` names both ("base build in a clean clone").
The slice's figures equal those of the earlier run at 2ad19af, whose build reused the slice's stages through `finish`; the top's differ slightly from it, since its detailed route took another course (20,317 violations after the first pass, against 21,468).

The slice rows lead with the signed-off slice: a clean clone built at 18d1597 from synthesis through its route, ECO and abstract (`make slice-grt`, then `make slice-abstract`, on eight threads, 3 hours 5 minutes), then pulled to ac43970, whose changes before the sign-off were the ECO's hold round and records, where `make slice-abstract` reran only the ECO's Vt step and `signoff run signoff/vpp_slice.toml -j 6 --record` gave SIGNOFF PASS in 36 minutes (27 checks; the slice rows of `runs/signoff.csv`).
The same slice was rebuilt on a new machine from a clean clone at b0884a3 (`make slice-abstract NUM_CORES=8`, 1 hour 49 minutes with the final slice's stages beside it; the later commits up to 04efbc9 change no slice input) and signed off again without `--record`: SIGNOFF PASS (28 checks, lock not compared in that folder), setup +5.2 ps, hold +5.5 ps at FF, clk_core port skew 22.8 ps at SS, clock slew 53.5 ps, IR 0.74%, 82.9 mW (`runs/mended_top.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, slice | 0.909 ns at SS, setup slack 0 or better | signed-off slice (18d1597, ac43970): met, +5.5 ps (-3.7 ps on the routed database before the Vt step); final slice (38c7fa6, 1294421): met, +1.5 ps; clean build at 4610de7 with the ECO's Vt step alone (e5ef37f): met (slack check passes in its full sign-off; -4.3 ps on one endpoint on the routed database before the Vt step); earlier: -36.3 ps (29 endpoints, `bcast_valid` into a clock gate's enable behind two hold buffers); trial ECO with a 45 ps margin and a Vt step on the same routed slice: +9.1 ps; clean build at b579991: -49.3 ps (16 endpoints, `bcast_z[11]` into the matrix multiply), after an ECO route of every net that took the ECO's own reading from -17.9 to -158.3 ps before its Vt step | slice sign-off; trial in `runs/closure.rst` |
| hold, slice | 0 or better in every mode at SS and FF | signed-off slice: met, +4.8 ps at FF in both modes; final slice: met, +1.5 ps at FF in both modes; 4610de7 build: met (+4.6 ps at FF before the Vt step); earlier: -0.25 ps at FF on one endpoint, both modes; trial ECO: +0.6 ps; b579991: -23.5 ps at FF (21 endpoints, scan inputs in the hit queue) | slice sign-off; trial in `runs/closure.rst` |
| core clock, top | as for the slice | base top on the mended RTL, signed off (a23f7ed, and again at 3663227 with 2 ps of setup margin on paths into the slices): met, +0.3 ps (`voxel_x[10]` into the voxel entry registers); its routed database before the ECO -39.2 ps by the flow's report, its ECO route -36.9 ps before the Vt step. Earlier RTL: base top routed at 9da5fb9 on the signed-off slice's abstract, before its ECO: -33.5 ps (36 endpoints, weighted sum); its ECO's functional repair and window step on the slice's new views: -7.7 ps by the repair's own estimate, its route not finished; b7831f0: -30.7 ps (61 endpoints, weighted sum) | top sign-off (`runs/mended_top.rst`); earlier: full sign-off run of that database (not recorded); closure record, The routed top and the ECO's window step |
| hold, top | as for the slice | base top on the mended RTL, signed off: met, +1.4 ps at FF in both modes (`column_word[46]` into `u_slice_5`). Earlier RTL: 9da5fb9 top before its ECO: -12.3 ps at FF into `u_slice_0/bcast_query[8]` (272 endpoints; -24.7 ps on the slice's new views, as flat timing reads it); its ECO's estimate on the new views +0.3 ps with no port path short; b7831f0: -7.9 ps at FF, softmax reciprocal (79 endpoints); SS and TT met | as above |
| shift, top | setup and hold met at 100 MHz | signed-off base top: setup +0.614 ns, hold +1.4 ps; earlier: setup met (+0.703 ns), with both resets held released in shift; hold -7.9 ps at FF, as in func | top sign-off |
| port registers | within 30 ps (45 ps at 0.909 ns) of the mean clock arrival | signed-off base top: 37.4 ps at SS, none of 662 over; signed-off slice: 22.3 ps at SS, none of 921 over; slice at 4610de7: 22.4 ps, none over; earlier slice 42.3 ps (b579991: 53.7 ps, 5 of 921 over, on the tree without delay buffers); top routed at 9da5fb9 before its ECO: passes; b7831f0 top 71.2 ps (97 of 665 over) | both sign-off runs; 9da5fb9 top's full sign-off run |
| clock pin slew | 60 ps at TT | signed-off base top: 54.3 ps, none of 8,848 over; signed-off slice: 53.5 ps, none over; slice at 4610de7: 53.4 ps; top routed at 9da5fb9 before its ECO: 80.7 ps on 4 pins; top of the 198f114 clone before its ECO: 67.4 ps on 19 pins; earlier slice 68.3 ps on 8 pins (b579991: passes); top 180.6 ps on 87 pins (the ungated registers' leaves); first top build on grouped registers: 71.4 ps on 10 pins | both sign-off runs; top trial in `runs/closure.rst` |
| flat timing | setup and hold met in both modes at SS and FF | signed-off base top (3663227) with the base slice: met, func setup +0.4 ps at SS (boundary into the slices +4.4 ps), hold +7.1 ps at SS and +1.3 ps at FF, shift met: FLAT TIMING PASS. Earlier: the a23f7ed database, without the margin: func setup -1.0 ps at SS on one boundary path (`column_word[167]` into `u_slice_2/u_project.entry[2][115]`), which the top's sign-off read with +0.3 ps on the slice's views; 9da5fb9 top before its ECO with the signed-off slice: func setup -33.5 ps at SS (weighted sum), -3.0 ps into the slices; hold -24.8 ps at FF into the slices; shift met. 198f114 clone (top before its ECO, timing checks alone): func setup -127.4 ps at SS on the reset bound into `u_slice_0` (five hold buffers on the reset pin, gone with 4610de7's shift constraints, not yet rebuilt), -42.2 ps into the slices' boundary, hold -23.5 ps at FF inside the slices; shift met. make signoff at b7831f0: func: setup -105.3 ps at SS into the slices' boundary (-6.99 ns in all), hold -7.9 ps at FF (-5.1 ps into the slices' boundary); shift: setup and hold met at SS and FF. First top build on the pin-limited views: boundary setup -0.2 ps, hold -45.7 ps at FF into the slices, setup -60.4 ps inside the top | `make signoff-checks`; trial in `runs/closure.rst` |
| throughput | 4.0 core cycles a voxel at most | 4.0 | bench `test=workload` |
| latency | 52 core cycles at most | 49 | bench `test=workload` |
| frame time | 220 us at most | 218.16 us | top sign-off |
| slice outline | 1:1.2, 51% utilization on the base netlist | 193.5 x 161.5 um, 50.8% at the floorplan, 60.1% routed (plan's reading) | `flow/checks/targets.py` |
| die area | 31,240 um2 a slice, 219,880 um2 at the top, the outlines frozen with the RTL | 31,240 um2 and 219,879 um2 | both sign-off runs |
| top die | two mirrored rows of three, channels 12 um at most | 603.2 x 364.5 um, channels 11.38 um | `flow/checks/targets.py` |
| cells a slice | 120,000 at most (corrected size about 60,000; the requirements' estimate was 22,000) | 59,346 at LANES 4 | slice sign-off |
| cells at the top | 100,000 at most (corrected size about 50,000; the requirements' estimate was 16,000) | signed-off base top: 49,345 after synthesis (46,389 without buffers and ties); b7831f0: 49,612 | top sign-off |
| SLVT share, layers, channels | as the plan gives them | SLVT 17.3% slice, 8.5% top, 16.2% unit; layers M1 to M6 and M1 to M7; channels 11.38 um: pass | `flow/checks/targets.py` |
| IR drop | 3% a rail (1.0% slice, 2.0% top) | signed-off base top 1.55% VDD, 1.62% VSS, which sum with the signed-off slice to 2.29% and 2.33% (estimates); signed-off slice 0.74% VDD, 0.71% VSS; the routed top of the 198f114 clone on the new grid, sign-off's ir check alone: 1.56% VDD, 1.63% VSS, which sum with the slice to 2.30% and 2.34% (`runs/top_ir.rst`, Routed top on the new grid); make signoff at b7831f0: slice 0.71% VDD, 0.88% VSS; top 2.59% VDD, 2.43% VSS (both at slices' supply terminals; were 4.66% and 8.29%); sums 0.71 + 2.59% on VDD and 0.88 + 2.43% on VSS, over the 3%. The top's grid changed after this run: on the same databases sign-off's ir check reads 1.52% and 1.59% at the top and 0.68% and 0.86% in the slice (estimate, `runs/top_ir.rst`) | both sign-off runs, `flow/checks/targets.py` |
| clock across levels | insertion within 45 ps, port registers within 45 ps of the common mean | signed-off base top with the base slice: clk_core insertion at SS 573 ps at the top and 599 ps in the slices (FF 387 and 415 ps), port skew 41.9 ps at SS and 40.2 ps at FF, clk_ring passes: all pass; earlier, b7831f0: clk_core insertion at SS 652 ps at the top's registers and 701 ps in the slices (415 and 436 ps at FF, which passes); port skew 69.5 ps at SS and 59.4 ps at FF; clk_ring passes | `flow/checks/targets.py` |
| DRC and LVS | no violation | signed-off base top: DRC (258 rules, on 452 of 2,257 windows) and LVS pass, routing 0 opens and 0 shorts; signed-off slice: DRC and LVS pass; b7831f0: slice 0 and clean; top 0 and clean. b579991 slice: LVS missed 4 M2 wires in the GDS, and the routing check read about 7,300 corner spacing misses on a database written after an extraction that drops the router's patches; with the fixed `flow/vpp_slice/eco_vt.tcl` the same build passes routing, DRC and LVS in its full sign-off run at 198f114 | both sign-off runs |
| bench, mutants | bench passes; mutants 26 of 30 and 14 of 20 | 12 of 12 runs; 96.7% and 90% (slice), 96.7% and 100% (top, again in the signed-off base top's run) | both sign-off runs |
| coverage | 90% of lines and branches | 100% and 99.3% (slice), 99.2% and 98.6% (top) | both sign-off runs |
| gate-level runs | bench passes on the netlists from random starts | slice 24 of 24; top 24 of 24, each from four starts (signed-off base top too) | both sign-off runs |
| scan shift | every chain shifts a pattern | signed-off base top: 52 chains, 48,776 flops, pass; signed-off slice: 8 chains, 6,655 flops, pass; b7831f0: slice 8 chains, 6,655 flops; top 52 chains, 48,773 flops: both pass | `make scan-slice`, `make scan-top` |
| four-state reset run | no control output unknown after reset | pass | `make reset-x` |
| power | workload at TT | signed-off base top 513.4 mW the unit (estimate: the slices' share from their own run); signed-off slice 82.9 mW; b7831f0: 81.3 mW a slice, 503.4 mW the unit (estimates) | both sign-off runs |

## Status

Closed:
- the specification, interface note, constraints, integration and verification notes, and the review table (R1 to R14),
- the bit-exact reference model of both revisions, the self-checking top-level bench of twelve runs, and coverage in CI,
- the RTL of the base revision, frozen, with two changes after the freeze (no slice input port reaches a clock gate's enable; the apply handshake's mend for a minimum core reset and for power-on, in both revisions), and the final revision as `eco/final.patch`,
- the bench's checks of the apply handshake: an 8-cycle core reset at every core cycle of an apply with shadow writes of other values queued behind it, `ring_in_ready` rising once, the cleared or whole applied set afterwards, and no view before the first `APPLY` after power-on (also in the four-state run with the ring's request flop at 1); they fail on the RTL before the mend and pass on f88da89 in both revisions, with coverage 99.2% and 98.6% and mutants 29 of 30 and 20 of 20 (`runs/apply_handshake.rst`),
- the interface note's statements of what the ports show around resets, applies, the ring and the latency bound, each measured by simulation on the mended RTL, and the specification's derivation of the minimum reset lengths across the apply handshake (Resets),
- SDC for the `func` and `shift` modes at both levels,
- `vpp_slice` of the base revision: SIGNOFF PASS (27 checks, setup +5.5 ps, hold +4.8 ps, port skew 22.3 ps, clock slew 53.5 ps, IR 0.74% and 0.71%, DRC and LVS clean) from a clean clone built at 18d1597 and signed off at ac43970 with `--record`; its steps are those of `make signoff` one by one, with the ECO's Vt step alone on the routed database,
- `make signoff` in one piece from a clean clone at b7831f0: both levels to GDS, both full `signoff run`s, the scan shift runs, the four-state reset run, flat timing and the target checks,
- at the top: DRC, LVS, the macro views, the crossings and the gate-level runs, and the shift mode's setup; the top's IR drop on the new grid (1.56% and 1.63%, sign-off's ir check on the routed 198f114 top); flat timing of the `shift` mode,
- the final revision's floorplan, taken from the base's database, its placement, and its sign-off configurations, whose bench, coverage and mutants pass,
- `vpp_slice` of the final revision: SIGNOFF PASS (28 checks, setup and hold +1.5 ps, port skew 19.0 ps, clock slew 52.7 ps, IR 0.64% and 0.75%, 83.3 mW, plan utilization 61.6%, frozen outline, ports and pins) from a clean clone built at 38c7fa6 (global route, route, the full ECO with a route of every net) with its Vt step, finish and abstract at 1294421, signed off with `--record` (the `vpp_slice_final` rows of `runs/signoff.csv`; `runs/closure.rst`, The final slice at 38c7fa6),
- the slices' timing views read the boundary as flat timing does: the derates that `write_timing_model` leaves out are added to every arc, and each setup and hold arc is a table over the clock and data pins' edges; on the routed 9da5fb9 top the top's reading agrees with flat timing within 0.1 ps on hold and 1.4 ps on setup on the boundary paths compared (`runs/closure.rst`, The slice views: derates and edges),
- the slice port budgets derived from flat path figures (`doc/constraints.rst`, Port budgets), with the split that they give for a next revision,
- `vpp_top` of the base revision on the mended RTL: SIGNOFF PASS (29 checks: setup +0.3 ps, hold +1.4 ps, port skew 37.4 ps, clock slew 54.3 ps, IR 1.55% and 1.62%, DRC, LVS, routing, 24 gate-level runs, 513.4 mW as an estimate, the base slice's own run for `levels`) with `--record`, in a clone at 3663227 over a routed top from a clean clone at 626e247; its ECO route on the routed guides (36264df) and its Vt step with each setup path on its own, a last round cell by cell and 2 ps of setup margin on paths into the slices (b33d9cb, a23f7ed, 3663227); `make scan-top` and flat timing pass on it (func setup +0.4 ps, boundary +4.4 ps, hold +1.3 ps at FF); at 2a2c820 and again at 5785ca1 the flow rebuilds the same database byte for byte (`runs/mended_top.rst`),
- the cross-level targets on the signed-off base top and base slice (`flow/checks/targets.py` in `make signoff-checks`): clk_core insertion 573 and 599 ps at SS, port skew across levels 41.9 ps at SS and 40.2 ps at FF, IR 0.74 + 1.55% and 0.71 + 1.62%, SLVT 15.7% of the unit, channels and layers: TARGETS PASS.

Open, each listed in `signoff/pending` with its best figure:
- the final revision's top on the mended RTL: routed to 0 violations, then its ECO, whose new spare step (e10f129, 39079d0) takes hold buffers off port paths that miss setup on the routed extraction and sizes up drivers of slice pins over their slew limit, after which the ECO route and Vt step run again; its last sign-off run (c43fb58) fails on two checks: setup -3.15 ps at SS on 28 voxel port paths, which the ECO's own reading put at -0.1 ps because with both corners loaded it counts the port budgets from another reference register than sign-off's per-corner pick, and one slice pin at 100.6 ps against its 100 ps slew limit; its 28 other checks pass, DRC, LVS and IR (1.62%) among them, and `make scan-top` passes on it, while flat timing misses by 3.6 ps on the same paths and the cross-level port skew at FF reads 49.5 ps against 45 ps (`runs/final_layout.rst`, The final top's ECO). Next: the ECO's port budgets from each corner's own reference, a larger slew margin, one more ECO route and sign-off,
- the port budgets are derived from the flat paths (`doc/constraints.rst`, Port budgets) and stay as signed off; the inputs' minimum delay of 0 is not one that the top guarantees at FF (up to 37.7 ps early),
- one mutant survivor of the final revision's own draw (29 of 30 caught since dfc4a31), shown equivalent at the top's ports in the verification plan (Surviving mutants),
- the time of `make signoff`: the slice from synthesis through its ECO and abstract took 3 hours 5 minutes on eight threads at 18d1597 (global route 35 minutes, detailed route 1 hour 30 minutes, 22.3 GB); the top's detailed route took 3 hours 7 minutes at 9da5fb9 with M2 and M3 held freer in the global route (3 hours 30 minutes at 198f114; `runs/closure.rst`, The top's global route with layer adjustments) and 1 hour on fourteen threads at 626e247 (2 hours 1 minute on five for the final top); the top's ECO route of every net on the routed guides took 1 hour 12 minutes on ten (36264df), the final top's second ECO route 56 minutes to 1 hour 5 minutes on ten, and a top's sign-off run 42 to 45 minutes on eight to ten threads, most of it in the DRC deck; so a build of both levels and both revisions, which `make signoff` now runs, does not yet fit in six hours,
- the carry-over record from base to final: written for the slice (`runs/carry_over.rst`: stages reused and changed, and the two signed-off slices side by side); the top's columns wait for a signed-off final top,
- the hand-off views: both slices' views are written with the derates and edge tables, and the signed-off base top's views by `make views-base-top` at 2a2c820 (`runs/views.rst`); the final top's wait for its sign-off; and release 1.0, which waits for a `make signoff` of both revisions (the target now builds and signs off both),

The clock latency (about 650 to 735 ps at SS) costs about 100 ps of derate on every port path, since sign-off gives port paths no reconvergence credit; `runs/closure.rst` gives the figures. The slice's tree is built without delay buffers (mean register arrival 260.6 ps at SS in its signed-off run), and at the top the same recipe took 62 ps off the mean but spread the FF arrivals by 23 ps more and worsened hold into the ingress, so it was not taken (top trials in `runs/closure.rst`). The top's port stage now has its root buffer (1cf400a, 74 ps earlier at the tree stage); the root delay that the far slices' chains still call for (two buffers, 103 ps at SS) is the next part to go.

The figures in this file come from the runs named in the table, at the commits given there; `runs/README.rst` lists every run.
