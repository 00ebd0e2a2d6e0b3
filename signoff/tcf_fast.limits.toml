# Kaleidoscope-TCF sign-off limits of the speed grade (release 3.0): the
# block's limits, from the specification's targets, with the core clock at
# 1.20 GHz on the outline of release 1.0.
# Slow corner SS (0.63 V, 100 C) for setup, FF for hold; 5% OCV is the default bar.
kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the 82,000-instance estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.5, fakeram7_256x32 = 1.2 }

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.20 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets, functional mode
[[timing.port]]
name = "res_*"                 # exit resolution: the back end is across the core
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fetch_*"               # host fetch: the instruction cache is adjacent
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"                # translator links, both directions
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_req"               # register port, on reg_clk
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_demand_lookups_per_cycle"
min = 0.995

[[goal]]
figure = "bench_chained_blocks_per_cycle"
min = 0.995

[[goal]]
figure = "bench_demand_hit_latency_cycles"
max = 6

# Outline of release 1.0, kept so that a chip takes 3.0 in 1.0's place:
# die 310.50 x 155.25 um (48,205.1 um2), 2:1
[[goal]]
figure = "die_area_um2"
min = 48204
max = 48206

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
