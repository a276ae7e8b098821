# Slow delay cells in place of the buffers ahead of one bank clock pin, so that bank
# clocks its registers far after the mean of the others.
s/^ BUFx[0-9a-z]*_ASAP7_75t_L \(u_bank3_clock_delay[0-9]*\) /  HB4xp67_ASAP7_75t_L \1 /
