include = "signoff/tl1_bank.limits.toml"
design = "designs/tl1_bank.json"
name = "tl1_bank-eco"

# The power workload runs the bench's workload test at the stepping's period, which the
# bench takes from its period_ns argument (the first one given wins).
power.workload = "test=workload +period_ns=0.8929"

# build and ECO folders, which make passes with -D build= and -D eco=
[vars]
build = "build"
eco = "build/eco"

[[mode]]
name = "func"
sdc = ["eco/tl1_bank.sdc"]
vars = { TEX_PERIOD_PS = "892.9" }

[[mode]]
name = "shift"
sdc = ["eco/tl1_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# bank port budgets, unchanged from the base: each hub-to-bank cycle split at 892.9 ps
[[timing.port]]
name = ["rst_tex_n", "lk_valid", "lk_slot*", "lk_line*", "lk_req_*", "mreq_credit", "fill_valid", "fill_row*", "fill_entry*", "fill_data*", "parity_arm"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["lk_credit", "hold_intake", "bubble_req", "rpt_*", "mreq_valid", "mreq_entry*", "mreq_line*", "fill_credit", "ev_*", "busy_entries*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["stage_*"]
modes = ["func"]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["rst_tex_n", "lk_*", "mreq_*", "fill_*", "parity_arm", "stage_*", "rpt_*", "hold_intake", "bubble_req", "ev_*", "busy_entries*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["clk_tex"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_tex_n", "lk_*", "mreq_*", "fill_*", "parity_arm", "stage_*", "rpt_*", "hold_intake", "bubble_req", "ev_*", "busy_entries*", "scan_*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and the RTL ties the scan outputs low"

# The ECO starts from the signed-off base layout and may only resize cells, swap their
# Vt and add buffers. Placement is not kept: a resized cell may be moved by its
# legalization, which checks/eco_changes.py bounds to 10 um.
[frozen]
start = "$build/tl1_bank/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "timing ECO for the 1.12 GHz stepping on the routed base bank"

# stepping clock
[[goal]]
figure = "period_ns"
max = 0.8929

# Resized and added cells as a share of the base's standard cells (placed_cells counts
# them without fillers, taps and macros).
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4

[files]
synth = "$build/tl1_bank/1_synth.v"
def = "$eco/tl1_bank/final.def"
gds = "$eco/tl1_bank/final.gds"

[[allow]]
what = "unread_input"
names = ["fill_entry[5]"]
reason = "fill and request ids are six bits on the links. MISS_ENTRIES is 20, so entry numbers run from 0 to 19, and any accepted count (up to 32) keeps them below 32: bit 5 is always 0 and the bank has no use for it"
