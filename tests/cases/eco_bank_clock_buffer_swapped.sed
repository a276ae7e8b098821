# the first clock tree buffer swapped to SLVT
0,/^\(    - clkbuf_[^ ]* BUFx[0-9a-z]*_ASAP7_75t_\)L + /s//\1SL + /
