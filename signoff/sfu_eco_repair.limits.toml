# sfu_eco_repair.limits.toml: targets of release 1.1 with the reset repair, in release 1.0's outline

# The repair is held to the same limits as the release it repairs.
kind = "block"
kit  = "asap7"

# Twice the planned 51,000 placed cells: synthesis settings alone move the count by half
cells = 102000

[limits]
# 3% per rail at 1.25 times the sustained workload's power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Shader clock: 937.5 MHz at speed, 100 MHz in scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "capture", "mbist"]
period_ns      = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

# TAP clock, asynchronous to clk
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.032]

# Read ports from the adjacent register file
[[timing.port]]
name     = ["rd_data*"]
modes    = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.43]

# Operation and port-usage inputs from the sequencer
[[timing.port]]
name     = ["op_valid", "op_data*", "usage_mask*"]
modes    = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.53]

# Write-back, ready and the read-port grant
[[timing.port]]
name      = ["wb_*", "op_ready", "rd_grant*", "rd_reg*", "rd_quad*"]
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.48]

# Scan pins: half the period of their clock
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift", "capture", "mbist"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# TAP pins: half the TCK period
[[timing.port]]
name       = ["tms", "tdi", "tdo"]
modes      = ["func", "shift", "capture", "mbist"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput at six lanes: mean cycles per wavefront instruction in the workload run,
# with two free read ports every cycle and every lane busy
[[goal]]
figure = "bench_instruction_cycles"
max    = 11.0

# Throughput with one free read port every cycle
[[goal]]
figure = "bench_instruction_cycles_one_port"
max    = 16.0

# Latency: cycles from the grant of an operand's read port to its result on write-back, worst run
[[goal]]
figure = "bench_max_result_latency"
max    = 10.0

# Outline: a 1.5:1 core at 54% starting utilization of the six-lane netlist,
# with the core margin; it may not grow
[[goal]]
figure = "die_area_um2"
max    = 27740.0
