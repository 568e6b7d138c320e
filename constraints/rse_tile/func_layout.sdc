# LAYOUT
# The functional constraints that synthesis and layout read: every port
# budget 20 ps larger and every input's minimum delay 5 ps earlier, so that
# the tile meets each budget with the margin that the boundary check asks
# between its need at a pin and the budget, and keeps hold at an input
# that changes 5 ps earlier than its minimum delay allows. Sign-off reads
# func.sdc.
set port_margin 20
set port_hold_margin 5
source [file join [file dirname [info script]] func.sdc]
