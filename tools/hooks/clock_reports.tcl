# Failing or nearest paths by register, with the share of logic, wire and skew.
report_failing_paths > $reports/cts_paths.txt
