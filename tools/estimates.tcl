# Wire estimates of the top from the clock tree on
#
# Without the extraction rules the layout tool prices wires by the platform's layer
# values, which put the top's clock tree some 50 ps late against the extracted one at
# the tree stage, so the banks were balanced to the wrong mean. With the rules read
# its estimates follow extraction: on run 007's routed top they read the mean arrival
# within 10 ps and the banks' offsets within 2 ps of the extracted wires.
set_extraction_rules_file $platform/rcx_patterns.rules
