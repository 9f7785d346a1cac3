# Wallaby-VPP

Wallaby-VPP is the voxel projection and view-fusion unit of a camera-lidar SoC.
It takes lidar voxels on a 180-bit valid/ready stream, projects each one into six cameras, samples each camera's feature map where the voxel lands, scores every view against the voxel's lidar query and returns one 147-bit fused feature vector per voxel.
It is built in ASAP7 for a 1.1 GHz core clock as two levels: `vpp_slice`, one hardened camera slice with eight 256x128 feature SRAMs and a 64x256 hit-list SRAM, placed six times, and `vpp_top`, which holds the voxel input, the broadcast spine, the view FIFO, the softmax and the weighted sum.

![vpp_top after placement](runs/pictures/vpp_top_place.png)

The specification is in doc/ (reStructuredText): `doc/specification.rst` (the plan, with floorplan and clocking), `doc/interface.rst` (ports, registers and arithmetic), `doc/constraints.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` is signed off.
It also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default /opt/orfs/flow), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, KLayout with its Python module, Python 3, GNU make and patch.

## Test command

```
.ci/run
```

It installs the Debian packages it calls and runs `make ci`:

- `signoff lock`, then `signoff run signoff/vpp_top.toml --only lock,design,bench,mutants` and the slice's `--only lock,design,bench`,
- the slice flow through placement (`make slice-place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `flow/check_floorplan.py` on the placed slice (utilization, keep-outs, pin sides, macro orientation, scan flops and chains, routing layers),
- `signoff run --early` on the placed slice and on the top's synthesized netlist.

Other targets: `make slice-synth`, `make slice-place`, `make top-synth`, `make top-place`, `make slice-synth-final` (the final revision, built from a copy with `eco/final.patch` applied), `make slice-image`, `make top-image`.
`build/` holds every result, and each stage reruns when the content of its inputs changes.

## Targets

Figures come from the runs named in the last column, recorded in `runs/README.rst`.
Placement figures are read with ideal clocks at SS, 5% derate and 27 ps setup uncertainty, with the SRAMs' typical-only views derated by 10%, so they are estimates.
The top's figures also rest on slice views written from the placed slice.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slice | 0.909 ns at SS; WNS no worse than -45 ps at placement | WNS -37.5 ps, TNS -0.89 ns | `.ci/run` on clean clones at 4efd29f and 94a372c |
| core clock, top | as above | WNS -40.6 ps, TNS -0.09 ns | top placement `split_add`, c601128 |
| hold at FF | met after the clock tree | not run (no clock tree yet) | |
| throughput | 4.0 core cycles a voxel at most | 4.0 | bench `test=workload`, e3a1ea6 |
| latency | 52 core cycles at most | 49 | bench `test=workload`, e3a1ea6 |
| frame time | 220 us at most | 218 us (4.0 x 60,000 x 0.909 ns) | from the bench figure |
| slice outline | 1:1.2, 51% utilization on the base netlist | 190.0 x 158.5 um, 51.0% at the floorplan, 55.7% after placement | `.ci/run` on a clean clone at 94a372c |
| top die | two mirrored rows of three, channels 12 um at most | 591.4 x 358.3 um, channels 10.6 um, spine 40.2 um | top placement `split_add` |
| cells a slice | estimate 22,000 | 53,492 at LANES 4 | slice synthesis, 8fc2f68 |
| cells at the top | estimate 16,000 | 49,210 | top placement `split_add` |
| SLVT share | 28% of cells at most | slice 19.2% after placement; top not measured | slice placement |
| layers | slice M1 to M6, top M1 to M7 | set in the flows; routing not run | |
| IR drop | 3% a rail (1.0% slice, 2.0% top) | not run | |
| bench and mutants | bench passes; mutants caught 26 of 30 and 14 of 20 | 12 of 12 runs pass; 29 of 30 and 20 of 20 | `make ci-function` on a clean clone at e0d9400 |
| coverage (from RTL freeze) | 90% of lines and branches | 99.2% lines, 98.6% branches | `signoff --only lock,design,bench,coverage,mutants`, e3a1ea6 |
| early sign-off | lock, sdc, constrained, exceptions, taps | SIGNOFF PARTIAL with every judged check passing at both levels | `.ci/run` on a clean clone at 94a372c |

## Status

The base revision is specified, written, simulated and placed at both levels.

Closed:
- the specification, interface note, constraints, integration and verification notes, and the review table (R1 to R14),
- the bit-exact reference model of both revisions and the self-checking top-level bench of twelve runs,
- the RTL of the base revision, and the final revision as `eco/final.patch` (the bench passes on both; the final is synthesized but not placed),
- SDC for the `func` and `shift` modes at both levels,
- both levels placed at 1.1 GHz within 45 ps of the period at SS, with scan flops, clock gates, 5% derate and 27 ps uncertainty,
- the choice of `LANES` (4) with the cell counts of 2, 3 and 4 lanes (`runs/lanes.rst`).

Open, each listed in `signoff/pending`:
- clock trees, routing, GDS, the hand-off views and the full `signoff run` at both levels, so nothing is signed off yet,
- the slice's trial clock tree, which fell to -108.9 ps of setup,
- scan chains of the top's own flops, and the four-state reset run and scan shift simulation,
- cell counts well above the estimates at both levels, and the top above the size check's bar,
- one mutant survivor that only the final revision can show (the others are caught, shown equivalent or argued unobservable at the ports in `doc/verification.rst`),
- the locked cells setting, which is twice the requirements' estimate.

The figures in this file come from `.ci/run` on clean clones at commits 4efd29f and 94a372c (slice, 42 and 46 minutes with an empty HOME), `make top-place` at commit c601128 (top), `make ci-function` on a clean clone at e0d9400 (bench and mutants) and a coverage run at e3a1ea6.
Later commits change only the bench's vectors, documents and this file.
