# Parasitics of a routed level from its DEF, extracted as sign-off extracts them

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's technology LEF gives the cut layers no resistance. They take the platform's
# values, which setRC.tcl states in kilohms for the estimates.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
