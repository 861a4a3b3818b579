# Kullun-E2E partition msg_unit, revision B0: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the estimate of 21,000

[timing]
max_delay_ns = 1.0239              # asynchronous inputs, if any: one core period

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0239                 # 976.6 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5                  # the partition's share of 3%; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"


# Outline at RTL freeze: 52% utilization on the unit's area with its retirement queue
[[goal]]
figure = "die_area_um2"
max = 12800
