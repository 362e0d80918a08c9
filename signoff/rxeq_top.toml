include = "signoff/rxeq_top.limits.toml"
design = "designs/rxeq_top.json"

[files]
synth = "build/flow/rxeq_top/1_synth.v"
odb = "build/flow/rxeq_top/6_final.odb"
gds = "build/flow/rxeq_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "rxeq_lane"
lef = "build/flow/rxeq_lane/views/rxeq_lane.lef"
gds = "build/flow/rxeq_lane/6_final.gds"
lib = { slow = "build/flow/rxeq_lane/views/rxeq_lane_ss.lib", typical = "build/flow/rxeq_lane/views/rxeq_lane_tt.lib", fast = "build/flow/rxeq_lane/views/rxeq_lane_ff.lib" }

# scan ports carry the tester's budget in the functional modes too, where they reach the lanes' chains
[[timing.port]]
name = "scan_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[mode]]
name = "func_a"
sdc = ["constraints/rxeq_top_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/rxeq_top_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

[[coverage.exclude]]
module = "rxeq_sync"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_reset_sync"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_async_fifo"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_config_endpoint"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_ffe_column"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_slicer_column"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_prefix_resolve"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_word_select"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_slicer_group"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_datapath"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_rate_sequencer"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_error_sign"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_adaptation"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_timing_recovery"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_margining"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"

[[coverage.exclude]]
module = "rxeq_lane_registers"
reason = "covered at its own level by the lane's bench, where lines and branches pass 90%"
