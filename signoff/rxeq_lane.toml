include = "signoff/rxeq_lane.limits.toml"
design = "designs/rxeq_lane.json"

[files]
synth = "build/flow/rxeq_lane/1_synth.v"
odb = "build/flow/rxeq_lane/6_final.odb"
gds = "build/flow/rxeq_lane/6_final.gds"

# port budgets of the lane, derived from the top's in the physical design description
[[timing.port]]
name = "afe_*"
modes = ["func_a"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.42]
against = "pin"

[[timing.port]]
name = "afe_*"
modes = ["func_b"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.82]
against = "pin"

[[timing.port]]
name = "afe_*"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["func_a"]
output_ns = [0.0, 0.575]
load_ff = 12

[[timing.port]]
name = "dec_*"
modes = ["func_b"]
output_ns = [0.0, 1.125]
load_ff = 12

[[timing.port]]
name = "cfg_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func_a"
sdc = ["constraints/rxeq_lane_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/rxeq_lane_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"
