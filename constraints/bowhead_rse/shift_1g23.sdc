# THE 1.2288 GHZ GRADE IN SHIFT
# Scan shift runs at 100 MHz at both grades, so the grade's shift mode is
# the shift mode itself; this file names it for the grade's own checks.
source [file join [file dirname [info script]] shift.sdc]
