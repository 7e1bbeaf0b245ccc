# Every buffer and inverter of the layout becomes a hold delay cell
/^ *- / s/ \(BUF\|INV\)x[0-9a-z]*_ASAP7_75t_\([LR]\) / HB1xp67_ASAP7_75t_\2 /
