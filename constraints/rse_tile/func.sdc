source [file join [file dirname [info script]] func_clock.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# DRIVERS
# Every input comes from a register in the top through one buffer on the
# spine, and the clock from the tile's clock gate in the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# MODE
# Scan shift is timed in its own mode at 10 ns, so functional timing holds
# scan_en low and every scan flop passes its functional data. The timing
# views are written without it, so that they keep the checks at scan_en
# that the top's shift mode times.
set_case_analysis 0 [get_ports scan_en]
