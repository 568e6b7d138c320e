# The timing views are written from the functional constraints without the
# input drivers: a timing model counts the driving cell into every arc, and
# the top then times its own buffer on top of it.
source [file join [file dirname [info script]] func_clock.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
