# Syros-TL1 bank partition, from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for static IR drop
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x28 = 1.5

# texture clock, 1.08 GHz base
[[timing.clock]]
name = ["clk_tex"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

# scan shift
[[timing.clock]]
name = ["clk_tex"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze, 172.368 x 116.640 um, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20200
