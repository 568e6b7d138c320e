# LAYOUT
# The functional constraints that synthesis and layout read: every port
# budget 20 ps larger, so that the tile meets each budget with the margin
# that the boundary check asks between its need at a pin and the budget.
# Sign-off reads func.sdc.
set port_margin 20
source [file join [file dirname [info script]] func.sdc]
