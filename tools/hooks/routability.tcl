# The router's own routability check on the loaded design, which changes
# nothing; the crowded places go to ROUTABILITY_REPORT.
puts "routability: [check_routability -report_file $::env(ROUTABILITY_REPORT)]"
