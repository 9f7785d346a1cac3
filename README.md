# Wallaby-VPP

Wallaby-VPP is the voxel projection and view-fusion unit of a camera-lidar SoC.
It takes lidar voxels on a 180-bit valid/ready stream, projects each one into six cameras, samples each camera's feature map where the voxel lands, scores every view against the voxel's lidar query and returns one 147-bit fused feature vector per voxel.
It is built in ASAP7 for a 1.1 GHz core clock as two levels: `vpp_slice`, one hardened camera slice with eight 256x128 feature SRAMs and a 64x256 hit-list SRAM, placed six times, and `vpp_top`, which holds the voxel input, the broadcast spine, the view FIFO, the softmax and the weighted sum.

![vpp_slice after routing and fill](runs/pictures/vpp_slice_route.png)

The specification is in doc/ (reStructuredText): `doc/specification.rst` (the plan, with floorplan and clocking), `doc/interface.rst` (ports, registers and arithmetic), `doc/constraints.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.
Nothing is signed off yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` is signed off.
It also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default /opt/orfs/flow), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3, GNU make and patch.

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

`make signoff` builds both levels from a clean checkout to GDS (the slice through its ECO stage), runs `signoff run` at each level and then the project's own checks: `make reset-x`, `make scan-slice` and `make scan-top` (scan shift through every chain), and `make signoff-checks` (flat timing of the unit in OpenSTA and the targets that sign-off does not measure).
Other targets: `make slice-route`, `make slice-eco`, `make slice-abstract` (the slice's LEF, Liberty at SS, TT and FF, netlist, SPEF and GDS), `make top-gds`, `make slice-synth-final` (the final revision, built from a copy with `eco/final.patch` applied), `make slice-image`, `make top-image`.
`build/` holds every result, and each stage reruns when the content of its inputs changes.

## RTL freeze

The base revision's RTL is frozen at commit 5b3300f.
From here an RTL change needs a reason from a report, a review finding or a failing test.

| item | slice | top |
|---|---|---|
| cells after synthesis | 59,346 | 49,618 |
| outline | 193.482 x 161.460 um (31,240 um2), 50.9% utilization at the floorplan | die 603.234 x 364.500 um (219,879 um2), channels 11.38 um, spine 40.5 um |
| after routing | 72.8% of the core with taps and fill (sign-off's figure), 72,701 placed cells | not routed yet |

## Targets

Figures come from the runs named in the last column, recorded in `runs/README.rst` and `runs/signoff.csv`.
Every figure that rests on the SRAMs' typical-only views, or at the top on the slice's views, is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slice | 0.909 ns at SS, setup slack 0 or better | -29.7 ps (30 endpoints, port paths into `u_matrix_mac`) | slice sign-off, b7a675d |
| hold, slice | 0 or better in every mode at SS and FF | func +6.1 ps at FF; shift -45.8 ps (`rst_core_n` into its synchronizer) | slice sign-off, b7a675d |
| core clock, top | as for the slice | -45.7 ps at global route; detailed route stopped in its second pass | top flow on the routed slice's views, be2db8e |
| port registers, slice | within 30 ps (45 ps at 0.909 ns) of the mean clock arrival | 24 ps | slice sign-off, b7a675d |
| clock pin slew | 60 ps at TT | 80.2 ps on 18 slice pins | slice sign-off, b7a675d |
| throughput | 4.0 core cycles a voxel at most | 4.0 | bench `test=workload` |
| latency | 52 core cycles at most | 49 | bench `test=workload` |
| frame time | 220 us at most | 218 us (4.0 x 60,000 x 0.909 ns) | from the bench figure |
| slice outline | 1:1.2, 51% utilization on the base netlist | 193.5 x 161.5 um, 50.8% at the floorplan (`check_floorplan.py`), 52.3% after placement | `make slice-place`, 1fa106b |
| top die | two mirrored rows of three, channels 12 um at most | 603.2 x 364.5 um, channels 11.38 um | top floorplan, be2db8e |
| cells a slice | estimate 22,000 | 59,346 at LANES 4 | slice synthesis, 1fa106b |
| cells at the top | estimate 16,000 | 49,618 | top synthesis, be2db8e |
| SLVT share | 28% of cells at most | slice 16.9% routed, top 7.6% placed | `flow/checks/targets.py` |
| layers | slice M1 to M6, top M1 to M7 | slice wires on M2 to M6 | slice sign-off, b7a675d |
| IR drop | 3% a rail (1.0% slice, 2.0% top) | slice 0.77% VDD, 0.74% VSS, fed at the top's M7 crossings; top not run | slice sign-off, b7a675d |
| DRC and LVS | no violation | slice 0 violations, LVS clean | slice sign-off, b7a675d |
| bench, mutants | bench passes; mutants 26 of 30 and 14 of 20 | 12 of 12 runs; 96.7% and 90% | slice sign-off, b7a675d |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | slice sign-off, b7a675d |
| gate-level runs | bench passes on the netlists from random starts | failed from every random start (bench fault, fixed after the run) | slice sign-off, b7a675d |
| power | workload at TT | 81.1 mW a slice, 58.1 mW in its SRAMs (estimate) | slice sign-off, b7a675d |

## Status

Closed:
- the specification, interface note, constraints, integration and verification notes, and the review table (R1 to R14),
- the bit-exact reference model of both revisions, the self-checking top-level bench of twelve runs, and coverage in CI,
- the RTL of the base revision, frozen, and the final revision as `eco/final.patch`,
- SDC for the `func` and `shift` modes at both levels,
- the slice routed to GDS with its views, and its full `signoff run`,
- scan chains at both levels, the four-state reset run and the scan shift simulation,
- flat timing and the target checks as scripts in `make signoff`.

Open, each listed in `signoff/pending`:
- the slice's last misses (setup on port paths, hold in the shift mode, clock gate test-enable slew, scan output buffers), for which `make slice-eco` is written and was run, and the clock pin slew of one gated branch,
- the top's detailed route, finish, full `signoff run` and its timing closure,
- flat timing and the targets that need the routed top,
- cell counts well above the estimates, and the top above the size check's bar,
- one mutant survivor that only the final revision can show,
- the locked cells setting, which is twice the requirements' estimate,
- the final revision's layout.

The figures in this file come from the runs named in the table, at the commits given there.
