include = "signoff/vpp_top.limits.toml"
design = "designs/vpp_top.json"

# The slice's views that the layout was made with, its abstract once the routed slice has one, and
# the flow's results. A trial on an earlier stage names it, as in -D layout=5_1_grt.
[vars]
slice_views = "build/slice/base/abstract"
results = "build/top/results/asap7/vpp_top/base"
layout = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[mode]]
name = "func"
sdc = ["constraints/vpp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "vpp_slice"
lef = "$slice_views/vpp_slice.lef"
gds = "$slice_views/vpp_slice.gds"
lib = { slow = "$slice_views/vpp_slice_slow.lib", typical = "$slice_views/vpp_slice_typical.lib", fast = "$slice_views/vpp_slice_fast.lib" }

# The SoC's M8 straps cross the top's M7 straps every 21.6 um, and each crossing feeds the grid.
# The points come from make top-power-sources.
[power]
sources.VDD = [
  ["M7", 587.392, 5.400],
  ["M7", 587.392, 27.000],
  ["M7", 587.392, 48.600],
  ["M7", 587.392, 70.200],
  ["M7", 587.392, 91.800],
  ["M7", 587.392, 113.400],
  ["M7", 587.392, 135.000],
  ["M7", 587.392, 156.600],
  ["M7", 587.392, 178.200],
  ["M7", 587.392, 199.800],
  ["M7", 587.392, 221.400],
  ["M7", 587.392, 243.000],
  ["M7", 587.392, 264.600],
  ["M7", 587.392, 286.200],
  ["M7", 587.392, 307.800],
  ["M7", 587.392, 329.400],
  ["M7", 587.392, 351.000],
  ["M7", 568.768, 5.400],
  ["M7", 568.768, 27.000],
  ["M7", 568.768, 48.600],
  ["M7", 568.768, 70.200],
  ["M7", 568.768, 91.800],
  ["M7", 568.768, 113.400],
  ["M7", 568.768, 135.000],
  ["M7", 568.768, 156.600],
  ["M7", 568.768, 178.200],
  ["M7", 568.768, 199.800],
  ["M7", 568.768, 221.400],
  ["M7", 568.768, 243.000],
  ["M7", 568.768, 264.600],
  ["M7", 568.768, 286.200],
  ["M7", 568.768, 307.800],
  ["M7", 568.768, 329.400],
  ["M7", 568.768, 351.000],
  ["M7", 550.144, 5.400],
  ["M7", 550.144, 27.000],
  ["M7", 550.144, 48.600],
  ["M7", 550.144, 70.200],
  ["M7", 550.144, 91.800],
  ["M7", 550.144, 113.400],
  ["M7", 550.144, 135.000],
  ["M7", 550.144, 156.600],
  ["M7", 550.144, 178.200],
  ["M7", 550.144, 199.800],
  ["M7", 550.144, 221.400],
  ["M7", 550.144, 243.000],
  ["M7", 550.144, 264.600],
  ["M7", 550.144, 286.200],
  ["M7", 550.144, 307.800],
  ["M7", 550.144, 329.400],
  ["M7", 550.144, 351.000],
  ["M7", 531.520, 5.400],
  ["M7", 531.520, 27.000],
  ["M7", 531.520, 48.600],
  ["M7", 531.520, 70.200],
  ["M7", 531.520, 91.800],
  ["M7", 531.520, 113.400],
  ["M7", 531.520, 135.000],
  ["M7", 531.520, 156.600],
  ["M7", 531.520, 178.200],
  ["M7", 531.520, 199.800],
  ["M7", 531.520, 221.400],
  ["M7", 531.520, 243.000],
  ["M7", 531.520, 264.600],
  ["M7", 531.520, 286.200],
  ["M7", 531.520, 307.800],
  ["M7", 531.520, 329.400],
  ["M7", 531.520, 351.000],
  ["M7", 512.896, 5.400],
  ["M7", 512.896, 27.000],
  ["M7", 512.896, 48.600],
  ["M7", 512.896, 70.200],
  ["M7", 512.896, 91.800],
  ["M7", 512.896, 113.400],
  ["M7", 512.896, 135.000],
  ["M7", 512.896, 156.600],
  ["M7", 512.896, 178.200],
  ["M7", 512.896, 199.800],
  ["M7", 512.896, 221.400],
  ["M7", 512.896, 243.000],
  ["M7", 512.896, 264.600],
  ["M7", 512.896, 286.200],
  ["M7", 512.896, 307.800],
  ["M7", 512.896, 329.400],
  ["M7", 512.896, 351.000],
  ["M7", 494.272, 5.400],
  ["M7", 494.272, 27.000],
  ["M7", 494.272, 48.600],
  ["M7", 494.272, 70.200],
  ["M7", 494.272, 91.800],
  ["M7", 494.272, 113.400],
  ["M7", 494.272, 135.000],
  ["M7", 494.272, 156.600],
  ["M7", 494.272, 178.200],
  ["M7", 494.272, 199.800],
  ["M7", 494.272, 221.400],
  ["M7", 494.272, 243.000],
  ["M7", 494.272, 264.600],
  ["M7", 494.272, 286.200],
  ["M7", 494.272, 307.800],
  ["M7", 494.272, 329.400],
  ["M7", 494.272, 351.000],
  ["M7", 475.648, 5.400],
  ["M7", 475.648, 27.000],
  ["M7", 475.648, 48.600],
  ["M7", 475.648, 70.200],
  ["M7", 475.648, 91.800],
  ["M7", 475.648, 113.400],
  ["M7", 475.648, 135.000],
  ["M7", 475.648, 156.600],
  ["M7", 475.648, 178.200],
  ["M7", 475.648, 199.800],
  ["M7", 475.648, 221.400],
  ["M7", 475.648, 243.000],
  ["M7", 475.648, 264.600],
  ["M7", 475.648, 286.200],
  ["M7", 475.648, 307.800],
  ["M7", 475.648, 329.400],
  ["M7", 475.648, 351.000],
  ["M7", 457.024, 5.400],
  ["M7", 457.024, 27.000],
  ["M7", 457.024, 48.600],
  ["M7", 457.024, 70.200],
  ["M7", 457.024, 91.800],
  ["M7", 457.024, 113.400],
  ["M7", 457.024, 135.000],
  ["M7", 457.024, 156.600],
  ["M7", 457.024, 178.200],
  ["M7", 457.024, 199.800],
  ["M7", 457.024, 221.400],
  ["M7", 457.024, 243.000],
  ["M7", 457.024, 264.600],
  ["M7", 457.024, 286.200],
  ["M7", 457.024, 307.800],
  ["M7", 457.024, 329.400],
  ["M7", 457.024, 351.000],
  ["M7", 438.400, 5.400],
  ["M7", 438.400, 27.000],
  ["M7", 438.400, 48.600],
  ["M7", 438.400, 70.200],
  ["M7", 438.400, 91.800],
  ["M7", 438.400, 113.400],
  ["M7", 438.400, 135.000],
  ["M7", 438.400, 156.600],
  ["M7", 438.400, 178.200],
  ["M7", 438.400, 199.800],
  ["M7", 438.400, 221.400],
  ["M7", 438.400, 243.000],
  ["M7", 438.400, 264.600],
  ["M7", 438.400, 286.200],
  ["M7", 438.400, 307.800],
  ["M7", 438.400, 329.400],
  ["M7", 438.400, 351.000],
  ["M7", 419.776, 5.400],
  ["M7", 419.776, 27.000],
  ["M7", 419.776, 48.600],
  ["M7", 419.776, 70.200],
  ["M7", 419.776, 91.800],
  ["M7", 419.776, 113.400],
  ["M7", 419.776, 135.000],
  ["M7", 419.776, 156.600],
  ["M7", 419.776, 178.200],
  ["M7", 419.776, 199.800],
  ["M7", 419.776, 221.400],
  ["M7", 419.776, 243.000],
  ["M7", 419.776, 264.600],
  ["M7", 419.776, 286.200],
  ["M7", 419.776, 307.800],
  ["M7", 419.776, 329.400],
  ["M7", 419.776, 351.000],
  ["M7", 401.152, 5.400],
  ["M7", 401.152, 27.000],
  ["M7", 401.152, 48.600],
  ["M7", 401.152, 70.200],
  ["M7", 401.152, 91.800],
  ["M7", 401.152, 113.400],
  ["M7", 401.152, 135.000],
  ["M7", 401.152, 156.600],
  ["M7", 401.152, 178.200],
  ["M7", 401.152, 199.800],
  ["M7", 401.152, 221.400],
  ["M7", 401.152, 243.000],
  ["M7", 401.152, 264.600],
  ["M7", 401.152, 286.200],
  ["M7", 401.152, 307.800],
  ["M7", 401.152, 329.400],
  ["M7", 401.152, 351.000],
  ["M7", 382.528, 5.400],
  ["M7", 382.528, 27.000],
  ["M7", 382.528, 48.600],
  ["M7", 382.528, 70.200],
  ["M7", 382.528, 91.800],
  ["M7", 382.528, 113.400],
  ["M7", 382.528, 135.000],
  ["M7", 382.528, 156.600],
  ["M7", 382.528, 178.200],
  ["M7", 382.528, 199.800],
  ["M7", 382.528, 221.400],
  ["M7", 382.528, 243.000],
  ["M7", 382.528, 264.600],
  ["M7", 382.528, 286.200],
  ["M7", 382.528, 307.800],
  ["M7", 382.528, 329.400],
  ["M7", 382.528, 351.000],
  ["M7", 363.904, 5.400],
  ["M7", 363.904, 27.000],
  ["M7", 363.904, 48.600],
  ["M7", 363.904, 70.200],
  ["M7", 363.904, 91.800],
  ["M7", 363.904, 113.400],
  ["M7", 363.904, 135.000],
  ["M7", 363.904, 156.600],
  ["M7", 363.904, 178.200],
  ["M7", 363.904, 199.800],
  ["M7", 363.904, 221.400],
  ["M7", 363.904, 243.000],
  ["M7", 363.904, 264.600],
  ["M7", 363.904, 286.200],
  ["M7", 363.904, 307.800],
  ["M7", 363.904, 329.400],
  ["M7", 363.904, 351.000],
  ["M7", 345.280, 5.400],
  ["M7", 345.280, 27.000],
  ["M7", 345.280, 48.600],
  ["M7", 345.280, 70.200],
  ["M7", 345.280, 91.800],
  ["M7", 345.280, 113.400],
  ["M7", 345.280, 135.000],
  ["M7", 345.280, 156.600],
  ["M7", 345.280, 178.200],
  ["M7", 345.280, 199.800],
  ["M7", 345.280, 221.400],
  ["M7", 345.280, 243.000],
  ["M7", 345.280, 264.600],
  ["M7", 345.280, 286.200],
  ["M7", 345.280, 307.800],
  ["M7", 345.280, 329.400],
  ["M7", 345.280, 351.000],
  ["M7", 326.656, 5.400],
  ["M7", 326.656, 27.000],
  ["M7", 326.656, 48.600],
  ["M7", 326.656, 70.200],
  ["M7", 326.656, 91.800],
  ["M7", 326.656, 113.400],
  ["M7", 326.656, 135.000],
  ["M7", 326.656, 156.600],
  ["M7", 326.656, 178.200],
  ["M7", 326.656, 199.800],
  ["M7", 326.656, 221.400],
  ["M7", 326.656, 243.000],
  ["M7", 326.656, 264.600],
  ["M7", 326.656, 286.200],
  ["M7", 326.656, 307.800],
  ["M7", 326.656, 329.400],
  ["M7", 326.656, 351.000],
  ["M7", 308.032, 5.400],
  ["M7", 308.032, 27.000],
  ["M7", 308.032, 48.600],
  ["M7", 308.032, 70.200],
  ["M7", 308.032, 91.800],
  ["M7", 308.032, 113.400],
  ["M7", 308.032, 135.000],
  ["M7", 308.032, 156.600],
  ["M7", 308.032, 178.200],
  ["M7", 308.032, 199.800],
  ["M7", 308.032, 221.400],
  ["M7", 308.032, 243.000],
  ["M7", 308.032, 264.600],
  ["M7", 308.032, 286.200],
  ["M7", 308.032, 307.800],
  ["M7", 308.032, 329.400],
  ["M7", 308.032, 351.000],
  ["M7", 289.408, 5.400],
  ["M7", 289.408, 27.000],
  ["M7", 289.408, 48.600],
  ["M7", 289.408, 70.200],
  ["M7", 289.408, 91.800],
  ["M7", 289.408, 113.400],
  ["M7", 289.408, 135.000],
  ["M7", 289.408, 156.600],
  ["M7", 289.408, 178.200],
  ["M7", 289.408, 199.800],
  ["M7", 289.408, 221.400],
  ["M7", 289.408, 243.000],
  ["M7", 289.408, 264.600],
  ["M7", 289.408, 286.200],
  ["M7", 289.408, 307.800],
  ["M7", 289.408, 329.400],
  ["M7", 289.408, 351.000],
  ["M7", 270.784, 5.400],
  ["M7", 270.784, 27.000],
  ["M7", 270.784, 48.600],
  ["M7", 270.784, 70.200],
  ["M7", 270.784, 91.800],
  ["M7", 270.784, 113.400],
  ["M7", 270.784, 135.000],
  ["M7", 270.784, 156.600],
  ["M7", 270.784, 178.200],
  ["M7", 270.784, 199.800],
  ["M7", 270.784, 221.400],
  ["M7", 270.784, 243.000],
  ["M7", 270.784, 264.600],
  ["M7", 270.784, 286.200],
  ["M7", 270.784, 307.800],
  ["M7", 270.784, 329.400],
  ["M7", 270.784, 351.000],
  ["M7", 252.160, 5.400],
  ["M7", 252.160, 27.000],
  ["M7", 252.160, 48.600],
  ["M7", 252.160, 70.200],
  ["M7", 252.160, 91.800],
  ["M7", 252.160, 113.400],
  ["M7", 252.160, 135.000],
  ["M7", 252.160, 156.600],
  ["M7", 252.160, 178.200],
  ["M7", 252.160, 199.800],
  ["M7", 252.160, 221.400],
  ["M7", 252.160, 243.000],
  ["M7", 252.160, 264.600],
  ["M7", 252.160, 286.200],
  ["M7", 252.160, 307.800],
  ["M7", 252.160, 329.400],
  ["M7", 252.160, 351.000],
  ["M7", 233.536, 5.400],
  ["M7", 233.536, 27.000],
  ["M7", 233.536, 48.600],
  ["M7", 233.536, 70.200],
  ["M7", 233.536, 91.800],
  ["M7", 233.536, 113.400],
  ["M7", 233.536, 135.000],
  ["M7", 233.536, 156.600],
  ["M7", 233.536, 178.200],
  ["M7", 233.536, 199.800],
  ["M7", 233.536, 221.400],
  ["M7", 233.536, 243.000],
  ["M7", 233.536, 264.600],
  ["M7", 233.536, 286.200],
  ["M7", 233.536, 307.800],
  ["M7", 233.536, 329.400],
  ["M7", 233.536, 351.000],
  ["M7", 214.912, 5.400],
  ["M7", 214.912, 27.000],
  ["M7", 214.912, 48.600],
  ["M7", 214.912, 70.200],
  ["M7", 214.912, 91.800],
  ["M7", 214.912, 113.400],
  ["M7", 214.912, 135.000],
  ["M7", 214.912, 156.600],
  ["M7", 214.912, 178.200],
  ["M7", 214.912, 199.800],
  ["M7", 214.912, 221.400],
  ["M7", 214.912, 243.000],
  ["M7", 214.912, 264.600],
  ["M7", 214.912, 286.200],
  ["M7", 214.912, 307.800],
  ["M7", 214.912, 329.400],
  ["M7", 214.912, 351.000],
  ["M7", 196.288, 5.400],
  ["M7", 196.288, 27.000],
  ["M7", 196.288, 48.600],
  ["M7", 196.288, 70.200],
  ["M7", 196.288, 91.800],
  ["M7", 196.288, 113.400],
  ["M7", 196.288, 135.000],
  ["M7", 196.288, 156.600],
  ["M7", 196.288, 178.200],
  ["M7", 196.288, 199.800],
  ["M7", 196.288, 221.400],
  ["M7", 196.288, 243.000],
  ["M7", 196.288, 264.600],
  ["M7", 196.288, 286.200],
  ["M7", 196.288, 307.800],
  ["M7", 196.288, 329.400],
  ["M7", 196.288, 351.000],
  ["M7", 177.664, 5.400],
  ["M7", 177.664, 27.000],
  ["M7", 177.664, 48.600],
  ["M7", 177.664, 70.200],
  ["M7", 177.664, 91.800],
  ["M7", 177.664, 113.400],
  ["M7", 177.664, 135.000],
  ["M7", 177.664, 156.600],
  ["M7", 177.664, 178.200],
  ["M7", 177.664, 199.800],
  ["M7", 177.664, 221.400],
  ["M7", 177.664, 243.000],
  ["M7", 177.664, 264.600],
  ["M7", 177.664, 286.200],
  ["M7", 177.664, 307.800],
  ["M7", 177.664, 329.400],
  ["M7", 177.664, 351.000],
  ["M7", 159.040, 5.400],
  ["M7", 159.040, 27.000],
  ["M7", 159.040, 48.600],
  ["M7", 159.040, 70.200],
  ["M7", 159.040, 91.800],
  ["M7", 159.040, 113.400],
  ["M7", 159.040, 135.000],
  ["M7", 159.040, 156.600],
  ["M7", 159.040, 178.200],
  ["M7", 159.040, 199.800],
  ["M7", 159.040, 221.400],
  ["M7", 159.040, 243.000],
  ["M7", 159.040, 264.600],
  ["M7", 159.040, 286.200],
  ["M7", 159.040, 307.800],
  ["M7", 159.040, 329.400],
  ["M7", 159.040, 351.000],
  ["M7", 140.416, 5.400],
  ["M7", 140.416, 27.000],
  ["M7", 140.416, 48.600],
  ["M7", 140.416, 70.200],
  ["M7", 140.416, 91.800],
  ["M7", 140.416, 113.400],
  ["M7", 140.416, 135.000],
  ["M7", 140.416, 156.600],
  ["M7", 140.416, 178.200],
  ["M7", 140.416, 199.800],
  ["M7", 140.416, 221.400],
  ["M7", 140.416, 243.000],
  ["M7", 140.416, 264.600],
  ["M7", 140.416, 286.200],
  ["M7", 140.416, 307.800],
  ["M7", 140.416, 329.400],
  ["M7", 140.416, 351.000],
  ["M7", 121.792, 5.400],
  ["M7", 121.792, 27.000],
  ["M7", 121.792, 48.600],
  ["M7", 121.792, 70.200],
  ["M7", 121.792, 91.800],
  ["M7", 121.792, 113.400],
  ["M7", 121.792, 135.000],
  ["M7", 121.792, 156.600],
  ["M7", 121.792, 178.200],
  ["M7", 121.792, 199.800],
  ["M7", 121.792, 221.400],
  ["M7", 121.792, 243.000],
  ["M7", 121.792, 264.600],
  ["M7", 121.792, 286.200],
  ["M7", 121.792, 307.800],
  ["M7", 121.792, 329.400],
  ["M7", 121.792, 351.000],
  ["M7", 103.168, 5.400],
  ["M7", 103.168, 27.000],
  ["M7", 103.168, 48.600],
  ["M7", 103.168, 70.200],
  ["M7", 103.168, 91.800],
  ["M7", 103.168, 113.400],
  ["M7", 103.168, 135.000],
  ["M7", 103.168, 156.600],
  ["M7", 103.168, 178.200],
  ["M7", 103.168, 199.800],
  ["M7", 103.168, 221.400],
  ["M7", 103.168, 243.000],
  ["M7", 103.168, 264.600],
  ["M7", 103.168, 286.200],
  ["M7", 103.168, 307.800],
  ["M7", 103.168, 329.400],
  ["M7", 103.168, 351.000],
  ["M7", 84.544, 5.400],
  ["M7", 84.544, 27.000],
  ["M7", 84.544, 48.600],
  ["M7", 84.544, 70.200],
  ["M7", 84.544, 91.800],
  ["M7", 84.544, 113.400],
  ["M7", 84.544, 135.000],
  ["M7", 84.544, 156.600],
  ["M7", 84.544, 178.200],
  ["M7", 84.544, 199.800],
  ["M7", 84.544, 221.400],
  ["M7", 84.544, 243.000],
  ["M7", 84.544, 264.600],
  ["M7", 84.544, 286.200],
  ["M7", 84.544, 307.800],
  ["M7", 84.544, 329.400],
  ["M7", 84.544, 351.000],
  ["M7", 65.920, 5.400],
  ["M7", 65.920, 27.000],
  ["M7", 65.920, 48.600],
  ["M7", 65.920, 70.200],
  ["M7", 65.920, 91.800],
  ["M7", 65.920, 113.400],
  ["M7", 65.920, 135.000],
  ["M7", 65.920, 156.600],
  ["M7", 65.920, 178.200],
  ["M7", 65.920, 199.800],
  ["M7", 65.920, 221.400],
  ["M7", 65.920, 243.000],
  ["M7", 65.920, 264.600],
  ["M7", 65.920, 286.200],
  ["M7", 65.920, 307.800],
  ["M7", 65.920, 329.400],
  ["M7", 65.920, 351.000],
  ["M7", 47.296, 5.400],
  ["M7", 47.296, 27.000],
  ["M7", 47.296, 48.600],
  ["M7", 47.296, 70.200],
  ["M7", 47.296, 91.800],
  ["M7", 47.296, 113.400],
  ["M7", 47.296, 135.000],
  ["M7", 47.296, 156.600],
  ["M7", 47.296, 178.200],
  ["M7", 47.296, 199.800],
  ["M7", 47.296, 221.400],
  ["M7", 47.296, 243.000],
  ["M7", 47.296, 264.600],
  ["M7", 47.296, 286.200],
  ["M7", 47.296, 307.800],
  ["M7", 47.296, 329.400],
  ["M7", 47.296, 351.000],
  ["M7", 28.672, 5.400],
  ["M7", 28.672, 27.000],
  ["M7", 28.672, 48.600],
  ["M7", 28.672, 70.200],
  ["M7", 28.672, 91.800],
  ["M7", 28.672, 113.400],
  ["M7", 28.672, 135.000],
  ["M7", 28.672, 156.600],
  ["M7", 28.672, 178.200],
  ["M7", 28.672, 199.800],
  ["M7", 28.672, 221.400],
  ["M7", 28.672, 243.000],
  ["M7", 28.672, 264.600],
  ["M7", 28.672, 286.200],
  ["M7", 28.672, 307.800],
  ["M7", 28.672, 329.400],
  ["M7", 28.672, 351.000],
  ["M7", 10.048, 5.400],
  ["M7", 10.048, 27.000],
  ["M7", 10.048, 48.600],
  ["M7", 10.048, 70.200],
  ["M7", 10.048, 91.800],
  ["M7", 10.048, 113.400],
  ["M7", 10.048, 135.000],
  ["M7", 10.048, 156.600],
  ["M7", 10.048, 178.200],
  ["M7", 10.048, 199.800],
  ["M7", 10.048, 221.400],
  ["M7", 10.048, 243.000],
  ["M7", 10.048, 264.600],
  ["M7", 10.048, 286.200],
  ["M7", 10.048, 307.800],
  ["M7", 10.048, 329.400],
  ["M7", 10.048, 351.000],
]
sources.VSS = [
  ["M7", 586.656, 16.200],
  ["M7", 586.656, 37.800],
  ["M7", 586.656, 59.400],
  ["M7", 586.656, 81.000],
  ["M7", 586.656, 102.600],
  ["M7", 586.656, 124.200],
  ["M7", 586.656, 145.800],
  ["M7", 586.656, 167.400],
  ["M7", 586.656, 189.000],
  ["M7", 586.656, 210.600],
  ["M7", 586.656, 232.200],
  ["M7", 586.656, 253.800],
  ["M7", 586.656, 275.400],
  ["M7", 586.656, 297.000],
  ["M7", 586.656, 318.600],
  ["M7", 586.656, 340.200],
  ["M7", 586.656, 361.800],
  ["M7", 568.032, 16.200],
  ["M7", 568.032, 37.800],
  ["M7", 568.032, 59.400],
  ["M7", 568.032, 81.000],
  ["M7", 568.032, 102.600],
  ["M7", 568.032, 124.200],
  ["M7", 568.032, 145.800],
  ["M7", 568.032, 167.400],
  ["M7", 568.032, 189.000],
  ["M7", 568.032, 210.600],
  ["M7", 568.032, 232.200],
  ["M7", 568.032, 253.800],
  ["M7", 568.032, 275.400],
  ["M7", 568.032, 297.000],
  ["M7", 568.032, 318.600],
  ["M7", 568.032, 340.200],
  ["M7", 568.032, 361.800],
  ["M7", 549.408, 16.200],
  ["M7", 549.408, 37.800],
  ["M7", 549.408, 59.400],
  ["M7", 549.408, 81.000],
  ["M7", 549.408, 102.600],
  ["M7", 549.408, 124.200],
  ["M7", 549.408, 145.800],
  ["M7", 549.408, 167.400],
  ["M7", 549.408, 189.000],
  ["M7", 549.408, 210.600],
  ["M7", 549.408, 232.200],
  ["M7", 549.408, 253.800],
  ["M7", 549.408, 275.400],
  ["M7", 549.408, 297.000],
  ["M7", 549.408, 318.600],
  ["M7", 549.408, 340.200],
  ["M7", 549.408, 361.800],
  ["M7", 530.784, 16.200],
  ["M7", 530.784, 37.800],
  ["M7", 530.784, 59.400],
  ["M7", 530.784, 81.000],
  ["M7", 530.784, 102.600],
  ["M7", 530.784, 124.200],
  ["M7", 530.784, 145.800],
  ["M7", 530.784, 167.400],
  ["M7", 530.784, 189.000],
  ["M7", 530.784, 210.600],
  ["M7", 530.784, 232.200],
  ["M7", 530.784, 253.800],
  ["M7", 530.784, 275.400],
  ["M7", 530.784, 297.000],
  ["M7", 530.784, 318.600],
  ["M7", 530.784, 340.200],
  ["M7", 530.784, 361.800],
  ["M7", 512.160, 16.200],
  ["M7", 512.160, 37.800],
  ["M7", 512.160, 59.400],
  ["M7", 512.160, 81.000],
  ["M7", 512.160, 102.600],
  ["M7", 512.160, 124.200],
  ["M7", 512.160, 145.800],
  ["M7", 512.160, 167.400],
  ["M7", 512.160, 189.000],
  ["M7", 512.160, 210.600],
  ["M7", 512.160, 232.200],
  ["M7", 512.160, 253.800],
  ["M7", 512.160, 275.400],
  ["M7", 512.160, 297.000],
  ["M7", 512.160, 318.600],
  ["M7", 512.160, 340.200],
  ["M7", 512.160, 361.800],
  ["M7", 493.536, 16.200],
  ["M7", 493.536, 37.800],
  ["M7", 493.536, 59.400],
  ["M7", 493.536, 81.000],
  ["M7", 493.536, 102.600],
  ["M7", 493.536, 124.200],
  ["M7", 493.536, 145.800],
  ["M7", 493.536, 167.400],
  ["M7", 493.536, 189.000],
  ["M7", 493.536, 210.600],
  ["M7", 493.536, 232.200],
  ["M7", 493.536, 253.800],
  ["M7", 493.536, 275.400],
  ["M7", 493.536, 297.000],
  ["M7", 493.536, 318.600],
  ["M7", 493.536, 340.200],
  ["M7", 493.536, 361.800],
  ["M7", 474.912, 16.200],
  ["M7", 474.912, 37.800],
  ["M7", 474.912, 59.400],
  ["M7", 474.912, 81.000],
  ["M7", 474.912, 102.600],
  ["M7", 474.912, 124.200],
  ["M7", 474.912, 145.800],
  ["M7", 474.912, 167.400],
  ["M7", 474.912, 189.000],
  ["M7", 474.912, 210.600],
  ["M7", 474.912, 232.200],
  ["M7", 474.912, 253.800],
  ["M7", 474.912, 275.400],
  ["M7", 474.912, 297.000],
  ["M7", 474.912, 318.600],
  ["M7", 474.912, 340.200],
  ["M7", 474.912, 361.800],
  ["M7", 456.288, 16.200],
  ["M7", 456.288, 37.800],
  ["M7", 456.288, 59.400],
  ["M7", 456.288, 81.000],
  ["M7", 456.288, 102.600],
  ["M7", 456.288, 124.200],
  ["M7", 456.288, 145.800],
  ["M7", 456.288, 167.400],
  ["M7", 456.288, 189.000],
  ["M7", 456.288, 210.600],
  ["M7", 456.288, 232.200],
  ["M7", 456.288, 253.800],
  ["M7", 456.288, 275.400],
  ["M7", 456.288, 297.000],
  ["M7", 456.288, 318.600],
  ["M7", 456.288, 340.200],
  ["M7", 456.288, 361.800],
  ["M7", 437.664, 16.200],
  ["M7", 437.664, 37.800],
  ["M7", 437.664, 59.400],
  ["M7", 437.664, 81.000],
  ["M7", 437.664, 102.600],
  ["M7", 437.664, 124.200],
  ["M7", 437.664, 145.800],
  ["M7", 437.664, 167.400],
  ["M7", 437.664, 189.000],
  ["M7", 437.664, 210.600],
  ["M7", 437.664, 232.200],
  ["M7", 437.664, 253.800],
  ["M7", 437.664, 275.400],
  ["M7", 437.664, 297.000],
  ["M7", 437.664, 318.600],
  ["M7", 437.664, 340.200],
  ["M7", 437.664, 361.800],
  ["M7", 419.040, 16.200],
  ["M7", 419.040, 37.800],
  ["M7", 419.040, 59.400],
  ["M7", 419.040, 81.000],
  ["M7", 419.040, 102.600],
  ["M7", 419.040, 124.200],
  ["M7", 419.040, 145.800],
  ["M7", 419.040, 167.400],
  ["M7", 419.040, 189.000],
  ["M7", 419.040, 210.600],
  ["M7", 419.040, 232.200],
  ["M7", 419.040, 253.800],
  ["M7", 419.040, 275.400],
  ["M7", 419.040, 297.000],
  ["M7", 419.040, 318.600],
  ["M7", 419.040, 340.200],
  ["M7", 419.040, 361.800],
  ["M7", 400.416, 16.200],
  ["M7", 400.416, 37.800],
  ["M7", 400.416, 59.400],
  ["M7", 400.416, 81.000],
  ["M7", 400.416, 102.600],
  ["M7", 400.416, 124.200],
  ["M7", 400.416, 145.800],
  ["M7", 400.416, 167.400],
  ["M7", 400.416, 189.000],
  ["M7", 400.416, 210.600],
  ["M7", 400.416, 232.200],
  ["M7", 400.416, 253.800],
  ["M7", 400.416, 275.400],
  ["M7", 400.416, 297.000],
  ["M7", 400.416, 318.600],
  ["M7", 400.416, 340.200],
  ["M7", 400.416, 361.800],
  ["M7", 381.792, 16.200],
  ["M7", 381.792, 37.800],
  ["M7", 381.792, 59.400],
  ["M7", 381.792, 81.000],
  ["M7", 381.792, 102.600],
  ["M7", 381.792, 124.200],
  ["M7", 381.792, 145.800],
  ["M7", 381.792, 167.400],
  ["M7", 381.792, 189.000],
  ["M7", 381.792, 210.600],
  ["M7", 381.792, 232.200],
  ["M7", 381.792, 253.800],
  ["M7", 381.792, 275.400],
  ["M7", 381.792, 297.000],
  ["M7", 381.792, 318.600],
  ["M7", 381.792, 340.200],
  ["M7", 381.792, 361.800],
  ["M7", 363.168, 16.200],
  ["M7", 363.168, 37.800],
  ["M7", 363.168, 59.400],
  ["M7", 363.168, 81.000],
  ["M7", 363.168, 102.600],
  ["M7", 363.168, 124.200],
  ["M7", 363.168, 145.800],
  ["M7", 363.168, 167.400],
  ["M7", 363.168, 189.000],
  ["M7", 363.168, 210.600],
  ["M7", 363.168, 232.200],
  ["M7", 363.168, 253.800],
  ["M7", 363.168, 275.400],
  ["M7", 363.168, 297.000],
  ["M7", 363.168, 318.600],
  ["M7", 363.168, 340.200],
  ["M7", 363.168, 361.800],
  ["M7", 344.544, 16.200],
  ["M7", 344.544, 37.800],
  ["M7", 344.544, 59.400],
  ["M7", 344.544, 81.000],
  ["M7", 344.544, 102.600],
  ["M7", 344.544, 124.200],
  ["M7", 344.544, 145.800],
  ["M7", 344.544, 167.400],
  ["M7", 344.544, 189.000],
  ["M7", 344.544, 210.600],
  ["M7", 344.544, 232.200],
  ["M7", 344.544, 253.800],
  ["M7", 344.544, 275.400],
  ["M7", 344.544, 297.000],
  ["M7", 344.544, 318.600],
  ["M7", 344.544, 340.200],
  ["M7", 344.544, 361.800],
  ["M7", 325.920, 16.200],
  ["M7", 325.920, 37.800],
  ["M7", 325.920, 59.400],
  ["M7", 325.920, 81.000],
  ["M7", 325.920, 102.600],
  ["M7", 325.920, 124.200],
  ["M7", 325.920, 145.800],
  ["M7", 325.920, 167.400],
  ["M7", 325.920, 189.000],
  ["M7", 325.920, 210.600],
  ["M7", 325.920, 232.200],
  ["M7", 325.920, 253.800],
  ["M7", 325.920, 275.400],
  ["M7", 325.920, 297.000],
  ["M7", 325.920, 318.600],
  ["M7", 325.920, 340.200],
  ["M7", 325.920, 361.800],
  ["M7", 307.296, 16.200],
  ["M7", 307.296, 37.800],
  ["M7", 307.296, 59.400],
  ["M7", 307.296, 81.000],
  ["M7", 307.296, 102.600],
  ["M7", 307.296, 124.200],
  ["M7", 307.296, 145.800],
  ["M7", 307.296, 167.400],
  ["M7", 307.296, 189.000],
  ["M7", 307.296, 210.600],
  ["M7", 307.296, 232.200],
  ["M7", 307.296, 253.800],
  ["M7", 307.296, 275.400],
  ["M7", 307.296, 297.000],
  ["M7", 307.296, 318.600],
  ["M7", 307.296, 340.200],
  ["M7", 307.296, 361.800],
  ["M7", 288.672, 16.200],
  ["M7", 288.672, 37.800],
  ["M7", 288.672, 59.400],
  ["M7", 288.672, 81.000],
  ["M7", 288.672, 102.600],
  ["M7", 288.672, 124.200],
  ["M7", 288.672, 145.800],
  ["M7", 288.672, 167.400],
  ["M7", 288.672, 189.000],
  ["M7", 288.672, 210.600],
  ["M7", 288.672, 232.200],
  ["M7", 288.672, 253.800],
  ["M7", 288.672, 275.400],
  ["M7", 288.672, 297.000],
  ["M7", 288.672, 318.600],
  ["M7", 288.672, 340.200],
  ["M7", 288.672, 361.800],
  ["M7", 270.048, 16.200],
  ["M7", 270.048, 37.800],
  ["M7", 270.048, 59.400],
  ["M7", 270.048, 81.000],
  ["M7", 270.048, 102.600],
  ["M7", 270.048, 124.200],
  ["M7", 270.048, 145.800],
  ["M7", 270.048, 167.400],
  ["M7", 270.048, 189.000],
  ["M7", 270.048, 210.600],
  ["M7", 270.048, 232.200],
  ["M7", 270.048, 253.800],
  ["M7", 270.048, 275.400],
  ["M7", 270.048, 297.000],
  ["M7", 270.048, 318.600],
  ["M7", 270.048, 340.200],
  ["M7", 270.048, 361.800],
  ["M7", 251.424, 16.200],
  ["M7", 251.424, 37.800],
  ["M7", 251.424, 59.400],
  ["M7", 251.424, 81.000],
  ["M7", 251.424, 102.600],
  ["M7", 251.424, 124.200],
  ["M7", 251.424, 145.800],
  ["M7", 251.424, 167.400],
  ["M7", 251.424, 189.000],
  ["M7", 251.424, 210.600],
  ["M7", 251.424, 232.200],
  ["M7", 251.424, 253.800],
  ["M7", 251.424, 275.400],
  ["M7", 251.424, 297.000],
  ["M7", 251.424, 318.600],
  ["M7", 251.424, 340.200],
  ["M7", 251.424, 361.800],
  ["M7", 232.800, 16.200],
  ["M7", 232.800, 37.800],
  ["M7", 232.800, 59.400],
  ["M7", 232.800, 81.000],
  ["M7", 232.800, 102.600],
  ["M7", 232.800, 124.200],
  ["M7", 232.800, 145.800],
  ["M7", 232.800, 167.400],
  ["M7", 232.800, 189.000],
  ["M7", 232.800, 210.600],
  ["M7", 232.800, 232.200],
  ["M7", 232.800, 253.800],
  ["M7", 232.800, 275.400],
  ["M7", 232.800, 297.000],
  ["M7", 232.800, 318.600],
  ["M7", 232.800, 340.200],
  ["M7", 232.800, 361.800],
  ["M7", 214.176, 16.200],
  ["M7", 214.176, 37.800],
  ["M7", 214.176, 59.400],
  ["M7", 214.176, 81.000],
  ["M7", 214.176, 102.600],
  ["M7", 214.176, 124.200],
  ["M7", 214.176, 145.800],
  ["M7", 214.176, 167.400],
  ["M7", 214.176, 189.000],
  ["M7", 214.176, 210.600],
  ["M7", 214.176, 232.200],
  ["M7", 214.176, 253.800],
  ["M7", 214.176, 275.400],
  ["M7", 214.176, 297.000],
  ["M7", 214.176, 318.600],
  ["M7", 214.176, 340.200],
  ["M7", 214.176, 361.800],
  ["M7", 195.552, 16.200],
  ["M7", 195.552, 37.800],
  ["M7", 195.552, 59.400],
  ["M7", 195.552, 81.000],
  ["M7", 195.552, 102.600],
  ["M7", 195.552, 124.200],
  ["M7", 195.552, 145.800],
  ["M7", 195.552, 167.400],
  ["M7", 195.552, 189.000],
  ["M7", 195.552, 210.600],
  ["M7", 195.552, 232.200],
  ["M7", 195.552, 253.800],
  ["M7", 195.552, 275.400],
  ["M7", 195.552, 297.000],
  ["M7", 195.552, 318.600],
  ["M7", 195.552, 340.200],
  ["M7", 195.552, 361.800],
  ["M7", 176.928, 16.200],
  ["M7", 176.928, 37.800],
  ["M7", 176.928, 59.400],
  ["M7", 176.928, 81.000],
  ["M7", 176.928, 102.600],
  ["M7", 176.928, 124.200],
  ["M7", 176.928, 145.800],
  ["M7", 176.928, 167.400],
  ["M7", 176.928, 189.000],
  ["M7", 176.928, 210.600],
  ["M7", 176.928, 232.200],
  ["M7", 176.928, 253.800],
  ["M7", 176.928, 275.400],
  ["M7", 176.928, 297.000],
  ["M7", 176.928, 318.600],
  ["M7", 176.928, 340.200],
  ["M7", 176.928, 361.800],
  ["M7", 158.304, 16.200],
  ["M7", 158.304, 37.800],
  ["M7", 158.304, 59.400],
  ["M7", 158.304, 81.000],
  ["M7", 158.304, 102.600],
  ["M7", 158.304, 124.200],
  ["M7", 158.304, 145.800],
  ["M7", 158.304, 167.400],
  ["M7", 158.304, 189.000],
  ["M7", 158.304, 210.600],
  ["M7", 158.304, 232.200],
  ["M7", 158.304, 253.800],
  ["M7", 158.304, 275.400],
  ["M7", 158.304, 297.000],
  ["M7", 158.304, 318.600],
  ["M7", 158.304, 340.200],
  ["M7", 158.304, 361.800],
  ["M7", 139.680, 16.200],
  ["M7", 139.680, 37.800],
  ["M7", 139.680, 59.400],
  ["M7", 139.680, 81.000],
  ["M7", 139.680, 102.600],
  ["M7", 139.680, 124.200],
  ["M7", 139.680, 145.800],
  ["M7", 139.680, 167.400],
  ["M7", 139.680, 189.000],
  ["M7", 139.680, 210.600],
  ["M7", 139.680, 232.200],
  ["M7", 139.680, 253.800],
  ["M7", 139.680, 275.400],
  ["M7", 139.680, 297.000],
  ["M7", 139.680, 318.600],
  ["M7", 139.680, 340.200],
  ["M7", 139.680, 361.800],
  ["M7", 121.056, 16.200],
  ["M7", 121.056, 37.800],
  ["M7", 121.056, 59.400],
  ["M7", 121.056, 81.000],
  ["M7", 121.056, 102.600],
  ["M7", 121.056, 124.200],
  ["M7", 121.056, 145.800],
  ["M7", 121.056, 167.400],
  ["M7", 121.056, 189.000],
  ["M7", 121.056, 210.600],
  ["M7", 121.056, 232.200],
  ["M7", 121.056, 253.800],
  ["M7", 121.056, 275.400],
  ["M7", 121.056, 297.000],
  ["M7", 121.056, 318.600],
  ["M7", 121.056, 340.200],
  ["M7", 121.056, 361.800],
  ["M7", 102.432, 16.200],
  ["M7", 102.432, 37.800],
  ["M7", 102.432, 59.400],
  ["M7", 102.432, 81.000],
  ["M7", 102.432, 102.600],
  ["M7", 102.432, 124.200],
  ["M7", 102.432, 145.800],
  ["M7", 102.432, 167.400],
  ["M7", 102.432, 189.000],
  ["M7", 102.432, 210.600],
  ["M7", 102.432, 232.200],
  ["M7", 102.432, 253.800],
  ["M7", 102.432, 275.400],
  ["M7", 102.432, 297.000],
  ["M7", 102.432, 318.600],
  ["M7", 102.432, 340.200],
  ["M7", 102.432, 361.800],
  ["M7", 83.808, 16.200],
  ["M7", 83.808, 37.800],
  ["M7", 83.808, 59.400],
  ["M7", 83.808, 81.000],
  ["M7", 83.808, 102.600],
  ["M7", 83.808, 124.200],
  ["M7", 83.808, 145.800],
  ["M7", 83.808, 167.400],
  ["M7", 83.808, 189.000],
  ["M7", 83.808, 210.600],
  ["M7", 83.808, 232.200],
  ["M7", 83.808, 253.800],
  ["M7", 83.808, 275.400],
  ["M7", 83.808, 297.000],
  ["M7", 83.808, 318.600],
  ["M7", 83.808, 340.200],
  ["M7", 83.808, 361.800],
  ["M7", 65.184, 16.200],
  ["M7", 65.184, 37.800],
  ["M7", 65.184, 59.400],
  ["M7", 65.184, 81.000],
  ["M7", 65.184, 102.600],
  ["M7", 65.184, 124.200],
  ["M7", 65.184, 145.800],
  ["M7", 65.184, 167.400],
  ["M7", 65.184, 189.000],
  ["M7", 65.184, 210.600],
  ["M7", 65.184, 232.200],
  ["M7", 65.184, 253.800],
  ["M7", 65.184, 275.400],
  ["M7", 65.184, 297.000],
  ["M7", 65.184, 318.600],
  ["M7", 65.184, 340.200],
  ["M7", 65.184, 361.800],
  ["M7", 46.560, 16.200],
  ["M7", 46.560, 37.800],
  ["M7", 46.560, 59.400],
  ["M7", 46.560, 81.000],
  ["M7", 46.560, 102.600],
  ["M7", 46.560, 124.200],
  ["M7", 46.560, 145.800],
  ["M7", 46.560, 167.400],
  ["M7", 46.560, 189.000],
  ["M7", 46.560, 210.600],
  ["M7", 46.560, 232.200],
  ["M7", 46.560, 253.800],
  ["M7", 46.560, 275.400],
  ["M7", 46.560, 297.000],
  ["M7", 46.560, 318.600],
  ["M7", 46.560, 340.200],
  ["M7", 46.560, 361.800],
  ["M7", 27.936, 16.200],
  ["M7", 27.936, 37.800],
  ["M7", 27.936, 59.400],
  ["M7", 27.936, 81.000],
  ["M7", 27.936, 102.600],
  ["M7", 27.936, 124.200],
  ["M7", 27.936, 145.800],
  ["M7", 27.936, 167.400],
  ["M7", 27.936, 189.000],
  ["M7", 27.936, 210.600],
  ["M7", 27.936, 232.200],
  ["M7", 27.936, 253.800],
  ["M7", 27.936, 275.400],
  ["M7", 27.936, 297.000],
  ["M7", 27.936, 318.600],
  ["M7", 27.936, 340.200],
  ["M7", 27.936, 361.800],
  ["M7", 9.312, 16.200],
  ["M7", 9.312, 37.800],
  ["M7", 9.312, 59.400],
  ["M7", 9.312, 81.000],
  ["M7", 9.312, 102.600],
  ["M7", 9.312, 124.200],
  ["M7", 9.312, 145.800],
  ["M7", 9.312, 167.400],
  ["M7", 9.312, 189.000],
  ["M7", 9.312, 210.600],
  ["M7", 9.312, 232.200],
  ["M7", 9.312, 253.800],
  ["M7", 9.312, 275.400],
  ["M7", 9.312, 297.000],
  ["M7", 9.312, 318.600],
  ["M7", 9.312, 340.200],
  ["M7", 9.312, 361.800],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_top_in*", "scan_top_out*", "scan_in*", "scan_out_*"]
stage = "layout"
reason = "the top's scan flops replace its plain flops at the floorplan and are stitched after global placement, and each slice's chains are stitched in the slice's layout; the RTL drives every scan output low"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_slice_*"]
modes = ["func"]
reason = "each slice takes the raw reset at its pin into its own three-stage reset synchronizer, which the slice's own run judges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own three-stage reset synchronizer in the top and in every slice"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode hands each reset to its pin, which the tester drives in step with the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["apply_ack", "apply_busy", "apply_request", "map_load_core", "map_load_ring"]
reason = "single level signals between the ring and core domains (apply request, busy and acknowledge, and map load), each into a two-flop synchronizer, as the specification's clocking section plans"
