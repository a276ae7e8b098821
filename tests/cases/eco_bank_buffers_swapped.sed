# every BUFx2 swapped to SLVT, some 15% of the bank's cells
/^    - [^ ]* BUFx2_ASAP7_75t_L + /s/ BUFx2_ASAP7_75t_L / BUFx2_ASAP7_75t_SL /
