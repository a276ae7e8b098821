# Repairs of a timing ECO round, sourced by eco/round.tcl
#
# The layout tool keeps the netlist's logic under -keep_logic, and its -sequence holds
# setup repair to sizing, Vt swaps and buffering. Hold repair pads only the ends that
# miss the margin. Without -hold_missed_only it buffers every end that is near it, which
# took 875 buffers on run 007's bank at a 5 ps margin.
set_opt_config -keep_sizing_vt 0 -keep_logic 1

# The default price of area stopped the top's first round after four cells, 23 ps short,
# with 42,000 um2 of the core free. An ECO is bound by its share of changed cells, not
# by their area.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap buffer} \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_corners setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
report_corners hold
