include = "signoff/tl1_bank.limits.toml"
design = "designs/tl1_bank.json"

# build folder, which make signoff passes with -D build=
[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# bank port budgets: each hub-to-bank cycle split at the final 892.9 ps clock
[[timing.port]]
name = ["rst_tex_n", "lk_valid", "lk_slot*", "lk_line*", "lk_req_*", "mreq_credit", "fill_valid", "fill_row*", "fill_entry*", "fill_data*", "parity_arm"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["lk_credit", "hold_intake", "bubble_req", "rpt_*", "mreq_valid", "mreq_entry*", "mreq_line*", "fill_credit", "ev_*", "busy_entries*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# staging outputs, whose wire from a north-row bank to the south edge takes most of the cycle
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

# drivers and loads, as at the top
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

[files]
synth = "$build/tl1_bank/1_synth.v"
def = "$build/tl1_bank/final.def"
gds = "$build/tl1_bank/final.gds"

[[allow]]
what = "unread_input"
names = ["fill_entry[5]"]
reason = "fill and request ids are six bits on the links. MISS_ENTRIES is 20, so entry numbers run from 0 to 19, and any accepted count (up to 32) keeps them below 32: bit 5 is always 0 and the bank has no use for it"
