# Cells that no stage may use, read by synthesis and by every layout stage

# DFFHQx4 has no scan twin, the asynchronous flops and latches break the synchronous reset and
# scan rules, and the smallest drive strengths crowd the pins.
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFASRHQN* DFFLQ* DHL* DLL* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
