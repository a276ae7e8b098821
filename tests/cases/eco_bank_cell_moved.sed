# the first LVT inverter pushed to the die's west edge, far beyond legalization
0,/ INVx1_ASAP7_75t_L + PLACED ( [0-9]* /s// INVx1_ASAP7_75t_L + PLACED ( 0 /
