# Kullun-E2E top level, revision B0: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000

[timing]
max_delay_ns = 1.0239              # crossings and asynchronous inputs: one core period

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0239                 # 976.6 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

# Functional ports by edge
[[timing.port]]
name = "op_*"                      # west: the parser abuts
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"                     # east: the packet builder is one block away
modes = ["func"]
output_pct = [0.0, 45.0]
load_ff = 10.0

[[timing.port]]
name = "ack_*"                     # east: ack requests to the packet builder
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_*"                    # north: register ring, against ring_clk
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                         # north: clocks, resets and test ports
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5                  # the top's share of 3%; each partition has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry the supply mesh alone

# Rate and latency from the bench
[[goal]]
figure = "bench_min_ops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# Line rate with one-packet messages: 390.6 M completions/s at 937.5 MHz
[[goal]]
figure = "bench_min_messages_completed_per_kcycle"
min = 416

# Outline at RTL freeze: the partitions with channels of 12 um or less
[[goal]]
figure = "die_area_um2"
max = 58100
