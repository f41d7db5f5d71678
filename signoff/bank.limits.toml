# Bank partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 54% utilization, 101.928 by 102.060 um

[[goal]]
figure = "die_area_um2"
max = 10403
