# deliberate test bug: resizes the first INVx1 of a netlist to INVx2, as a
# copy of the 1.1 top that is no longer 1.1's would. The top's ECO stage
# must then stop (scripts/check_faults.sh, eco_top_netlist).
0,/^ *INVx1_ASAP7_75t_R /s//  INVx2_ASAP7_75t_R /
