include = "signoff/vpp_slice.limits.toml"
design = "designs/vpp_slice.json"

[files]
synth = "build/slice/base/results/asap7/vpp_slice/base/1_2_yosys.v"
odb = "build/slice/base/results/asap7/vpp_slice/eco/6_final.odb"
gds = "build/slice/base/results/asap7/vpp_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpp_slice_shift.sdc"]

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
  ["M6", 9.856, 1.977],
  ["M6", 9.856, 7.377],
  ["M6", 9.856, 12.777],
  ["M6", 9.856, 18.177],
  ["M6", 9.856, 23.577],
  ["M6", 9.856, 28.977],
  ["M6", 9.856, 34.377],
  ["M6", 9.856, 39.777],
  ["M6", 9.856, 45.177],
  ["M6", 9.856, 50.577],
  ["M6", 9.856, 55.977],
  ["M6", 9.856, 61.377],
  ["M6", 9.856, 66.777],
  ["M6", 9.856, 72.177],
  ["M6", 9.856, 77.577],
  ["M6", 9.856, 82.977],
  ["M6", 9.856, 88.377],
  ["M6", 9.856, 93.777],
  ["M6", 9.856, 99.177],
  ["M6", 9.856, 104.577],
  ["M6", 9.856, 109.977],
  ["M6", 9.856, 115.377],
  ["M6", 9.856, 120.777],
  ["M6", 9.856, 126.177],
  ["M6", 9.856, 131.577],
  ["M6", 9.856, 136.977],
  ["M6", 9.856, 142.377],
  ["M6", 9.856, 147.777],
  ["M6", 9.856, 153.177],
  ["M6", 9.856, 158.577],
  ["M6", 28.096, 1.977],
  ["M6", 28.096, 7.377],
  ["M6", 28.096, 12.777],
  ["M6", 28.096, 18.177],
  ["M6", 28.096, 23.577],
  ["M6", 28.096, 28.977],
  ["M6", 28.096, 34.377],
  ["M6", 28.096, 39.777],
  ["M6", 28.096, 45.177],
  ["M6", 28.096, 50.577],
  ["M6", 28.096, 55.977],
  ["M6", 28.096, 61.377],
  ["M6", 28.096, 66.777],
  ["M6", 28.096, 72.177],
  ["M6", 28.096, 77.577],
  ["M6", 28.096, 82.977],
  ["M6", 28.096, 88.377],
  ["M6", 28.096, 93.777],
  ["M6", 28.096, 99.177],
  ["M6", 28.096, 104.577],
  ["M6", 28.096, 109.977],
  ["M6", 28.096, 115.377],
  ["M6", 28.096, 120.777],
  ["M6", 28.096, 126.177],
  ["M6", 28.096, 131.577],
  ["M6", 28.096, 136.977],
  ["M6", 28.096, 142.377],
  ["M6", 28.096, 147.777],
  ["M6", 28.096, 153.177],
  ["M6", 28.096, 158.577],
  ["M6", 46.336, 1.977],
  ["M6", 46.336, 7.377],
  ["M6", 46.336, 12.777],
  ["M6", 46.336, 18.177],
  ["M6", 46.336, 23.577],
  ["M6", 46.336, 28.977],
  ["M6", 46.336, 34.377],
  ["M6", 46.336, 39.777],
  ["M6", 46.336, 45.177],
  ["M6", 46.336, 50.577],
  ["M6", 46.336, 55.977],
  ["M6", 46.336, 61.377],
  ["M6", 46.336, 66.777],
  ["M6", 46.336, 72.177],
  ["M6", 46.336, 77.577],
  ["M6", 46.336, 82.977],
  ["M6", 46.336, 88.377],
  ["M6", 46.336, 93.777],
  ["M6", 46.336, 99.177],
  ["M6", 46.336, 104.577],
  ["M6", 46.336, 109.977],
  ["M6", 46.336, 115.377],
  ["M6", 46.336, 120.777],
  ["M6", 46.336, 126.177],
  ["M6", 46.336, 131.577],
  ["M6", 46.336, 136.977],
  ["M6", 46.336, 142.377],
  ["M6", 46.336, 147.777],
  ["M6", 46.336, 153.177],
  ["M6", 46.336, 158.577],
  ["M6", 64.576, 1.977],
  ["M6", 64.576, 7.377],
  ["M6", 64.576, 12.777],
  ["M6", 64.576, 18.177],
  ["M6", 64.576, 23.577],
  ["M6", 64.576, 28.977],
  ["M6", 64.576, 34.377],
  ["M6", 64.576, 39.777],
  ["M6", 64.576, 45.177],
  ["M6", 64.576, 50.577],
  ["M6", 64.576, 55.977],
  ["M6", 64.576, 61.377],
  ["M6", 64.576, 66.777],
  ["M6", 64.576, 72.177],
  ["M6", 64.576, 77.577],
  ["M6", 64.576, 82.977],
  ["M6", 64.576, 88.377],
  ["M6", 64.576, 93.777],
  ["M6", 64.576, 99.177],
  ["M6", 64.576, 104.577],
  ["M6", 64.576, 109.977],
  ["M6", 64.576, 115.377],
  ["M6", 64.576, 120.777],
  ["M6", 64.576, 126.177],
  ["M6", 64.576, 131.577],
  ["M6", 64.576, 136.977],
  ["M6", 64.576, 142.377],
  ["M6", 64.576, 147.777],
  ["M6", 64.576, 153.177],
  ["M6", 64.576, 158.577],
  ["M6", 82.816, 1.977],
  ["M6", 82.816, 7.377],
  ["M6", 82.816, 12.777],
  ["M6", 82.816, 18.177],
  ["M6", 82.816, 23.577],
  ["M6", 82.816, 28.977],
  ["M6", 82.816, 34.377],
  ["M6", 82.816, 39.777],
  ["M6", 82.816, 45.177],
  ["M6", 82.816, 50.577],
  ["M6", 82.816, 55.977],
  ["M6", 82.816, 61.377],
  ["M6", 82.816, 66.777],
  ["M6", 82.816, 72.177],
  ["M6", 82.816, 77.577],
  ["M6", 82.816, 82.977],
  ["M6", 82.816, 88.377],
  ["M6", 82.816, 93.777],
  ["M6", 82.816, 99.177],
  ["M6", 82.816, 104.577],
  ["M6", 82.816, 109.977],
  ["M6", 82.816, 115.377],
  ["M6", 82.816, 120.777],
  ["M6", 82.816, 126.177],
  ["M6", 82.816, 131.577],
  ["M6", 82.816, 136.977],
  ["M6", 82.816, 142.377],
  ["M6", 82.816, 147.777],
  ["M6", 82.816, 153.177],
  ["M6", 82.816, 158.577],
  ["M6", 101.056, 1.977],
  ["M6", 101.056, 7.377],
  ["M6", 101.056, 12.777],
  ["M6", 101.056, 18.177],
  ["M6", 101.056, 23.577],
  ["M6", 101.056, 28.977],
  ["M6", 101.056, 34.377],
  ["M6", 101.056, 39.777],
  ["M6", 101.056, 45.177],
  ["M6", 101.056, 50.577],
  ["M6", 101.056, 55.977],
  ["M6", 101.056, 61.377],
  ["M6", 101.056, 66.777],
  ["M6", 101.056, 72.177],
  ["M6", 101.056, 77.577],
  ["M6", 101.056, 82.977],
  ["M6", 101.056, 88.377],
  ["M6", 101.056, 93.777],
  ["M6", 101.056, 99.177],
  ["M6", 101.056, 104.577],
  ["M6", 101.056, 109.977],
  ["M6", 101.056, 115.377],
  ["M6", 101.056, 120.777],
  ["M6", 101.056, 126.177],
  ["M6", 101.056, 131.577],
  ["M6", 101.056, 136.977],
  ["M6", 101.056, 142.377],
  ["M6", 101.056, 147.777],
  ["M6", 101.056, 153.177],
  ["M6", 101.056, 158.577],
  ["M6", 119.296, 1.977],
  ["M6", 119.296, 7.377],
  ["M6", 119.296, 12.777],
  ["M6", 119.296, 18.177],
  ["M6", 119.296, 23.577],
  ["M6", 119.296, 28.977],
  ["M6", 119.296, 34.377],
  ["M6", 119.296, 39.777],
  ["M6", 119.296, 45.177],
  ["M6", 119.296, 50.577],
  ["M6", 119.296, 55.977],
  ["M6", 119.296, 61.377],
  ["M6", 119.296, 66.777],
  ["M6", 119.296, 72.177],
  ["M6", 119.296, 77.577],
  ["M6", 119.296, 82.977],
  ["M6", 119.296, 88.377],
  ["M6", 119.296, 93.777],
  ["M6", 119.296, 99.177],
  ["M6", 119.296, 104.577],
  ["M6", 119.296, 109.977],
  ["M6", 119.296, 115.377],
  ["M6", 119.296, 120.777],
  ["M6", 119.296, 126.177],
  ["M6", 119.296, 131.577],
  ["M6", 119.296, 136.977],
  ["M6", 119.296, 142.377],
  ["M6", 119.296, 147.777],
  ["M6", 119.296, 153.177],
  ["M6", 119.296, 158.577],
  ["M6", 137.536, 1.977],
  ["M6", 137.536, 7.377],
  ["M6", 137.536, 12.777],
  ["M6", 137.536, 18.177],
  ["M6", 137.536, 23.577],
  ["M6", 137.536, 28.977],
  ["M6", 137.536, 34.377],
  ["M6", 137.536, 39.777],
  ["M6", 137.536, 45.177],
  ["M6", 137.536, 50.577],
  ["M6", 137.536, 55.977],
  ["M6", 137.536, 61.377],
  ["M6", 137.536, 66.777],
  ["M6", 137.536, 72.177],
  ["M6", 137.536, 77.577],
  ["M6", 137.536, 82.977],
  ["M6", 137.536, 88.377],
  ["M6", 137.536, 93.777],
  ["M6", 137.536, 99.177],
  ["M6", 137.536, 104.577],
  ["M6", 137.536, 109.977],
  ["M6", 137.536, 115.377],
  ["M6", 137.536, 120.777],
  ["M6", 137.536, 126.177],
  ["M6", 137.536, 131.577],
  ["M6", 137.536, 136.977],
  ["M6", 137.536, 142.377],
  ["M6", 137.536, 147.777],
  ["M6", 137.536, 153.177],
  ["M6", 137.536, 158.577],
  ["M6", 155.776, 1.977],
  ["M6", 155.776, 7.377],
  ["M6", 155.776, 12.777],
  ["M6", 155.776, 18.177],
  ["M6", 155.776, 23.577],
  ["M6", 155.776, 28.977],
  ["M6", 155.776, 34.377],
  ["M6", 155.776, 39.777],
  ["M6", 155.776, 45.177],
  ["M6", 155.776, 50.577],
  ["M6", 155.776, 55.977],
  ["M6", 155.776, 61.377],
  ["M6", 155.776, 66.777],
  ["M6", 155.776, 72.177],
  ["M6", 155.776, 77.577],
  ["M6", 155.776, 82.977],
  ["M6", 155.776, 88.377],
  ["M6", 155.776, 93.777],
  ["M6", 155.776, 99.177],
  ["M6", 155.776, 104.577],
  ["M6", 155.776, 109.977],
  ["M6", 155.776, 115.377],
  ["M6", 155.776, 120.777],
  ["M6", 155.776, 126.177],
  ["M6", 155.776, 131.577],
  ["M6", 155.776, 136.977],
  ["M6", 155.776, 142.377],
  ["M6", 155.776, 147.777],
  ["M6", 155.776, 153.177],
  ["M6", 155.776, 158.577],
  ["M6", 174.016, 1.977],
  ["M6", 174.016, 7.377],
  ["M6", 174.016, 12.777],
  ["M6", 174.016, 18.177],
  ["M6", 174.016, 23.577],
  ["M6", 174.016, 28.977],
  ["M6", 174.016, 34.377],
  ["M6", 174.016, 39.777],
  ["M6", 174.016, 45.177],
  ["M6", 174.016, 50.577],
  ["M6", 174.016, 55.977],
  ["M6", 174.016, 61.377],
  ["M6", 174.016, 66.777],
  ["M6", 174.016, 72.177],
  ["M6", 174.016, 77.577],
  ["M6", 174.016, 82.977],
  ["M6", 174.016, 88.377],
  ["M6", 174.016, 93.777],
  ["M6", 174.016, 99.177],
  ["M6", 174.016, 104.577],
  ["M6", 174.016, 109.977],
  ["M6", 174.016, 115.377],
  ["M6", 174.016, 120.777],
  ["M6", 174.016, 126.177],
  ["M6", 174.016, 131.577],
  ["M6", 174.016, 136.977],
  ["M6", 174.016, 142.377],
  ["M6", 174.016, 147.777],
  ["M6", 174.016, 153.177],
  ["M6", 174.016, 158.577],
]
sources.VSS = [
  ["M6", 9.120, 1.593],
  ["M6", 9.120, 6.993],
  ["M6", 9.120, 12.393],
  ["M6", 9.120, 17.793],
  ["M6", 9.120, 23.193],
  ["M6", 9.120, 28.593],
  ["M6", 9.120, 33.993],
  ["M6", 9.120, 39.393],
  ["M6", 9.120, 44.793],
  ["M6", 9.120, 50.193],
  ["M6", 9.120, 55.593],
  ["M6", 9.120, 60.993],
  ["M6", 9.120, 66.393],
  ["M6", 9.120, 71.793],
  ["M6", 9.120, 77.193],
  ["M6", 9.120, 82.593],
  ["M6", 9.120, 87.993],
  ["M6", 9.120, 93.393],
  ["M6", 9.120, 98.793],
  ["M6", 9.120, 104.193],
  ["M6", 9.120, 109.593],
  ["M6", 9.120, 114.993],
  ["M6", 9.120, 120.393],
  ["M6", 9.120, 125.793],
  ["M6", 9.120, 131.193],
  ["M6", 9.120, 136.593],
  ["M6", 9.120, 141.993],
  ["M6", 9.120, 147.393],
  ["M6", 9.120, 152.793],
  ["M6", 9.120, 158.193],
  ["M6", 27.360, 1.593],
  ["M6", 27.360, 6.993],
  ["M6", 27.360, 12.393],
  ["M6", 27.360, 17.793],
  ["M6", 27.360, 23.193],
  ["M6", 27.360, 28.593],
  ["M6", 27.360, 33.993],
  ["M6", 27.360, 39.393],
  ["M6", 27.360, 44.793],
  ["M6", 27.360, 50.193],
  ["M6", 27.360, 55.593],
  ["M6", 27.360, 60.993],
  ["M6", 27.360, 66.393],
  ["M6", 27.360, 71.793],
  ["M6", 27.360, 77.193],
  ["M6", 27.360, 82.593],
  ["M6", 27.360, 87.993],
  ["M6", 27.360, 93.393],
  ["M6", 27.360, 98.793],
  ["M6", 27.360, 104.193],
  ["M6", 27.360, 109.593],
  ["M6", 27.360, 114.993],
  ["M6", 27.360, 120.393],
  ["M6", 27.360, 125.793],
  ["M6", 27.360, 131.193],
  ["M6", 27.360, 136.593],
  ["M6", 27.360, 141.993],
  ["M6", 27.360, 147.393],
  ["M6", 27.360, 152.793],
  ["M6", 27.360, 158.193],
  ["M6", 45.600, 1.593],
  ["M6", 45.600, 6.993],
  ["M6", 45.600, 12.393],
  ["M6", 45.600, 17.793],
  ["M6", 45.600, 23.193],
  ["M6", 45.600, 28.593],
  ["M6", 45.600, 33.993],
  ["M6", 45.600, 39.393],
  ["M6", 45.600, 44.793],
  ["M6", 45.600, 50.193],
  ["M6", 45.600, 55.593],
  ["M6", 45.600, 60.993],
  ["M6", 45.600, 66.393],
  ["M6", 45.600, 71.793],
  ["M6", 45.600, 77.193],
  ["M6", 45.600, 82.593],
  ["M6", 45.600, 87.993],
  ["M6", 45.600, 93.393],
  ["M6", 45.600, 98.793],
  ["M6", 45.600, 104.193],
  ["M6", 45.600, 109.593],
  ["M6", 45.600, 114.993],
  ["M6", 45.600, 120.393],
  ["M6", 45.600, 125.793],
  ["M6", 45.600, 131.193],
  ["M6", 45.600, 136.593],
  ["M6", 45.600, 141.993],
  ["M6", 45.600, 147.393],
  ["M6", 45.600, 152.793],
  ["M6", 45.600, 158.193],
  ["M6", 63.840, 1.593],
  ["M6", 63.840, 6.993],
  ["M6", 63.840, 12.393],
  ["M6", 63.840, 17.793],
  ["M6", 63.840, 23.193],
  ["M6", 63.840, 28.593],
  ["M6", 63.840, 33.993],
  ["M6", 63.840, 39.393],
  ["M6", 63.840, 44.793],
  ["M6", 63.840, 50.193],
  ["M6", 63.840, 55.593],
  ["M6", 63.840, 60.993],
  ["M6", 63.840, 66.393],
  ["M6", 63.840, 71.793],
  ["M6", 63.840, 77.193],
  ["M6", 63.840, 82.593],
  ["M6", 63.840, 87.993],
  ["M6", 63.840, 93.393],
  ["M6", 63.840, 98.793],
  ["M6", 63.840, 104.193],
  ["M6", 63.840, 109.593],
  ["M6", 63.840, 114.993],
  ["M6", 63.840, 120.393],
  ["M6", 63.840, 125.793],
  ["M6", 63.840, 131.193],
  ["M6", 63.840, 136.593],
  ["M6", 63.840, 141.993],
  ["M6", 63.840, 147.393],
  ["M6", 63.840, 152.793],
  ["M6", 63.840, 158.193],
  ["M6", 82.080, 1.593],
  ["M6", 82.080, 6.993],
  ["M6", 82.080, 12.393],
  ["M6", 82.080, 17.793],
  ["M6", 82.080, 23.193],
  ["M6", 82.080, 28.593],
  ["M6", 82.080, 33.993],
  ["M6", 82.080, 39.393],
  ["M6", 82.080, 44.793],
  ["M6", 82.080, 50.193],
  ["M6", 82.080, 55.593],
  ["M6", 82.080, 60.993],
  ["M6", 82.080, 66.393],
  ["M6", 82.080, 71.793],
  ["M6", 82.080, 77.193],
  ["M6", 82.080, 82.593],
  ["M6", 82.080, 87.993],
  ["M6", 82.080, 93.393],
  ["M6", 82.080, 98.793],
  ["M6", 82.080, 104.193],
  ["M6", 82.080, 109.593],
  ["M6", 82.080, 114.993],
  ["M6", 82.080, 120.393],
  ["M6", 82.080, 125.793],
  ["M6", 82.080, 131.193],
  ["M6", 82.080, 136.593],
  ["M6", 82.080, 141.993],
  ["M6", 82.080, 147.393],
  ["M6", 82.080, 152.793],
  ["M6", 82.080, 158.193],
  ["M6", 100.320, 1.593],
  ["M6", 100.320, 6.993],
  ["M6", 100.320, 12.393],
  ["M6", 100.320, 17.793],
  ["M6", 100.320, 23.193],
  ["M6", 100.320, 28.593],
  ["M6", 100.320, 33.993],
  ["M6", 100.320, 39.393],
  ["M6", 100.320, 44.793],
  ["M6", 100.320, 50.193],
  ["M6", 100.320, 55.593],
  ["M6", 100.320, 60.993],
  ["M6", 100.320, 66.393],
  ["M6", 100.320, 71.793],
  ["M6", 100.320, 77.193],
  ["M6", 100.320, 82.593],
  ["M6", 100.320, 87.993],
  ["M6", 100.320, 93.393],
  ["M6", 100.320, 98.793],
  ["M6", 100.320, 104.193],
  ["M6", 100.320, 109.593],
  ["M6", 100.320, 114.993],
  ["M6", 100.320, 120.393],
  ["M6", 100.320, 125.793],
  ["M6", 100.320, 131.193],
  ["M6", 100.320, 136.593],
  ["M6", 100.320, 141.993],
  ["M6", 100.320, 147.393],
  ["M6", 100.320, 152.793],
  ["M6", 100.320, 158.193],
  ["M6", 118.560, 1.593],
  ["M6", 118.560, 6.993],
  ["M6", 118.560, 12.393],
  ["M6", 118.560, 17.793],
  ["M6", 118.560, 23.193],
  ["M6", 118.560, 28.593],
  ["M6", 118.560, 33.993],
  ["M6", 118.560, 39.393],
  ["M6", 118.560, 44.793],
  ["M6", 118.560, 50.193],
  ["M6", 118.560, 55.593],
  ["M6", 118.560, 60.993],
  ["M6", 118.560, 66.393],
  ["M6", 118.560, 71.793],
  ["M6", 118.560, 77.193],
  ["M6", 118.560, 82.593],
  ["M6", 118.560, 87.993],
  ["M6", 118.560, 93.393],
  ["M6", 118.560, 98.793],
  ["M6", 118.560, 104.193],
  ["M6", 118.560, 109.593],
  ["M6", 118.560, 114.993],
  ["M6", 118.560, 120.393],
  ["M6", 118.560, 125.793],
  ["M6", 118.560, 131.193],
  ["M6", 118.560, 136.593],
  ["M6", 118.560, 141.993],
  ["M6", 118.560, 147.393],
  ["M6", 118.560, 152.793],
  ["M6", 118.560, 158.193],
  ["M6", 136.800, 1.593],
  ["M6", 136.800, 6.993],
  ["M6", 136.800, 12.393],
  ["M6", 136.800, 17.793],
  ["M6", 136.800, 23.193],
  ["M6", 136.800, 28.593],
  ["M6", 136.800, 33.993],
  ["M6", 136.800, 39.393],
  ["M6", 136.800, 44.793],
  ["M6", 136.800, 50.193],
  ["M6", 136.800, 55.593],
  ["M6", 136.800, 60.993],
  ["M6", 136.800, 66.393],
  ["M6", 136.800, 71.793],
  ["M6", 136.800, 77.193],
  ["M6", 136.800, 82.593],
  ["M6", 136.800, 87.993],
  ["M6", 136.800, 93.393],
  ["M6", 136.800, 98.793],
  ["M6", 136.800, 104.193],
  ["M6", 136.800, 109.593],
  ["M6", 136.800, 114.993],
  ["M6", 136.800, 120.393],
  ["M6", 136.800, 125.793],
  ["M6", 136.800, 131.193],
  ["M6", 136.800, 136.593],
  ["M6", 136.800, 141.993],
  ["M6", 136.800, 147.393],
  ["M6", 136.800, 152.793],
  ["M6", 136.800, 158.193],
  ["M6", 155.040, 1.593],
  ["M6", 155.040, 6.993],
  ["M6", 155.040, 12.393],
  ["M6", 155.040, 17.793],
  ["M6", 155.040, 23.193],
  ["M6", 155.040, 28.593],
  ["M6", 155.040, 33.993],
  ["M6", 155.040, 39.393],
  ["M6", 155.040, 44.793],
  ["M6", 155.040, 50.193],
  ["M6", 155.040, 55.593],
  ["M6", 155.040, 60.993],
  ["M6", 155.040, 66.393],
  ["M6", 155.040, 71.793],
  ["M6", 155.040, 77.193],
  ["M6", 155.040, 82.593],
  ["M6", 155.040, 87.993],
  ["M6", 155.040, 93.393],
  ["M6", 155.040, 98.793],
  ["M6", 155.040, 104.193],
  ["M6", 155.040, 109.593],
  ["M6", 155.040, 114.993],
  ["M6", 155.040, 120.393],
  ["M6", 155.040, 125.793],
  ["M6", 155.040, 131.193],
  ["M6", 155.040, 136.593],
  ["M6", 155.040, 141.993],
  ["M6", 155.040, 147.393],
  ["M6", 155.040, 152.793],
  ["M6", 155.040, 158.193],
  ["M6", 173.280, 1.593],
  ["M6", 173.280, 6.993],
  ["M6", 173.280, 12.393],
  ["M6", 173.280, 17.793],
  ["M6", 173.280, 23.193],
  ["M6", 173.280, 28.593],
  ["M6", 173.280, 33.993],
  ["M6", 173.280, 39.393],
  ["M6", 173.280, 44.793],
  ["M6", 173.280, 50.193],
  ["M6", 173.280, 55.593],
  ["M6", 173.280, 60.993],
  ["M6", 173.280, 66.393],
  ["M6", 173.280, 71.793],
  ["M6", 173.280, 77.193],
  ["M6", 173.280, 82.593],
  ["M6", 173.280, 87.993],
  ["M6", 173.280, 93.393],
  ["M6", 173.280, 98.793],
  ["M6", 173.280, 104.193],
  ["M6", 173.280, 109.593],
  ["M6", 173.280, 114.993],
  ["M6", 173.280, 120.393],
  ["M6", 173.280, 125.793],
  ["M6", 173.280, 131.193],
  ["M6", 173.280, 136.593],
  ["M6", 173.280, 141.993],
  ["M6", 173.280, 147.393],
  ["M6", 173.280, 152.793],
  ["M6", 173.280, 158.193],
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
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode hands each reset to its pin, which the tester drives in step with the shift clock"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied per instance by the top"

[[crossing]]
scheme = "other"
from = ["u_ring_stop.matrix*", "shadow_enable*"]
to = ["u_project.active_*"]
reason = "ring-domain shadow registers, loaded into the active configuration only when the apply marker passes; the top synchronizes the apply once and holds the shadow registers still until its acknowledge"
