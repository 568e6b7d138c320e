source [file join [file dirname [info script]] func_clock.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# DRIVERS
# Every input comes from a register in the top through one buffer on the
# spine, and the clock from the tile's clock gate in the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
