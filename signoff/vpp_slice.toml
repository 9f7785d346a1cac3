include = "signoff/vpp_slice.limits.toml"
design = "designs/vpp_slice.json"

[files]
synth = "build/slice/base/results/asap7/vpp_slice/base/1_2_yosys.v"
odb = "build/slice/base/results/asap7/vpp_slice/base/6_final.odb"
gds = "build/slice/base/results/asap7/vpp_slice/base/6_final.gds"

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
