# Power prices for placement and repair, where the level names a VCD of its
# ports at work (POWER_TEST_VCD, with its scope in POWER_TEST_SCOPE): laypnr
# plays the test through the gates and prices its power against area, with
# the registers' clock pins priced by their clock. Repair prices a missed
# period at 20% of area per 1% of period and closes every end within reach;
# no slack beyond the target goes to power, since that left the tile's
# clock missed by 22 ps at sign-off (runs/21_power_attempts_2_3.rst). The
# prices end with the session, so each stage sets them again.
if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
  set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
  set_opt_config -area_per_power 1 -spend_slack 0 -area_per_period 20 -close_reachable 1
  puts "power prices: $::env(POWER_TEST_VCD), scope $::env(POWER_TEST_SCOPE)"
}
