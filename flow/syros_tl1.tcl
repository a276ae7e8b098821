# Top-level layout settings

# libraries
set cell_flavors {L SL R}
set macro_masters {}

# The bank comes in as a hardened block, by the abstract and the timing views of the
# routed partition that views.tcl writes.
set block_views [list tl1_bank $::env(BLOCK_VIEW_DIR)]

# floorplan
set edge_margin 10.0
set channel_limit 12.0

# Channels are planned a little under their limit, since each bank moves by up to
# half a track pitch to put its pins on the top's tracks.
set channel_width 11.9

# The rows stop a few sites and rows inside the die, so the row straps keep clear of
# the pins on the die edge.
set core_inset_x 1.296
set core_inset_y 1.08

# banks by column and row
set bank_slots {
  u_bank0 R0   0 0
  u_bank1 MX   0 1
  u_bank2 MX   0 2
  u_bank3 R180 1 2
  u_bank4 R180 2 2
  u_bank5 MY   2 1
  u_bank6 MY   2 0
  u_bank7 R0   1 0
}
set bank_halo 1.08

# keep-out for the process monitor and thermal sensor
set keepout_size 20.0
set keepout_x_share 0.40
set keepout_y_share 0.35

# pins
set intake_ports {quad_*}
set staging_done_ports {stage_done_*}
set l2_ports {l2_*}
set east_ports {csr_* clk_tex clk_csr rst_tex_n rst_csr_n scan_*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Intake pins stand on free tracks of the top layer over the north bank, inset from its
# corners. Each staging wire of that bank keeps the three tracks nearest its pin, since
# the router counts under half of the tracks as room.
set intake_layer M7
set intake_pin_inset 4.0
set intake_staging_tracks 3

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set row_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.32
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 5.4
set m8_offset 4.0
set m9_width 1.6
set m9_spacing 1.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.55

# Staging wires get a repeater beside their bank pin and then one at least every 140 um,
# which is the pitch of the channels that they cross.
set staging_outputs {stage_*}
set staging_repeater BUFx8_ASAP7_75t_L
set staging_repeater_reach 140

# Intake wires run straight down over the north bank on the top layer, from a strong
# buffer beside each pin to a receiving buffer at the hub's north edge.
set intake_pin_buffer BUFx16f_ASAP7_75t_L
set intake_hub_buffer BUFx12f_ASAP7_75t_L

# Each intake buffer stands with its input under its own pin, one row further from the
# bank where the row is taken, so that no two intake wires meet on neighbouring tracks.
# A shift of one site costs as much as a row.
set intake_row_cost 0.054

# clock tree: buffers that bring each bank's registers to the mean of the top's, the
# first of them tried first
set block_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Clock gates enabled from these inputs with less slack than this take the SLVT cell.
# The timing ECO must later find 33 ps on these paths, which it can't on a clock gate.
set input_gate_ports {quad_* l2_*}
set input_gate_slack 60

# Intake capture flops with paths within intake_capture_span of the worst intake path
# are brought to intake_capture_aim after the mean, where their hold at the fast corner
# keeps intake_capture_hold.
set intake_capture_aim 10
set intake_capture_span 40
set intake_capture_hold 30

# Gates of the intake paths under this slack on the layout tool's extraction go to
# SLVT after routing. Sign-off's extraction read the intake paths of run 009f up to 21 ps
# later, so 50 ps here leaves some 28 ps there.
set intake_slvt_target 50

# The trunk runs some 400 um from the east edge to the west banks' clock pins. Left to
# choose, the builder drove it with BUFx4 at 70 to 95 ps of slew, for a mean arrival of
# 640 ps at the slow corner, so the tree takes strong buffers only. With them the mean
# came to 460 to 600 ps over runs 009c to 009i.
set clock_tree_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Routing: on the global routes the top's clock tree reads about 40 ps off its
# extracted delays, so hold is repaired there only past 10 ps, and to the full
# margin once the wires are extracted.
set global_hold_margin -10
# After routing, hold is repaired to 12 ps on the layout tool's extraction. In run 015
# sign-off read input paths at FF 4.5 ps below the repair's 5 ps, and the flat run,
# with the banks' registers in the reference, 3 ps below sign-off: on l2_fill_data into
# the fill beat flops, which their clock gate puts some 25 ps after the mean arrival.
set routed_hold_margin 12

# Each input's port buffer and port net are held from placement on (see place_detail).
set hold_input_buffers 1

# scan
set scan_chain_count 24

# bank chain ports on the east edge, by the channel that leads to the bank, and how
# far above and below the channel they may stand
set north_scan_banks {u_bank2 u_bank3 u_bank4 u_bank5}
set south_scan_banks {u_bank0 u_bank1 u_bank6 u_bank7}
set scan_port_reach 50
set scan_chain_limit 300
set scan_strip_height 5.4
set scan_port_stage SDFHx1_ASAP7_75t_L
set scan_bank_gate AND2x2_ASAP7_75t_L
