include = "signoff/vpp_slice.limits.toml"
design = "designs/vpp_slice_final.json"

# The final revision's sources are the patched copy that make final-source
# writes, and its layout is the frozen-floorplan build of flow/final.mk.
[files]
synth = "build/slice/final/results/asap7/vpp_slice/base/1_2_yosys.v"
odb = "build/slice/final/results/asap7/vpp_slice/eco/6_final.odb"
gds = "build/slice/final/results/asap7/vpp_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/final/src/constraints/vpp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/src/constraints/vpp_slice_shift.sdc"]

# The final is placed in the base's floorplan database, so its outline, ports
# and pins must still be the base's. No keep item covers the macros alone, so
# their placement is held by flow/check_floorplan.py (make check-final).
[frozen]
start = "build/slice/base/results/asap7/vpp_slice/base/2_floorplan.odb"
keep = ["outline", "ports", "pins", "pin_order"]

# The bench reads REVISION 1 from the final and checks it against the model's
# final vectors.
[[goal]]
figure = "bench_cycles_per_voxel"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 52

# Utilization as the plan reads it: cells and taps over the rows, which are the
# core less the macros and their halos. The taps (133.55 um2) and the rows
# (15,828.88 um2) are those of the base floorplan. The bound is the routability
# ceiling that flow/checks/targets.py holds the routed base to.
[[goal]]
figure = "plan_utilization_pct"
value = "100 * (cell_area_um2 + 133.55) / 15828.88"
max = 70

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["hit_valid", "hit_view", "full_flag"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The slice is fed only where the top's M7 straps cross its M6 straps, which
# is the same for all six slices. The points come from make slice-power-sources.
[power]
sources.VDD = [
  ["M6", 5.392, 1.977],
  ["M6", 5.392, 7.377],
  ["M6", 5.392, 12.777],
  ["M6", 5.392, 18.177],
  ["M6", 5.392, 23.577],
  ["M6", 5.392, 28.977],
  ["M6", 5.392, 34.377],
  ["M6", 5.392, 39.777],
  ["M6", 5.392, 45.177],
  ["M6", 5.392, 50.577],
  ["M6", 5.392, 55.977],
  ["M6", 5.392, 61.377],
  ["M6", 5.392, 66.777],
  ["M6", 5.392, 72.177],
  ["M6", 5.392, 77.577],
  ["M6", 5.392, 82.977],
  ["M6", 5.392, 88.377],
  ["M6", 5.392, 93.777],
  ["M6", 5.392, 99.177],
  ["M6", 5.392, 104.577],
  ["M6", 5.392, 109.977],
  ["M6", 5.392, 115.377],
  ["M6", 5.392, 120.777],
  ["M6", 5.392, 126.177],
  ["M6", 5.392, 131.577],
  ["M6", 5.392, 136.977],
  ["M6", 5.392, 142.377],
  ["M6", 5.392, 147.777],
  ["M6", 5.392, 153.177],
  ["M6", 5.392, 158.577],
  ["M6", 14.704, 1.977],
  ["M6", 14.704, 7.377],
  ["M6", 14.704, 12.777],
  ["M6", 14.704, 18.177],
  ["M6", 14.704, 23.577],
  ["M6", 14.704, 28.977],
  ["M6", 14.704, 34.377],
  ["M6", 14.704, 39.777],
  ["M6", 14.704, 45.177],
  ["M6", 14.704, 50.577],
  ["M6", 14.704, 55.977],
  ["M6", 14.704, 61.377],
  ["M6", 14.704, 66.777],
  ["M6", 14.704, 72.177],
  ["M6", 14.704, 77.577],
  ["M6", 14.704, 82.977],
  ["M6", 14.704, 88.377],
  ["M6", 14.704, 93.777],
  ["M6", 14.704, 99.177],
  ["M6", 14.704, 104.577],
  ["M6", 14.704, 109.977],
  ["M6", 14.704, 115.377],
  ["M6", 14.704, 120.777],
  ["M6", 14.704, 126.177],
  ["M6", 14.704, 131.577],
  ["M6", 14.704, 136.977],
  ["M6", 14.704, 142.377],
  ["M6", 14.704, 147.777],
  ["M6", 14.704, 153.177],
  ["M6", 14.704, 158.577],
  ["M6", 24.016, 1.977],
  ["M6", 24.016, 7.377],
  ["M6", 24.016, 12.777],
  ["M6", 24.016, 18.177],
  ["M6", 24.016, 23.577],
  ["M6", 24.016, 28.977],
  ["M6", 24.016, 34.377],
  ["M6", 24.016, 39.777],
  ["M6", 24.016, 45.177],
  ["M6", 24.016, 50.577],
  ["M6", 24.016, 55.977],
  ["M6", 24.016, 61.377],
  ["M6", 24.016, 66.777],
  ["M6", 24.016, 72.177],
  ["M6", 24.016, 77.577],
  ["M6", 24.016, 82.977],
  ["M6", 24.016, 88.377],
  ["M6", 24.016, 93.777],
  ["M6", 24.016, 99.177],
  ["M6", 24.016, 104.577],
  ["M6", 24.016, 109.977],
  ["M6", 24.016, 115.377],
  ["M6", 24.016, 120.777],
  ["M6", 24.016, 126.177],
  ["M6", 24.016, 131.577],
  ["M6", 24.016, 136.977],
  ["M6", 24.016, 142.377],
  ["M6", 24.016, 147.777],
  ["M6", 24.016, 153.177],
  ["M6", 24.016, 158.577],
  ["M6", 33.328, 1.977],
  ["M6", 33.328, 7.377],
  ["M6", 33.328, 12.777],
  ["M6", 33.328, 18.177],
  ["M6", 33.328, 23.577],
  ["M6", 33.328, 28.977],
  ["M6", 33.328, 34.377],
  ["M6", 33.328, 39.777],
  ["M6", 33.328, 45.177],
  ["M6", 33.328, 50.577],
  ["M6", 33.328, 55.977],
  ["M6", 33.328, 61.377],
  ["M6", 33.328, 66.777],
  ["M6", 33.328, 72.177],
  ["M6", 33.328, 77.577],
  ["M6", 33.328, 82.977],
  ["M6", 33.328, 88.377],
  ["M6", 33.328, 93.777],
  ["M6", 33.328, 99.177],
  ["M6", 33.328, 104.577],
  ["M6", 33.328, 109.977],
  ["M6", 33.328, 115.377],
  ["M6", 33.328, 120.777],
  ["M6", 33.328, 126.177],
  ["M6", 33.328, 131.577],
  ["M6", 33.328, 136.977],
  ["M6", 33.328, 142.377],
  ["M6", 33.328, 147.777],
  ["M6", 33.328, 153.177],
  ["M6", 33.328, 158.577],
  ["M6", 42.640, 1.977],
  ["M6", 42.640, 7.377],
  ["M6", 42.640, 12.777],
  ["M6", 42.640, 18.177],
  ["M6", 42.640, 23.577],
  ["M6", 42.640, 28.977],
  ["M6", 42.640, 34.377],
  ["M6", 42.640, 39.777],
  ["M6", 42.640, 45.177],
  ["M6", 42.640, 50.577],
  ["M6", 42.640, 55.977],
  ["M6", 42.640, 61.377],
  ["M6", 42.640, 66.777],
  ["M6", 42.640, 72.177],
  ["M6", 42.640, 77.577],
  ["M6", 42.640, 82.977],
  ["M6", 42.640, 88.377],
  ["M6", 42.640, 93.777],
  ["M6", 42.640, 99.177],
  ["M6", 42.640, 104.577],
  ["M6", 42.640, 109.977],
  ["M6", 42.640, 115.377],
  ["M6", 42.640, 120.777],
  ["M6", 42.640, 126.177],
  ["M6", 42.640, 131.577],
  ["M6", 42.640, 136.977],
  ["M6", 42.640, 142.377],
  ["M6", 42.640, 147.777],
  ["M6", 42.640, 153.177],
  ["M6", 42.640, 158.577],
  ["M6", 51.952, 1.977],
  ["M6", 51.952, 7.377],
  ["M6", 51.952, 12.777],
  ["M6", 51.952, 18.177],
  ["M6", 51.952, 23.577],
  ["M6", 51.952, 28.977],
  ["M6", 51.952, 34.377],
  ["M6", 51.952, 39.777],
  ["M6", 51.952, 45.177],
  ["M6", 51.952, 50.577],
  ["M6", 51.952, 55.977],
  ["M6", 51.952, 61.377],
  ["M6", 51.952, 66.777],
  ["M6", 51.952, 72.177],
  ["M6", 51.952, 77.577],
  ["M6", 51.952, 82.977],
  ["M6", 51.952, 88.377],
  ["M6", 51.952, 93.777],
  ["M6", 51.952, 99.177],
  ["M6", 51.952, 104.577],
  ["M6", 51.952, 109.977],
  ["M6", 51.952, 115.377],
  ["M6", 51.952, 120.777],
  ["M6", 51.952, 126.177],
  ["M6", 51.952, 131.577],
  ["M6", 51.952, 136.977],
  ["M6", 51.952, 142.377],
  ["M6", 51.952, 147.777],
  ["M6", 51.952, 153.177],
  ["M6", 51.952, 158.577],
  ["M6", 61.264, 1.977],
  ["M6", 61.264, 7.377],
  ["M6", 61.264, 12.777],
  ["M6", 61.264, 18.177],
  ["M6", 61.264, 23.577],
  ["M6", 61.264, 28.977],
  ["M6", 61.264, 34.377],
  ["M6", 61.264, 39.777],
  ["M6", 61.264, 45.177],
  ["M6", 61.264, 50.577],
  ["M6", 61.264, 55.977],
  ["M6", 61.264, 61.377],
  ["M6", 61.264, 66.777],
  ["M6", 61.264, 72.177],
  ["M6", 61.264, 77.577],
  ["M6", 61.264, 82.977],
  ["M6", 61.264, 88.377],
  ["M6", 61.264, 93.777],
  ["M6", 61.264, 99.177],
  ["M6", 61.264, 104.577],
  ["M6", 61.264, 109.977],
  ["M6", 61.264, 115.377],
  ["M6", 61.264, 120.777],
  ["M6", 61.264, 126.177],
  ["M6", 61.264, 131.577],
  ["M6", 61.264, 136.977],
  ["M6", 61.264, 142.377],
  ["M6", 61.264, 147.777],
  ["M6", 61.264, 153.177],
  ["M6", 61.264, 158.577],
  ["M6", 70.576, 1.977],
  ["M6", 70.576, 7.377],
  ["M6", 70.576, 12.777],
  ["M6", 70.576, 18.177],
  ["M6", 70.576, 23.577],
  ["M6", 70.576, 28.977],
  ["M6", 70.576, 34.377],
  ["M6", 70.576, 39.777],
  ["M6", 70.576, 45.177],
  ["M6", 70.576, 50.577],
  ["M6", 70.576, 55.977],
  ["M6", 70.576, 61.377],
  ["M6", 70.576, 66.777],
  ["M6", 70.576, 72.177],
  ["M6", 70.576, 77.577],
  ["M6", 70.576, 82.977],
  ["M6", 70.576, 88.377],
  ["M6", 70.576, 93.777],
  ["M6", 70.576, 99.177],
  ["M6", 70.576, 104.577],
  ["M6", 70.576, 109.977],
  ["M6", 70.576, 115.377],
  ["M6", 70.576, 120.777],
  ["M6", 70.576, 126.177],
  ["M6", 70.576, 131.577],
  ["M6", 70.576, 136.977],
  ["M6", 70.576, 142.377],
  ["M6", 70.576, 147.777],
  ["M6", 70.576, 153.177],
  ["M6", 70.576, 158.577],
  ["M6", 79.888, 1.977],
  ["M6", 79.888, 7.377],
  ["M6", 79.888, 12.777],
  ["M6", 79.888, 18.177],
  ["M6", 79.888, 23.577],
  ["M6", 79.888, 28.977],
  ["M6", 79.888, 34.377],
  ["M6", 79.888, 39.777],
  ["M6", 79.888, 45.177],
  ["M6", 79.888, 50.577],
  ["M6", 79.888, 55.977],
  ["M6", 79.888, 61.377],
  ["M6", 79.888, 66.777],
  ["M6", 79.888, 72.177],
  ["M6", 79.888, 77.577],
  ["M6", 79.888, 82.977],
  ["M6", 79.888, 88.377],
  ["M6", 79.888, 93.777],
  ["M6", 79.888, 99.177],
  ["M6", 79.888, 104.577],
  ["M6", 79.888, 109.977],
  ["M6", 79.888, 115.377],
  ["M6", 79.888, 120.777],
  ["M6", 79.888, 126.177],
  ["M6", 79.888, 131.577],
  ["M6", 79.888, 136.977],
  ["M6", 79.888, 142.377],
  ["M6", 79.888, 147.777],
  ["M6", 79.888, 153.177],
  ["M6", 79.888, 158.577],
  ["M6", 89.200, 1.977],
  ["M6", 89.200, 7.377],
  ["M6", 89.200, 12.777],
  ["M6", 89.200, 18.177],
  ["M6", 89.200, 23.577],
  ["M6", 89.200, 28.977],
  ["M6", 89.200, 34.377],
  ["M6", 89.200, 39.777],
  ["M6", 89.200, 45.177],
  ["M6", 89.200, 50.577],
  ["M6", 89.200, 55.977],
  ["M6", 89.200, 61.377],
  ["M6", 89.200, 66.777],
  ["M6", 89.200, 72.177],
  ["M6", 89.200, 77.577],
  ["M6", 89.200, 82.977],
  ["M6", 89.200, 88.377],
  ["M6", 89.200, 93.777],
  ["M6", 89.200, 99.177],
  ["M6", 89.200, 104.577],
  ["M6", 89.200, 109.977],
  ["M6", 89.200, 115.377],
  ["M6", 89.200, 120.777],
  ["M6", 89.200, 126.177],
  ["M6", 89.200, 131.577],
  ["M6", 89.200, 136.977],
  ["M6", 89.200, 142.377],
  ["M6", 89.200, 147.777],
  ["M6", 89.200, 153.177],
  ["M6", 89.200, 158.577],
  ["M6", 98.512, 1.977],
  ["M6", 98.512, 7.377],
  ["M6", 98.512, 12.777],
  ["M6", 98.512, 18.177],
  ["M6", 98.512, 23.577],
  ["M6", 98.512, 28.977],
  ["M6", 98.512, 34.377],
  ["M6", 98.512, 39.777],
  ["M6", 98.512, 45.177],
  ["M6", 98.512, 50.577],
  ["M6", 98.512, 55.977],
  ["M6", 98.512, 61.377],
  ["M6", 98.512, 66.777],
  ["M6", 98.512, 72.177],
  ["M6", 98.512, 77.577],
  ["M6", 98.512, 82.977],
  ["M6", 98.512, 88.377],
  ["M6", 98.512, 93.777],
  ["M6", 98.512, 99.177],
  ["M6", 98.512, 104.577],
  ["M6", 98.512, 109.977],
  ["M6", 98.512, 115.377],
  ["M6", 98.512, 120.777],
  ["M6", 98.512, 126.177],
  ["M6", 98.512, 131.577],
  ["M6", 98.512, 136.977],
  ["M6", 98.512, 142.377],
  ["M6", 98.512, 147.777],
  ["M6", 98.512, 153.177],
  ["M6", 98.512, 158.577],
  ["M6", 107.824, 1.977],
  ["M6", 107.824, 7.377],
  ["M6", 107.824, 12.777],
  ["M6", 107.824, 18.177],
  ["M6", 107.824, 23.577],
  ["M6", 107.824, 28.977],
  ["M6", 107.824, 34.377],
  ["M6", 107.824, 39.777],
  ["M6", 107.824, 45.177],
  ["M6", 107.824, 50.577],
  ["M6", 107.824, 55.977],
  ["M6", 107.824, 61.377],
  ["M6", 107.824, 66.777],
  ["M6", 107.824, 72.177],
  ["M6", 107.824, 77.577],
  ["M6", 107.824, 82.977],
  ["M6", 107.824, 88.377],
  ["M6", 107.824, 93.777],
  ["M6", 107.824, 99.177],
  ["M6", 107.824, 104.577],
  ["M6", 107.824, 109.977],
  ["M6", 107.824, 115.377],
  ["M6", 107.824, 120.777],
  ["M6", 107.824, 126.177],
  ["M6", 107.824, 131.577],
  ["M6", 107.824, 136.977],
  ["M6", 107.824, 142.377],
  ["M6", 107.824, 147.777],
  ["M6", 107.824, 153.177],
  ["M6", 107.824, 158.577],
  ["M6", 117.136, 1.977],
  ["M6", 117.136, 7.377],
  ["M6", 117.136, 12.777],
  ["M6", 117.136, 18.177],
  ["M6", 117.136, 23.577],
  ["M6", 117.136, 28.977],
  ["M6", 117.136, 34.377],
  ["M6", 117.136, 39.777],
  ["M6", 117.136, 45.177],
  ["M6", 117.136, 50.577],
  ["M6", 117.136, 55.977],
  ["M6", 117.136, 61.377],
  ["M6", 117.136, 66.777],
  ["M6", 117.136, 72.177],
  ["M6", 117.136, 77.577],
  ["M6", 117.136, 82.977],
  ["M6", 117.136, 88.377],
  ["M6", 117.136, 93.777],
  ["M6", 117.136, 99.177],
  ["M6", 117.136, 104.577],
  ["M6", 117.136, 109.977],
  ["M6", 117.136, 115.377],
  ["M6", 117.136, 120.777],
  ["M6", 117.136, 126.177],
  ["M6", 117.136, 131.577],
  ["M6", 117.136, 136.977],
  ["M6", 117.136, 142.377],
  ["M6", 117.136, 147.777],
  ["M6", 117.136, 153.177],
  ["M6", 117.136, 158.577],
  ["M6", 126.448, 1.977],
  ["M6", 126.448, 7.377],
  ["M6", 126.448, 12.777],
  ["M6", 126.448, 18.177],
  ["M6", 126.448, 23.577],
  ["M6", 126.448, 28.977],
  ["M6", 126.448, 34.377],
  ["M6", 126.448, 39.777],
  ["M6", 126.448, 45.177],
  ["M6", 126.448, 50.577],
  ["M6", 126.448, 55.977],
  ["M6", 126.448, 61.377],
  ["M6", 126.448, 66.777],
  ["M6", 126.448, 72.177],
  ["M6", 126.448, 77.577],
  ["M6", 126.448, 82.977],
  ["M6", 126.448, 88.377],
  ["M6", 126.448, 93.777],
  ["M6", 126.448, 99.177],
  ["M6", 126.448, 104.577],
  ["M6", 126.448, 109.977],
  ["M6", 126.448, 115.377],
  ["M6", 126.448, 120.777],
  ["M6", 126.448, 126.177],
  ["M6", 126.448, 131.577],
  ["M6", 126.448, 136.977],
  ["M6", 126.448, 142.377],
  ["M6", 126.448, 147.777],
  ["M6", 126.448, 153.177],
  ["M6", 126.448, 158.577],
  ["M6", 135.760, 1.977],
  ["M6", 135.760, 7.377],
  ["M6", 135.760, 12.777],
  ["M6", 135.760, 18.177],
  ["M6", 135.760, 23.577],
  ["M6", 135.760, 28.977],
  ["M6", 135.760, 34.377],
  ["M6", 135.760, 39.777],
  ["M6", 135.760, 45.177],
  ["M6", 135.760, 50.577],
  ["M6", 135.760, 55.977],
  ["M6", 135.760, 61.377],
  ["M6", 135.760, 66.777],
  ["M6", 135.760, 72.177],
  ["M6", 135.760, 77.577],
  ["M6", 135.760, 82.977],
  ["M6", 135.760, 88.377],
  ["M6", 135.760, 93.777],
  ["M6", 135.760, 99.177],
  ["M6", 135.760, 104.577],
  ["M6", 135.760, 109.977],
  ["M6", 135.760, 115.377],
  ["M6", 135.760, 120.777],
  ["M6", 135.760, 126.177],
  ["M6", 135.760, 131.577],
  ["M6", 135.760, 136.977],
  ["M6", 135.760, 142.377],
  ["M6", 135.760, 147.777],
  ["M6", 135.760, 153.177],
  ["M6", 135.760, 158.577],
  ["M6", 145.072, 1.977],
  ["M6", 145.072, 7.377],
  ["M6", 145.072, 12.777],
  ["M6", 145.072, 18.177],
  ["M6", 145.072, 23.577],
  ["M6", 145.072, 28.977],
  ["M6", 145.072, 34.377],
  ["M6", 145.072, 39.777],
  ["M6", 145.072, 45.177],
  ["M6", 145.072, 50.577],
  ["M6", 145.072, 55.977],
  ["M6", 145.072, 61.377],
  ["M6", 145.072, 66.777],
  ["M6", 145.072, 72.177],
  ["M6", 145.072, 77.577],
  ["M6", 145.072, 82.977],
  ["M6", 145.072, 88.377],
  ["M6", 145.072, 93.777],
  ["M6", 145.072, 99.177],
  ["M6", 145.072, 104.577],
  ["M6", 145.072, 109.977],
  ["M6", 145.072, 115.377],
  ["M6", 145.072, 120.777],
  ["M6", 145.072, 126.177],
  ["M6", 145.072, 131.577],
  ["M6", 145.072, 136.977],
  ["M6", 145.072, 142.377],
  ["M6", 145.072, 147.777],
  ["M6", 145.072, 153.177],
  ["M6", 145.072, 158.577],
  ["M6", 154.384, 1.977],
  ["M6", 154.384, 7.377],
  ["M6", 154.384, 12.777],
  ["M6", 154.384, 18.177],
  ["M6", 154.384, 23.577],
  ["M6", 154.384, 28.977],
  ["M6", 154.384, 34.377],
  ["M6", 154.384, 39.777],
  ["M6", 154.384, 45.177],
  ["M6", 154.384, 50.577],
  ["M6", 154.384, 55.977],
  ["M6", 154.384, 61.377],
  ["M6", 154.384, 66.777],
  ["M6", 154.384, 72.177],
  ["M6", 154.384, 77.577],
  ["M6", 154.384, 82.977],
  ["M6", 154.384, 88.377],
  ["M6", 154.384, 93.777],
  ["M6", 154.384, 99.177],
  ["M6", 154.384, 104.577],
  ["M6", 154.384, 109.977],
  ["M6", 154.384, 115.377],
  ["M6", 154.384, 120.777],
  ["M6", 154.384, 126.177],
  ["M6", 154.384, 131.577],
  ["M6", 154.384, 136.977],
  ["M6", 154.384, 142.377],
  ["M6", 154.384, 147.777],
  ["M6", 154.384, 153.177],
  ["M6", 154.384, 158.577],
  ["M6", 163.696, 1.977],
  ["M6", 163.696, 7.377],
  ["M6", 163.696, 12.777],
  ["M6", 163.696, 18.177],
  ["M6", 163.696, 23.577],
  ["M6", 163.696, 28.977],
  ["M6", 163.696, 34.377],
  ["M6", 163.696, 39.777],
  ["M6", 163.696, 45.177],
  ["M6", 163.696, 50.577],
  ["M6", 163.696, 55.977],
  ["M6", 163.696, 61.377],
  ["M6", 163.696, 66.777],
  ["M6", 163.696, 72.177],
  ["M6", 163.696, 77.577],
  ["M6", 163.696, 82.977],
  ["M6", 163.696, 88.377],
  ["M6", 163.696, 93.777],
  ["M6", 163.696, 99.177],
  ["M6", 163.696, 104.577],
  ["M6", 163.696, 109.977],
  ["M6", 163.696, 115.377],
  ["M6", 163.696, 120.777],
  ["M6", 163.696, 126.177],
  ["M6", 163.696, 131.577],
  ["M6", 163.696, 136.977],
  ["M6", 163.696, 142.377],
  ["M6", 163.696, 147.777],
  ["M6", 163.696, 153.177],
  ["M6", 163.696, 158.577],
  ["M6", 173.008, 1.977],
  ["M6", 173.008, 7.377],
  ["M6", 173.008, 12.777],
  ["M6", 173.008, 18.177],
  ["M6", 173.008, 23.577],
  ["M6", 173.008, 28.977],
  ["M6", 173.008, 34.377],
  ["M6", 173.008, 39.777],
  ["M6", 173.008, 45.177],
  ["M6", 173.008, 50.577],
  ["M6", 173.008, 55.977],
  ["M6", 173.008, 61.377],
  ["M6", 173.008, 66.777],
  ["M6", 173.008, 72.177],
  ["M6", 173.008, 77.577],
  ["M6", 173.008, 82.977],
  ["M6", 173.008, 88.377],
  ["M6", 173.008, 93.777],
  ["M6", 173.008, 99.177],
  ["M6", 173.008, 104.577],
  ["M6", 173.008, 109.977],
  ["M6", 173.008, 115.377],
  ["M6", 173.008, 120.777],
  ["M6", 173.008, 126.177],
  ["M6", 173.008, 131.577],
  ["M6", 173.008, 136.977],
  ["M6", 173.008, 142.377],
  ["M6", 173.008, 147.777],
  ["M6", 173.008, 153.177],
  ["M6", 173.008, 158.577],
  ["M6", 182.320, 1.977],
  ["M6", 182.320, 7.377],
  ["M6", 182.320, 12.777],
  ["M6", 182.320, 18.177],
  ["M6", 182.320, 23.577],
  ["M6", 182.320, 28.977],
  ["M6", 182.320, 34.377],
  ["M6", 182.320, 39.777],
  ["M6", 182.320, 45.177],
  ["M6", 182.320, 50.577],
  ["M6", 182.320, 55.977],
  ["M6", 182.320, 61.377],
  ["M6", 182.320, 66.777],
  ["M6", 182.320, 72.177],
  ["M6", 182.320, 77.577],
  ["M6", 182.320, 82.977],
  ["M6", 182.320, 88.377],
  ["M6", 182.320, 93.777],
  ["M6", 182.320, 99.177],
  ["M6", 182.320, 104.577],
  ["M6", 182.320, 109.977],
  ["M6", 182.320, 115.377],
  ["M6", 182.320, 120.777],
  ["M6", 182.320, 126.177],
  ["M6", 182.320, 131.577],
  ["M6", 182.320, 136.977],
  ["M6", 182.320, 142.377],
  ["M6", 182.320, 147.777],
  ["M6", 182.320, 153.177],
  ["M6", 182.320, 158.577],
  ["M6", 191.632, 1.977],
  ["M6", 191.632, 7.377],
  ["M6", 191.632, 12.777],
  ["M6", 191.632, 18.177],
  ["M6", 191.632, 23.577],
  ["M6", 191.632, 28.977],
  ["M6", 191.632, 34.377],
  ["M6", 191.632, 39.777],
  ["M6", 191.632, 45.177],
  ["M6", 191.632, 50.577],
  ["M6", 191.632, 55.977],
  ["M6", 191.632, 61.377],
  ["M6", 191.632, 66.777],
  ["M6", 191.632, 72.177],
  ["M6", 191.632, 77.577],
  ["M6", 191.632, 82.977],
  ["M6", 191.632, 88.377],
  ["M6", 191.632, 93.777],
  ["M6", 191.632, 99.177],
  ["M6", 191.632, 104.577],
  ["M6", 191.632, 109.977],
  ["M6", 191.632, 115.377],
  ["M6", 191.632, 120.777],
  ["M6", 191.632, 126.177],
  ["M6", 191.632, 131.577],
  ["M6", 191.632, 136.977],
  ["M6", 191.632, 142.377],
  ["M6", 191.632, 147.777],
  ["M6", 191.632, 153.177],
  ["M6", 191.632, 158.577],
]
sources.VSS = [
  ["M6", 4.656, 1.593],
  ["M6", 4.656, 6.993],
  ["M6", 4.656, 12.393],
  ["M6", 4.656, 17.793],
  ["M6", 4.656, 23.193],
  ["M6", 4.656, 28.593],
  ["M6", 4.656, 33.993],
  ["M6", 4.656, 39.393],
  ["M6", 4.656, 44.793],
  ["M6", 4.656, 50.193],
  ["M6", 4.656, 55.593],
  ["M6", 4.656, 60.993],
  ["M6", 4.656, 66.393],
  ["M6", 4.656, 71.793],
  ["M6", 4.656, 77.193],
  ["M6", 4.656, 82.593],
  ["M6", 4.656, 87.993],
  ["M6", 4.656, 93.393],
  ["M6", 4.656, 98.793],
  ["M6", 4.656, 104.193],
  ["M6", 4.656, 109.593],
  ["M6", 4.656, 114.993],
  ["M6", 4.656, 120.393],
  ["M6", 4.656, 125.793],
  ["M6", 4.656, 131.193],
  ["M6", 4.656, 136.593],
  ["M6", 4.656, 141.993],
  ["M6", 4.656, 147.393],
  ["M6", 4.656, 152.793],
  ["M6", 4.656, 158.193],
  ["M6", 13.968, 1.593],
  ["M6", 13.968, 6.993],
  ["M6", 13.968, 12.393],
  ["M6", 13.968, 17.793],
  ["M6", 13.968, 23.193],
  ["M6", 13.968, 28.593],
  ["M6", 13.968, 33.993],
  ["M6", 13.968, 39.393],
  ["M6", 13.968, 44.793],
  ["M6", 13.968, 50.193],
  ["M6", 13.968, 55.593],
  ["M6", 13.968, 60.993],
  ["M6", 13.968, 66.393],
  ["M6", 13.968, 71.793],
  ["M6", 13.968, 77.193],
  ["M6", 13.968, 82.593],
  ["M6", 13.968, 87.993],
  ["M6", 13.968, 93.393],
  ["M6", 13.968, 98.793],
  ["M6", 13.968, 104.193],
  ["M6", 13.968, 109.593],
  ["M6", 13.968, 114.993],
  ["M6", 13.968, 120.393],
  ["M6", 13.968, 125.793],
  ["M6", 13.968, 131.193],
  ["M6", 13.968, 136.593],
  ["M6", 13.968, 141.993],
  ["M6", 13.968, 147.393],
  ["M6", 13.968, 152.793],
  ["M6", 13.968, 158.193],
  ["M6", 23.280, 1.593],
  ["M6", 23.280, 6.993],
  ["M6", 23.280, 12.393],
  ["M6", 23.280, 17.793],
  ["M6", 23.280, 23.193],
  ["M6", 23.280, 28.593],
  ["M6", 23.280, 33.993],
  ["M6", 23.280, 39.393],
  ["M6", 23.280, 44.793],
  ["M6", 23.280, 50.193],
  ["M6", 23.280, 55.593],
  ["M6", 23.280, 60.993],
  ["M6", 23.280, 66.393],
  ["M6", 23.280, 71.793],
  ["M6", 23.280, 77.193],
  ["M6", 23.280, 82.593],
  ["M6", 23.280, 87.993],
  ["M6", 23.280, 93.393],
  ["M6", 23.280, 98.793],
  ["M6", 23.280, 104.193],
  ["M6", 23.280, 109.593],
  ["M6", 23.280, 114.993],
  ["M6", 23.280, 120.393],
  ["M6", 23.280, 125.793],
  ["M6", 23.280, 131.193],
  ["M6", 23.280, 136.593],
  ["M6", 23.280, 141.993],
  ["M6", 23.280, 147.393],
  ["M6", 23.280, 152.793],
  ["M6", 23.280, 158.193],
  ["M6", 32.592, 1.593],
  ["M6", 32.592, 6.993],
  ["M6", 32.592, 12.393],
  ["M6", 32.592, 17.793],
  ["M6", 32.592, 23.193],
  ["M6", 32.592, 28.593],
  ["M6", 32.592, 33.993],
  ["M6", 32.592, 39.393],
  ["M6", 32.592, 44.793],
  ["M6", 32.592, 50.193],
  ["M6", 32.592, 55.593],
  ["M6", 32.592, 60.993],
  ["M6", 32.592, 66.393],
  ["M6", 32.592, 71.793],
  ["M6", 32.592, 77.193],
  ["M6", 32.592, 82.593],
  ["M6", 32.592, 87.993],
  ["M6", 32.592, 93.393],
  ["M6", 32.592, 98.793],
  ["M6", 32.592, 104.193],
  ["M6", 32.592, 109.593],
  ["M6", 32.592, 114.993],
  ["M6", 32.592, 120.393],
  ["M6", 32.592, 125.793],
  ["M6", 32.592, 131.193],
  ["M6", 32.592, 136.593],
  ["M6", 32.592, 141.993],
  ["M6", 32.592, 147.393],
  ["M6", 32.592, 152.793],
  ["M6", 32.592, 158.193],
  ["M6", 41.904, 1.593],
  ["M6", 41.904, 6.993],
  ["M6", 41.904, 12.393],
  ["M6", 41.904, 17.793],
  ["M6", 41.904, 23.193],
  ["M6", 41.904, 28.593],
  ["M6", 41.904, 33.993],
  ["M6", 41.904, 39.393],
  ["M6", 41.904, 44.793],
  ["M6", 41.904, 50.193],
  ["M6", 41.904, 55.593],
  ["M6", 41.904, 60.993],
  ["M6", 41.904, 66.393],
  ["M6", 41.904, 71.793],
  ["M6", 41.904, 77.193],
  ["M6", 41.904, 82.593],
  ["M6", 41.904, 87.993],
  ["M6", 41.904, 93.393],
  ["M6", 41.904, 98.793],
  ["M6", 41.904, 104.193],
  ["M6", 41.904, 109.593],
  ["M6", 41.904, 114.993],
  ["M6", 41.904, 120.393],
  ["M6", 41.904, 125.793],
  ["M6", 41.904, 131.193],
  ["M6", 41.904, 136.593],
  ["M6", 41.904, 141.993],
  ["M6", 41.904, 147.393],
  ["M6", 41.904, 152.793],
  ["M6", 41.904, 158.193],
  ["M6", 51.216, 1.593],
  ["M6", 51.216, 6.993],
  ["M6", 51.216, 12.393],
  ["M6", 51.216, 17.793],
  ["M6", 51.216, 23.193],
  ["M6", 51.216, 28.593],
  ["M6", 51.216, 33.993],
  ["M6", 51.216, 39.393],
  ["M6", 51.216, 44.793],
  ["M6", 51.216, 50.193],
  ["M6", 51.216, 55.593],
  ["M6", 51.216, 60.993],
  ["M6", 51.216, 66.393],
  ["M6", 51.216, 71.793],
  ["M6", 51.216, 77.193],
  ["M6", 51.216, 82.593],
  ["M6", 51.216, 87.993],
  ["M6", 51.216, 93.393],
  ["M6", 51.216, 98.793],
  ["M6", 51.216, 104.193],
  ["M6", 51.216, 109.593],
  ["M6", 51.216, 114.993],
  ["M6", 51.216, 120.393],
  ["M6", 51.216, 125.793],
  ["M6", 51.216, 131.193],
  ["M6", 51.216, 136.593],
  ["M6", 51.216, 141.993],
  ["M6", 51.216, 147.393],
  ["M6", 51.216, 152.793],
  ["M6", 51.216, 158.193],
  ["M6", 60.528, 1.593],
  ["M6", 60.528, 6.993],
  ["M6", 60.528, 12.393],
  ["M6", 60.528, 17.793],
  ["M6", 60.528, 23.193],
  ["M6", 60.528, 28.593],
  ["M6", 60.528, 33.993],
  ["M6", 60.528, 39.393],
  ["M6", 60.528, 44.793],
  ["M6", 60.528, 50.193],
  ["M6", 60.528, 55.593],
  ["M6", 60.528, 60.993],
  ["M6", 60.528, 66.393],
  ["M6", 60.528, 71.793],
  ["M6", 60.528, 77.193],
  ["M6", 60.528, 82.593],
  ["M6", 60.528, 87.993],
  ["M6", 60.528, 93.393],
  ["M6", 60.528, 98.793],
  ["M6", 60.528, 104.193],
  ["M6", 60.528, 109.593],
  ["M6", 60.528, 114.993],
  ["M6", 60.528, 120.393],
  ["M6", 60.528, 125.793],
  ["M6", 60.528, 131.193],
  ["M6", 60.528, 136.593],
  ["M6", 60.528, 141.993],
  ["M6", 60.528, 147.393],
  ["M6", 60.528, 152.793],
  ["M6", 60.528, 158.193],
  ["M6", 69.840, 1.593],
  ["M6", 69.840, 6.993],
  ["M6", 69.840, 12.393],
  ["M6", 69.840, 17.793],
  ["M6", 69.840, 23.193],
  ["M6", 69.840, 28.593],
  ["M6", 69.840, 33.993],
  ["M6", 69.840, 39.393],
  ["M6", 69.840, 44.793],
  ["M6", 69.840, 50.193],
  ["M6", 69.840, 55.593],
  ["M6", 69.840, 60.993],
  ["M6", 69.840, 66.393],
  ["M6", 69.840, 71.793],
  ["M6", 69.840, 77.193],
  ["M6", 69.840, 82.593],
  ["M6", 69.840, 87.993],
  ["M6", 69.840, 93.393],
  ["M6", 69.840, 98.793],
  ["M6", 69.840, 104.193],
  ["M6", 69.840, 109.593],
  ["M6", 69.840, 114.993],
  ["M6", 69.840, 120.393],
  ["M6", 69.840, 125.793],
  ["M6", 69.840, 131.193],
  ["M6", 69.840, 136.593],
  ["M6", 69.840, 141.993],
  ["M6", 69.840, 147.393],
  ["M6", 69.840, 152.793],
  ["M6", 69.840, 158.193],
  ["M6", 79.152, 1.593],
  ["M6", 79.152, 6.993],
  ["M6", 79.152, 12.393],
  ["M6", 79.152, 17.793],
  ["M6", 79.152, 23.193],
  ["M6", 79.152, 28.593],
  ["M6", 79.152, 33.993],
  ["M6", 79.152, 39.393],
  ["M6", 79.152, 44.793],
  ["M6", 79.152, 50.193],
  ["M6", 79.152, 55.593],
  ["M6", 79.152, 60.993],
  ["M6", 79.152, 66.393],
  ["M6", 79.152, 71.793],
  ["M6", 79.152, 77.193],
  ["M6", 79.152, 82.593],
  ["M6", 79.152, 87.993],
  ["M6", 79.152, 93.393],
  ["M6", 79.152, 98.793],
  ["M6", 79.152, 104.193],
  ["M6", 79.152, 109.593],
  ["M6", 79.152, 114.993],
  ["M6", 79.152, 120.393],
  ["M6", 79.152, 125.793],
  ["M6", 79.152, 131.193],
  ["M6", 79.152, 136.593],
  ["M6", 79.152, 141.993],
  ["M6", 79.152, 147.393],
  ["M6", 79.152, 152.793],
  ["M6", 79.152, 158.193],
  ["M6", 88.464, 1.593],
  ["M6", 88.464, 6.993],
  ["M6", 88.464, 12.393],
  ["M6", 88.464, 17.793],
  ["M6", 88.464, 23.193],
  ["M6", 88.464, 28.593],
  ["M6", 88.464, 33.993],
  ["M6", 88.464, 39.393],
  ["M6", 88.464, 44.793],
  ["M6", 88.464, 50.193],
  ["M6", 88.464, 55.593],
  ["M6", 88.464, 60.993],
  ["M6", 88.464, 66.393],
  ["M6", 88.464, 71.793],
  ["M6", 88.464, 77.193],
  ["M6", 88.464, 82.593],
  ["M6", 88.464, 87.993],
  ["M6", 88.464, 93.393],
  ["M6", 88.464, 98.793],
  ["M6", 88.464, 104.193],
  ["M6", 88.464, 109.593],
  ["M6", 88.464, 114.993],
  ["M6", 88.464, 120.393],
  ["M6", 88.464, 125.793],
  ["M6", 88.464, 131.193],
  ["M6", 88.464, 136.593],
  ["M6", 88.464, 141.993],
  ["M6", 88.464, 147.393],
  ["M6", 88.464, 152.793],
  ["M6", 88.464, 158.193],
  ["M6", 97.776, 1.593],
  ["M6", 97.776, 6.993],
  ["M6", 97.776, 12.393],
  ["M6", 97.776, 17.793],
  ["M6", 97.776, 23.193],
  ["M6", 97.776, 28.593],
  ["M6", 97.776, 33.993],
  ["M6", 97.776, 39.393],
  ["M6", 97.776, 44.793],
  ["M6", 97.776, 50.193],
  ["M6", 97.776, 55.593],
  ["M6", 97.776, 60.993],
  ["M6", 97.776, 66.393],
  ["M6", 97.776, 71.793],
  ["M6", 97.776, 77.193],
  ["M6", 97.776, 82.593],
  ["M6", 97.776, 87.993],
  ["M6", 97.776, 93.393],
  ["M6", 97.776, 98.793],
  ["M6", 97.776, 104.193],
  ["M6", 97.776, 109.593],
  ["M6", 97.776, 114.993],
  ["M6", 97.776, 120.393],
  ["M6", 97.776, 125.793],
  ["M6", 97.776, 131.193],
  ["M6", 97.776, 136.593],
  ["M6", 97.776, 141.993],
  ["M6", 97.776, 147.393],
  ["M6", 97.776, 152.793],
  ["M6", 97.776, 158.193],
  ["M6", 107.088, 1.593],
  ["M6", 107.088, 6.993],
  ["M6", 107.088, 12.393],
  ["M6", 107.088, 17.793],
  ["M6", 107.088, 23.193],
  ["M6", 107.088, 28.593],
  ["M6", 107.088, 33.993],
  ["M6", 107.088, 39.393],
  ["M6", 107.088, 44.793],
  ["M6", 107.088, 50.193],
  ["M6", 107.088, 55.593],
  ["M6", 107.088, 60.993],
  ["M6", 107.088, 66.393],
  ["M6", 107.088, 71.793],
  ["M6", 107.088, 77.193],
  ["M6", 107.088, 82.593],
  ["M6", 107.088, 87.993],
  ["M6", 107.088, 93.393],
  ["M6", 107.088, 98.793],
  ["M6", 107.088, 104.193],
  ["M6", 107.088, 109.593],
  ["M6", 107.088, 114.993],
  ["M6", 107.088, 120.393],
  ["M6", 107.088, 125.793],
  ["M6", 107.088, 131.193],
  ["M6", 107.088, 136.593],
  ["M6", 107.088, 141.993],
  ["M6", 107.088, 147.393],
  ["M6", 107.088, 152.793],
  ["M6", 107.088, 158.193],
  ["M6", 116.400, 1.593],
  ["M6", 116.400, 6.993],
  ["M6", 116.400, 12.393],
  ["M6", 116.400, 17.793],
  ["M6", 116.400, 23.193],
  ["M6", 116.400, 28.593],
  ["M6", 116.400, 33.993],
  ["M6", 116.400, 39.393],
  ["M6", 116.400, 44.793],
  ["M6", 116.400, 50.193],
  ["M6", 116.400, 55.593],
  ["M6", 116.400, 60.993],
  ["M6", 116.400, 66.393],
  ["M6", 116.400, 71.793],
  ["M6", 116.400, 77.193],
  ["M6", 116.400, 82.593],
  ["M6", 116.400, 87.993],
  ["M6", 116.400, 93.393],
  ["M6", 116.400, 98.793],
  ["M6", 116.400, 104.193],
  ["M6", 116.400, 109.593],
  ["M6", 116.400, 114.993],
  ["M6", 116.400, 120.393],
  ["M6", 116.400, 125.793],
  ["M6", 116.400, 131.193],
  ["M6", 116.400, 136.593],
  ["M6", 116.400, 141.993],
  ["M6", 116.400, 147.393],
  ["M6", 116.400, 152.793],
  ["M6", 116.400, 158.193],
  ["M6", 125.712, 1.593],
  ["M6", 125.712, 6.993],
  ["M6", 125.712, 12.393],
  ["M6", 125.712, 17.793],
  ["M6", 125.712, 23.193],
  ["M6", 125.712, 28.593],
  ["M6", 125.712, 33.993],
  ["M6", 125.712, 39.393],
  ["M6", 125.712, 44.793],
  ["M6", 125.712, 50.193],
  ["M6", 125.712, 55.593],
  ["M6", 125.712, 60.993],
  ["M6", 125.712, 66.393],
  ["M6", 125.712, 71.793],
  ["M6", 125.712, 77.193],
  ["M6", 125.712, 82.593],
  ["M6", 125.712, 87.993],
  ["M6", 125.712, 93.393],
  ["M6", 125.712, 98.793],
  ["M6", 125.712, 104.193],
  ["M6", 125.712, 109.593],
  ["M6", 125.712, 114.993],
  ["M6", 125.712, 120.393],
  ["M6", 125.712, 125.793],
  ["M6", 125.712, 131.193],
  ["M6", 125.712, 136.593],
  ["M6", 125.712, 141.993],
  ["M6", 125.712, 147.393],
  ["M6", 125.712, 152.793],
  ["M6", 125.712, 158.193],
  ["M6", 135.024, 1.593],
  ["M6", 135.024, 6.993],
  ["M6", 135.024, 12.393],
  ["M6", 135.024, 17.793],
  ["M6", 135.024, 23.193],
  ["M6", 135.024, 28.593],
  ["M6", 135.024, 33.993],
  ["M6", 135.024, 39.393],
  ["M6", 135.024, 44.793],
  ["M6", 135.024, 50.193],
  ["M6", 135.024, 55.593],
  ["M6", 135.024, 60.993],
  ["M6", 135.024, 66.393],
  ["M6", 135.024, 71.793],
  ["M6", 135.024, 77.193],
  ["M6", 135.024, 82.593],
  ["M6", 135.024, 87.993],
  ["M6", 135.024, 93.393],
  ["M6", 135.024, 98.793],
  ["M6", 135.024, 104.193],
  ["M6", 135.024, 109.593],
  ["M6", 135.024, 114.993],
  ["M6", 135.024, 120.393],
  ["M6", 135.024, 125.793],
  ["M6", 135.024, 131.193],
  ["M6", 135.024, 136.593],
  ["M6", 135.024, 141.993],
  ["M6", 135.024, 147.393],
  ["M6", 135.024, 152.793],
  ["M6", 135.024, 158.193],
  ["M6", 144.336, 1.593],
  ["M6", 144.336, 6.993],
  ["M6", 144.336, 12.393],
  ["M6", 144.336, 17.793],
  ["M6", 144.336, 23.193],
  ["M6", 144.336, 28.593],
  ["M6", 144.336, 33.993],
  ["M6", 144.336, 39.393],
  ["M6", 144.336, 44.793],
  ["M6", 144.336, 50.193],
  ["M6", 144.336, 55.593],
  ["M6", 144.336, 60.993],
  ["M6", 144.336, 66.393],
  ["M6", 144.336, 71.793],
  ["M6", 144.336, 77.193],
  ["M6", 144.336, 82.593],
  ["M6", 144.336, 87.993],
  ["M6", 144.336, 93.393],
  ["M6", 144.336, 98.793],
  ["M6", 144.336, 104.193],
  ["M6", 144.336, 109.593],
  ["M6", 144.336, 114.993],
  ["M6", 144.336, 120.393],
  ["M6", 144.336, 125.793],
  ["M6", 144.336, 131.193],
  ["M6", 144.336, 136.593],
  ["M6", 144.336, 141.993],
  ["M6", 144.336, 147.393],
  ["M6", 144.336, 152.793],
  ["M6", 144.336, 158.193],
  ["M6", 153.648, 1.593],
  ["M6", 153.648, 6.993],
  ["M6", 153.648, 12.393],
  ["M6", 153.648, 17.793],
  ["M6", 153.648, 23.193],
  ["M6", 153.648, 28.593],
  ["M6", 153.648, 33.993],
  ["M6", 153.648, 39.393],
  ["M6", 153.648, 44.793],
  ["M6", 153.648, 50.193],
  ["M6", 153.648, 55.593],
  ["M6", 153.648, 60.993],
  ["M6", 153.648, 66.393],
  ["M6", 153.648, 71.793],
  ["M6", 153.648, 77.193],
  ["M6", 153.648, 82.593],
  ["M6", 153.648, 87.993],
  ["M6", 153.648, 93.393],
  ["M6", 153.648, 98.793],
  ["M6", 153.648, 104.193],
  ["M6", 153.648, 109.593],
  ["M6", 153.648, 114.993],
  ["M6", 153.648, 120.393],
  ["M6", 153.648, 125.793],
  ["M6", 153.648, 131.193],
  ["M6", 153.648, 136.593],
  ["M6", 153.648, 141.993],
  ["M6", 153.648, 147.393],
  ["M6", 153.648, 152.793],
  ["M6", 153.648, 158.193],
  ["M6", 162.960, 1.593],
  ["M6", 162.960, 6.993],
  ["M6", 162.960, 12.393],
  ["M6", 162.960, 17.793],
  ["M6", 162.960, 23.193],
  ["M6", 162.960, 28.593],
  ["M6", 162.960, 33.993],
  ["M6", 162.960, 39.393],
  ["M6", 162.960, 44.793],
  ["M6", 162.960, 50.193],
  ["M6", 162.960, 55.593],
  ["M6", 162.960, 60.993],
  ["M6", 162.960, 66.393],
  ["M6", 162.960, 71.793],
  ["M6", 162.960, 77.193],
  ["M6", 162.960, 82.593],
  ["M6", 162.960, 87.993],
  ["M6", 162.960, 93.393],
  ["M6", 162.960, 98.793],
  ["M6", 162.960, 104.193],
  ["M6", 162.960, 109.593],
  ["M6", 162.960, 114.993],
  ["M6", 162.960, 120.393],
  ["M6", 162.960, 125.793],
  ["M6", 162.960, 131.193],
  ["M6", 162.960, 136.593],
  ["M6", 162.960, 141.993],
  ["M6", 162.960, 147.393],
  ["M6", 162.960, 152.793],
  ["M6", 162.960, 158.193],
  ["M6", 172.272, 1.593],
  ["M6", 172.272, 6.993],
  ["M6", 172.272, 12.393],
  ["M6", 172.272, 17.793],
  ["M6", 172.272, 23.193],
  ["M6", 172.272, 28.593],
  ["M6", 172.272, 33.993],
  ["M6", 172.272, 39.393],
  ["M6", 172.272, 44.793],
  ["M6", 172.272, 50.193],
  ["M6", 172.272, 55.593],
  ["M6", 172.272, 60.993],
  ["M6", 172.272, 66.393],
  ["M6", 172.272, 71.793],
  ["M6", 172.272, 77.193],
  ["M6", 172.272, 82.593],
  ["M6", 172.272, 87.993],
  ["M6", 172.272, 93.393],
  ["M6", 172.272, 98.793],
  ["M6", 172.272, 104.193],
  ["M6", 172.272, 109.593],
  ["M6", 172.272, 114.993],
  ["M6", 172.272, 120.393],
  ["M6", 172.272, 125.793],
  ["M6", 172.272, 131.193],
  ["M6", 172.272, 136.593],
  ["M6", 172.272, 141.993],
  ["M6", 172.272, 147.393],
  ["M6", 172.272, 152.793],
  ["M6", 172.272, 158.193],
  ["M6", 181.584, 1.593],
  ["M6", 181.584, 6.993],
  ["M6", 181.584, 12.393],
  ["M6", 181.584, 17.793],
  ["M6", 181.584, 23.193],
  ["M6", 181.584, 28.593],
  ["M6", 181.584, 33.993],
  ["M6", 181.584, 39.393],
  ["M6", 181.584, 44.793],
  ["M6", 181.584, 50.193],
  ["M6", 181.584, 55.593],
  ["M6", 181.584, 60.993],
  ["M6", 181.584, 66.393],
  ["M6", 181.584, 71.793],
  ["M6", 181.584, 77.193],
  ["M6", 181.584, 82.593],
  ["M6", 181.584, 87.993],
  ["M6", 181.584, 93.393],
  ["M6", 181.584, 98.793],
  ["M6", 181.584, 104.193],
  ["M6", 181.584, 109.593],
  ["M6", 181.584, 114.993],
  ["M6", 181.584, 120.393],
  ["M6", 181.584, 125.793],
  ["M6", 181.584, 131.193],
  ["M6", 181.584, 136.593],
  ["M6", 181.584, 141.993],
  ["M6", 181.584, 147.393],
  ["M6", 181.584, 152.793],
  ["M6", 181.584, 158.193],
  ["M6", 190.896, 1.593],
  ["M6", 190.896, 6.993],
  ["M6", 190.896, 12.393],
  ["M6", 190.896, 17.793],
  ["M6", 190.896, 23.193],
  ["M6", 190.896, 28.593],
  ["M6", 190.896, 33.993],
  ["M6", 190.896, 39.393],
  ["M6", 190.896, 44.793],
  ["M6", 190.896, 50.193],
  ["M6", 190.896, 55.593],
  ["M6", 190.896, 60.993],
  ["M6", 190.896, 66.393],
  ["M6", 190.896, 71.793],
  ["M6", 190.896, 77.193],
  ["M6", 190.896, 82.593],
  ["M6", 190.896, 87.993],
  ["M6", 190.896, 93.393],
  ["M6", 190.896, 98.793],
  ["M6", 190.896, 104.193],
  ["M6", 190.896, 109.593],
  ["M6", 190.896, 114.993],
  ["M6", 190.896, 120.393],
  ["M6", 190.896, 125.793],
  ["M6", 190.896, 131.193],
  ["M6", 190.896, 136.593],
  ["M6", 190.896, 141.993],
  ["M6", 190.896, 147.393],
  ["M6", 190.896, 152.793],
  ["M6", 190.896, 158.193],
]


[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched after global placement; the clock gates take test_mode as their test enable"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own three-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied per instance by the top"

[[crossing]]
scheme = "other"
from = ["u_ring_stop.matrix*", "u_ring_stop.bias*", "shadow_enable*"]
to = ["u_project.active_*"]
reason = "ring-domain shadow registers, the matrices and the final revision's depth bias table, loaded into the active configuration only when an apply marker passes; the marker follows the apply request through a two-flop synchronizer in the top, and the top takes no ring packet from the APPLY write until the core reports itself idle with the request seen low, so the shadow registers hold still through every marker of the apply, including one run again after a core reset"
