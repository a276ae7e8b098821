# the partition in the southwest slot mirrored in place
s/\(- u_bank0 tl1_bank + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
