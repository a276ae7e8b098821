# Top-level constraints at the stepping's clock

if {![info exists ::env(TEX_PERIOD_PS)]} {
  set ::env(TEX_PERIOD_PS) 892.9
}
source constraints/syros_tl1.sdc

# The base constraints take 3% of the period for setup uncertainty, which is 26.8 ps
# at 892.9 ps. The limits hold it at 27.8 ps whatever the period, so it is set again.
if {$mode ne "shift"} {
  set_clock_uncertainty -setup 27.8 [get_clocks clk_tex]
}
