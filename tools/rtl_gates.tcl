set_thread_count $env(THREADS)

# LIBRARIES
# Only the kit's clock gates are instanced in the RTL. The reader also wants
# an inverter, a buffer and a NAND or NOR, although nothing is mapped.
read_liberty $env(RTL_LIBERTY)

# DESIGN RULES
# Registers keep their names and polarity, and equal ones stay apart, so that
# the equivalence job pairs them by name with those of the other version.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
read_rtl -top $env(RTL_TOP) $env(RTL_SOURCES)
link_design $env(RTL_TOP)

# BIT-LEVEL GATES
# The design ends as generic gates before their optimisation, written as such
# because the file name ends in .gates.v. Registers that no output reads are
# dropped here.
synthesize -dump blast=$env(RTL_GATES) -stop_after blast
