# The hand-off timing views are written from the functional constraints
# without the input drivers.
set without_drivers 1
source [file join [file dirname [info script]] func.sdc]
