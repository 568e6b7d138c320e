# THE 1.2288 GHZ GRADE
# The functional mode at the requirements' own clock, 813.8 ps, on the
# layout built at 739.8 ps: every other constraint is the grade's at
# 1.35168 GHz, port budgets included.
set clock_period 813.8
source [file join [file dirname [info script]] func.sdc]
