# Syros-TL1 top level, from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# texture clock, 1.08 GHz base
[[timing.clock]]
name = ["clk_tex"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

# register-port clock, asynchronous to the texture clock
[[timing.clock]]
name = ["clk_csr"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift
[[timing.clock]]
name = ["clk_tex", "clk_csr"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# quad intake, stated at the final clock
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# filter staging and quad complete
[[timing.port]]
name = ["stage_*"]
modes = ["func"]
output_ns = [0.0, 0.36]

# L2 request and fill links, far side of the SM
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

# register port, half of its own period
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan ports in both modes, and every data port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["quad_*", "stage_*", "l2_*", "csr_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads
[[timing.port]]
name = ["clk_*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["l2_*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["quad_*", "stage_*", "csr_*", "scan_*", "rst_*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload, all hits without bank conflicts
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_max"
max = 8

# outline at RTL freeze, 561.168 x 394.200 um: eight banks, 12 um channels and the hub
[[goal]]
figure = "die_area_um2"
max = 222300
