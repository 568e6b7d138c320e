# The first gate of the change's list left out, so that a gate in use is
# not listed.
0,/^[^#]/{/^[^#]/d}
