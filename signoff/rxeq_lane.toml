include = "signoff/rxeq_lane.limits.toml"
design = "designs/rxeq_lane.json"

[files]
synth = "build/flow/rxeq_lane/1_synth.v"
odb = "build/flow/rxeq_lane/6_final.odb"
gds = "build/flow/rxeq_lane/6_final.gds"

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
