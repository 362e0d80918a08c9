include = "signoff/rxeq_top.limits.toml"
design = "designs/rxeq_top.json"

[files]
synth = "build/flow/rxeq_top/1_synth.v"
odb = "build/flow/rxeq_top/6_final.odb"
gds = "build/flow/rxeq_top/6_final.gds"

# bumps: each rail fed on its M9 straps at a 50 um pitch in x and y, three points 8 um apart under each 16 um pad,
# as flow/top_bumps.tcl writes them from the final database (make top-bumps)
[power]
sources.VDD = [
  ["M9", 14.280, 19.245],
  ["M9", 14.280, 27.245],
  ["M9", 14.280, 35.245],
  ["M9", 14.280, 69.245],
  ["M9", 14.280, 77.245],
  ["M9", 14.280, 85.245],
  ["M9", 64.280, 19.245],
  ["M9", 64.280, 27.245],
  ["M9", 64.280, 35.245],
  ["M9", 64.280, 69.245],
  ["M9", 64.280, 77.245],
  ["M9", 64.280, 85.245],
  ["M9", 114.280, 19.245],
  ["M9", 114.280, 27.245],
  ["M9", 114.280, 35.245],
  ["M9", 114.280, 69.245],
  ["M9", 114.280, 77.245],
  ["M9", 114.280, 85.245],
  ["M9", 164.280, 19.245],
  ["M9", 164.280, 27.245],
  ["M9", 164.280, 35.245],
  ["M9", 164.280, 69.245],
  ["M9", 164.280, 77.245],
  ["M9", 164.280, 85.245],
  ["M9", 214.280, 19.245],
  ["M9", 214.280, 27.245],
  ["M9", 214.280, 35.245],
  ["M9", 214.280, 69.245],
  ["M9", 214.280, 77.245],
  ["M9", 214.280, 85.245],
  ["M9", 264.280, 19.245],
  ["M9", 264.280, 27.245],
  ["M9", 264.280, 35.245],
  ["M9", 264.280, 69.245],
  ["M9", 264.280, 77.245],
  ["M9", 264.280, 85.245],
  ["M9", 314.280, 19.245],
  ["M9", 314.280, 27.245],
  ["M9", 314.280, 35.245],
  ["M9", 314.280, 69.245],
  ["M9", 314.280, 77.245],
  ["M9", 314.280, 85.245],
  ["M9", 364.280, 19.245],
  ["M9", 364.280, 27.245],
  ["M9", 364.280, 35.245],
  ["M9", 364.280, 69.245],
  ["M9", 364.280, 77.245],
  ["M9", 364.280, 85.245],
  ["M9", 414.280, 19.245],
  ["M9", 414.280, 27.245],
  ["M9", 414.280, 35.245],
  ["M9", 414.280, 69.245],
  ["M9", 414.280, 77.245],
  ["M9", 414.280, 85.245],
  ["M9", 464.280, 19.245],
  ["M9", 464.280, 27.245],
  ["M9", 464.280, 35.245],
  ["M9", 464.280, 69.245],
  ["M9", 464.280, 77.245],
  ["M9", 464.280, 85.245],
  ["M9", 514.280, 19.245],
  ["M9", 514.280, 27.245],
  ["M9", 514.280, 35.245],
  ["M9", 514.280, 69.245],
  ["M9", 514.280, 77.245],
  ["M9", 514.280, 85.245],
  ["M9", 564.280, 19.245],
  ["M9", 564.280, 27.245],
  ["M9", 564.280, 35.245],
  ["M9", 564.280, 69.245],
  ["M9", 564.280, 77.245],
  ["M9", 564.280, 85.245],
  ["M9", 614.280, 19.245],
  ["M9", 614.280, 27.245],
  ["M9", 614.280, 35.245],
  ["M9", 614.280, 69.245],
  ["M9", 614.280, 77.245],
  ["M9", 614.280, 85.245],
  ["M9", 664.280, 19.245],
  ["M9", 664.280, 27.245],
  ["M9", 664.280, 35.245],
  ["M9", 664.280, 69.245],
  ["M9", 664.280, 77.245],
  ["M9", 664.280, 85.245],
  ["M9", 714.280, 19.245],
  ["M9", 714.280, 27.245],
  ["M9", 714.280, 35.245],
  ["M9", 714.280, 69.245],
  ["M9", 714.280, 77.245],
  ["M9", 714.280, 85.245],
  ["M9", 764.280, 19.245],
  ["M9", 764.280, 27.245],
  ["M9", 764.280, 35.245],
  ["M9", 764.280, 69.245],
  ["M9", 764.280, 77.245],
  ["M9", 764.280, 85.245],
  ["M9", 814.280, 19.245],
  ["M9", 814.280, 27.245],
  ["M9", 814.280, 35.245],
  ["M9", 814.280, 69.245],
  ["M9", 814.280, 77.245],
  ["M9", 814.280, 85.245],
  ["M9", 864.280, 19.245],
  ["M9", 864.280, 27.245],
  ["M9", 864.280, 35.245],
  ["M9", 864.280, 69.245],
  ["M9", 864.280, 77.245],
  ["M9", 864.280, 85.245],
  ["M9", 914.280, 19.245],
  ["M9", 914.280, 27.245],
  ["M9", 914.280, 35.245],
  ["M9", 914.280, 69.245],
  ["M9", 914.280, 77.245],
  ["M9", 914.280, 85.245],
  ["M9", 964.280, 19.245],
  ["M9", 964.280, 27.245],
  ["M9", 964.280, 35.245],
  ["M9", 964.280, 69.245],
  ["M9", 964.280, 77.245],
  ["M9", 964.280, 85.245],
  ["M9", 1014.280, 19.245],
  ["M9", 1014.280, 27.245],
  ["M9", 1014.280, 35.245],
  ["M9", 1014.280, 69.245],
  ["M9", 1014.280, 77.245],
  ["M9", 1014.280, 85.245],
  ["M9", 1064.280, 19.245],
  ["M9", 1064.280, 27.245],
  ["M9", 1064.280, 35.245],
  ["M9", 1064.280, 69.245],
  ["M9", 1064.280, 77.245],
  ["M9", 1064.280, 85.245],
  ["M9", 1114.280, 19.245],
  ["M9", 1114.280, 27.245],
  ["M9", 1114.280, 35.245],
  ["M9", 1114.280, 69.245],
  ["M9", 1114.280, 77.245],
  ["M9", 1114.280, 85.245],
  ["M9", 1164.280, 19.245],
  ["M9", 1164.280, 27.245],
  ["M9", 1164.280, 35.245],
  ["M9", 1164.280, 69.245],
  ["M9", 1164.280, 77.245],
  ["M9", 1164.280, 85.245],
  ["M9", 1214.280, 19.245],
  ["M9", 1214.280, 27.245],
  ["M9", 1214.280, 35.245],
  ["M9", 1214.280, 69.245],
  ["M9", 1214.280, 77.245],
  ["M9", 1214.280, 85.245],
  ["M9", 1264.280, 19.245],
  ["M9", 1264.280, 27.245],
  ["M9", 1264.280, 35.245],
  ["M9", 1264.280, 69.245],
  ["M9", 1264.280, 77.245],
  ["M9", 1264.280, 85.245],
  ["M9", 1314.280, 19.245],
  ["M9", 1314.280, 27.245],
  ["M9", 1314.280, 35.245],
  ["M9", 1314.280, 69.245],
  ["M9", 1314.280, 77.245],
  ["M9", 1314.280, 85.245],
  ["M9", 1364.280, 19.245],
  ["M9", 1364.280, 27.245],
  ["M9", 1364.280, 35.245],
  ["M9", 1364.280, 69.245],
  ["M9", 1364.280, 77.245],
  ["M9", 1364.280, 85.245],
]
sources.VSS = [
  ["M9", 11.080, 19.245],
  ["M9", 11.080, 27.245],
  ["M9", 11.080, 35.245],
  ["M9", 11.080, 69.245],
  ["M9", 11.080, 77.245],
  ["M9", 11.080, 85.245],
  ["M9", 61.080, 19.245],
  ["M9", 61.080, 27.245],
  ["M9", 61.080, 35.245],
  ["M9", 61.080, 69.245],
  ["M9", 61.080, 77.245],
  ["M9", 61.080, 85.245],
  ["M9", 111.080, 19.245],
  ["M9", 111.080, 27.245],
  ["M9", 111.080, 35.245],
  ["M9", 111.080, 69.245],
  ["M9", 111.080, 77.245],
  ["M9", 111.080, 85.245],
  ["M9", 161.080, 19.245],
  ["M9", 161.080, 27.245],
  ["M9", 161.080, 35.245],
  ["M9", 161.080, 69.245],
  ["M9", 161.080, 77.245],
  ["M9", 161.080, 85.245],
  ["M9", 211.080, 19.245],
  ["M9", 211.080, 27.245],
  ["M9", 211.080, 35.245],
  ["M9", 211.080, 69.245],
  ["M9", 211.080, 77.245],
  ["M9", 211.080, 85.245],
  ["M9", 261.080, 19.245],
  ["M9", 261.080, 27.245],
  ["M9", 261.080, 35.245],
  ["M9", 261.080, 69.245],
  ["M9", 261.080, 77.245],
  ["M9", 261.080, 85.245],
  ["M9", 311.080, 19.245],
  ["M9", 311.080, 27.245],
  ["M9", 311.080, 35.245],
  ["M9", 311.080, 69.245],
  ["M9", 311.080, 77.245],
  ["M9", 311.080, 85.245],
  ["M9", 361.080, 19.245],
  ["M9", 361.080, 27.245],
  ["M9", 361.080, 35.245],
  ["M9", 361.080, 69.245],
  ["M9", 361.080, 77.245],
  ["M9", 361.080, 85.245],
  ["M9", 411.080, 19.245],
  ["M9", 411.080, 27.245],
  ["M9", 411.080, 35.245],
  ["M9", 411.080, 69.245],
  ["M9", 411.080, 77.245],
  ["M9", 411.080, 85.245],
  ["M9", 461.080, 19.245],
  ["M9", 461.080, 27.245],
  ["M9", 461.080, 35.245],
  ["M9", 461.080, 69.245],
  ["M9", 461.080, 77.245],
  ["M9", 461.080, 85.245],
  ["M9", 511.080, 19.245],
  ["M9", 511.080, 27.245],
  ["M9", 511.080, 35.245],
  ["M9", 511.080, 69.245],
  ["M9", 511.080, 77.245],
  ["M9", 511.080, 85.245],
  ["M9", 561.080, 19.245],
  ["M9", 561.080, 27.245],
  ["M9", 561.080, 35.245],
  ["M9", 561.080, 69.245],
  ["M9", 561.080, 77.245],
  ["M9", 561.080, 85.245],
  ["M9", 611.080, 19.245],
  ["M9", 611.080, 27.245],
  ["M9", 611.080, 35.245],
  ["M9", 611.080, 69.245],
  ["M9", 611.080, 77.245],
  ["M9", 611.080, 85.245],
  ["M9", 661.080, 19.245],
  ["M9", 661.080, 27.245],
  ["M9", 661.080, 35.245],
  ["M9", 661.080, 69.245],
  ["M9", 661.080, 77.245],
  ["M9", 661.080, 85.245],
  ["M9", 711.080, 19.245],
  ["M9", 711.080, 27.245],
  ["M9", 711.080, 35.245],
  ["M9", 711.080, 69.245],
  ["M9", 711.080, 77.245],
  ["M9", 711.080, 85.245],
  ["M9", 761.080, 19.245],
  ["M9", 761.080, 27.245],
  ["M9", 761.080, 35.245],
  ["M9", 761.080, 69.245],
  ["M9", 761.080, 77.245],
  ["M9", 761.080, 85.245],
  ["M9", 811.080, 19.245],
  ["M9", 811.080, 27.245],
  ["M9", 811.080, 35.245],
  ["M9", 811.080, 69.245],
  ["M9", 811.080, 77.245],
  ["M9", 811.080, 85.245],
  ["M9", 861.080, 19.245],
  ["M9", 861.080, 27.245],
  ["M9", 861.080, 35.245],
  ["M9", 861.080, 69.245],
  ["M9", 861.080, 77.245],
  ["M9", 861.080, 85.245],
  ["M9", 911.080, 19.245],
  ["M9", 911.080, 27.245],
  ["M9", 911.080, 35.245],
  ["M9", 911.080, 69.245],
  ["M9", 911.080, 77.245],
  ["M9", 911.080, 85.245],
  ["M9", 961.080, 19.245],
  ["M9", 961.080, 27.245],
  ["M9", 961.080, 35.245],
  ["M9", 961.080, 69.245],
  ["M9", 961.080, 77.245],
  ["M9", 961.080, 85.245],
  ["M9", 1011.080, 19.245],
  ["M9", 1011.080, 27.245],
  ["M9", 1011.080, 35.245],
  ["M9", 1011.080, 69.245],
  ["M9", 1011.080, 77.245],
  ["M9", 1011.080, 85.245],
  ["M9", 1061.080, 19.245],
  ["M9", 1061.080, 27.245],
  ["M9", 1061.080, 35.245],
  ["M9", 1061.080, 69.245],
  ["M9", 1061.080, 77.245],
  ["M9", 1061.080, 85.245],
  ["M9", 1111.080, 19.245],
  ["M9", 1111.080, 27.245],
  ["M9", 1111.080, 35.245],
  ["M9", 1111.080, 69.245],
  ["M9", 1111.080, 77.245],
  ["M9", 1111.080, 85.245],
  ["M9", 1161.080, 19.245],
  ["M9", 1161.080, 27.245],
  ["M9", 1161.080, 35.245],
  ["M9", 1161.080, 69.245],
  ["M9", 1161.080, 77.245],
  ["M9", 1161.080, 85.245],
  ["M9", 1211.080, 19.245],
  ["M9", 1211.080, 27.245],
  ["M9", 1211.080, 35.245],
  ["M9", 1211.080, 69.245],
  ["M9", 1211.080, 77.245],
  ["M9", 1211.080, 85.245],
  ["M9", 1261.080, 19.245],
  ["M9", 1261.080, 27.245],
  ["M9", 1261.080, 35.245],
  ["M9", 1261.080, 69.245],
  ["M9", 1261.080, 77.245],
  ["M9", 1261.080, 85.245],
  ["M9", 1311.080, 19.245],
  ["M9", 1311.080, 27.245],
  ["M9", 1311.080, 35.245],
  ["M9", 1311.080, 69.245],
  ["M9", 1311.080, 77.245],
  ["M9", 1311.080, 85.245],
  ["M9", 1361.080, 19.245],
  ["M9", 1361.080, 27.245],
  ["M9", 1361.080, 35.245],
  ["M9", 1361.080, 69.245],
  ["M9", 1361.080, 77.245],
  ["M9", 1361.080, 85.245],
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "rxeq_lane"
lef = "build/flow/rxeq_lane/views/rxeq_lane.lef"
gds = "build/flow/rxeq_lane/6_final.gds"
lib = { slow = "build/flow/rxeq_lane/views/rxeq_lane_ss.lib", typical = "build/flow/rxeq_lane/views/rxeq_lane_tt.lib", fast = "build/flow/rxeq_lane/views/rxeq_lane_ff.lib" }

# forwarded clocks, the decisions' reference at the die edge, with the period and uncertainties of their master
[[timing.clock]]
name = "lane*_rx_clk_out"
modes = ["func_a"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lane*_rx_clk_out"
modes = ["func_b"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "lane*_rx_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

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

# clock domain crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func_a", "func_b"]
reason = "The last flip-flop of each scan chain drives scan_out, which the tester reads on scan_clk in shift alone. In the functional modes the port carries no data."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.caught"]
reason = "core_rst_n is asynchronous. The reset block's catch flip-flop takes it, and two stages on core_clk synchronize assertion and release."

# lane pins: the lanes synchronize their own asynchronous inputs, and their configuration link is on core_clk
[[crossing]]
scheme = "other"
from = ["lane*_rate_sel"]
to = ["u_lane*.rate_sel"]
reason = "rate_sel is asynchronous. Each lane takes it into a two-flop synchronizer on its switched rx clock, which the lane's sign-off checks as a synchroniser crossing. The top passes it through buffers alone."

[[crossing]]
scheme = "other"
from = ["lane*_rx_rst_n", "core_rst_n"]
to = ["u_lane*.rx_rst_n", "u_lane*.core_rst_n"]
reason = "The resets are asynchronous. Each lane's reset blocks take them into a catch flip-flop and release them through two stages on their own clock, which the lane's sign-off checks as reset crossings. The top passes them through buffers alone."

[[crossing]]
scheme = "other"
from = ["u_lane*.cfg_out_data", "u_lane*.cfg_out_valid", "u_lane*.cfg_in_ready", "u_link*.cfg_in_data", "u_link*.cfg_in_valid", "u_link*.cfg_out_ready"]
modes = ["func_a", "func_b"]
reason = "The configuration link is registered on core_clk at both ends. The lane's view joins the arcs of its shift model, on scan_clk, to the same pins, so they also name scan_clk, which clocks nothing in the functional modes."

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func_a", "func_b"]
reason = "The scan inputs reach the lanes' chains straight from the ports and carry data in shift alone, where scan_clk clocks every chain."

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["mgmt_in_data[27]"]
reason = "Bit 27 of a management request is 0 by the packet format (interface specification, Management packets), and the decoder does not read it."

[[coverage.exclude]]
module = "rxeq_sync"
reason = "shared with the lane and run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_reset_sync"
reason = "shared with the lane and run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_async_fifo"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_config_endpoint"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_ffe_column"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_slicer_column"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_prefix_resolve"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_word_select"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_slicer_group"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_datapath"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_rate_sequencer"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_error_sign"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_adaptation"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_timing_recovery"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_margining"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"

[[coverage.exclude]]
module = "rxeq_lane_registers"
reason = "a lane module, run by the lane's bench at its own level, where the lane passes 90% of lines and branches as a whole"
