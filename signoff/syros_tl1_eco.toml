include = "signoff/syros_tl1.limits.toml"
design = "design.json"
name = "syros_tl1-eco"

# The power workload runs the bench's workload test at the stepping's period, which the
# bench takes from its period_ns argument (the first one given wins).
power.workload = "test=workload +period_ns=0.8929"

# build and ECO folders, which make passes with -D build= and -D eco=
[vars]
build = "build"
eco = "build/eco"

[[mode]]
name = "func"
sdc = ["eco/syros_tl1.sdc"]
vars = { TEX_PERIOD_PS = "892.9" }

[[mode]]
name = "shift"
sdc = ["eco/syros_tl1.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "tl1_bank"
lef = "$eco/tl1_bank/views/tl1_bank.lef"
gds = "$eco/tl1_bank/final.gds"
lib = { slow = "$eco/tl1_bank/views/tl1_bank.lib", typical = "$eco/tl1_bank/views/tl1_bank_typical.lib", fast = "$eco/tl1_bank/views/tl1_bank_fast.lib" }
report = "$build/signoff/tl1_bank_eco/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and the RTL ties the scan outputs low"

# The ECO starts from the signed-off base layout and may only resize cells, swap their
# Vt and add buffers. Placement is not kept: a resized cell may be moved by its
# legalization, which checks/eco_changes.py bounds to 10 um.
[frozen]
start = "$build/syros_tl1/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "timing ECO for the 1.12 GHz stepping on the routed base top, with the ECO bank's views in all eight places"

# stepping clock
[[goal]]
figure = "period_ns"
max = 0.8929

# Resized and added cells as a share of the base's standard cells (placed_cells counts
# them without fillers, taps and banks).
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4

[files]
synth = "$build/syros_tl1/1_synth.v"
def = "$eco/syros_tl1/final.def"
gds = "$eco/syros_tl1/final.gds"

[[allow]]
what = "unread_input"
names = ["csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CONTROL is the only writable register and holds bits 6:0. The counters and OCCUPANCY are read-only, and the reserved words ignore writes"

# clock-domain crossings of the register port and the raw resets

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_port.request", "u_csr.u_tex.ack"]
reason = "the register port's request enters clk_tex, and its acknowledge returns to clk_csr, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_tex.alive"]
reason = "the texture domain's out-of-reset flag reaches csr_ack only through a two-flop clk_csr synchronizer, for assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.request_address", "u_csr.u_port.request_data", "u_csr.u_port.request_write"]
reason = "address, data and direction are held by the master from the request until the acknowledge, and the texture side uses them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_tex.rdata"]
to = ["u_csr.u_port.rdata"]
reason = "the texture side holds its read data while its acknowledge is high, and clk_csr captures it only once the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_tex_n", "rst_csr_n"]
modes = ["func"]
reason = "each raw reset clears its domain's two asynchronous synchronizer flops and reaches nothing else in functional mode"
