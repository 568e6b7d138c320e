# deliberate test bug: a disabled lane's tap field loads 1 instead of 0, a
# change of a register input, which a metal-only change cannot make.
s/tap_fields\[32\*k +: 32\] <= lane_en\[k\] ? lane_tap\[k\] : 32'h0;/tap_fields[32*k +: 32] <= lane_en[k] ? lane_tap[k] : 32'h1;/
