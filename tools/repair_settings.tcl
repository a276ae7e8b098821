# Repair settings of the top from detailed placement on
#
# The layout tool's repairs would also buffer every wire over the banks against
# crosstalk that no limit of ours asks for: about 10,000 buffers on the top's global
# routes. Its own switch turns that off.
set_signoff_parts -noise_cures 0

# Repairs may rebuild the logic behind an input and take its port buffer away, which
# sign-off's electrical check refuses, so port buffers stay.
set_opt_config -keep_port_buffers 1
