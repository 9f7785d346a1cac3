include = "signoff/vpp_top.limits.toml"
design = "designs/vpp_top.json"

[vars]
slice_views = "build/top/slice_preliminary"

[files]
synth = "build/top/results/asap7/vpp_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/vpp_top/base/6_final.odb"
gds = "build/top/results/asap7/vpp_top/base/6_final.gds"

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
lib = { slow = "$slice_views/vpp_slice_slow.lib", typical = "$slice_views/vpp_slice_typical.lib", fast = "$slice_views/vpp_slice_fast.lib" }
