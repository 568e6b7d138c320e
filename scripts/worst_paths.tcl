# WORST PATHS
# The worst setup paths at SS or the worst hold paths at FF of one level's
# final layout in one mode, each path's time split by where it goes: launch
# and capture clock latency, clock-to-output, cell delay by kind, wire delay,
# port budgets, setup or hold time, uncertainty, reconvergence credit and
# derate. The session reads what the level's sign-off times: the final
# database, sign-off's extracted parasitics for the corner and the mode's
# constraints as signoff/LEVEL.toml lists them, with clocks propagated and
# on-chip variation; its worst slack is printed beside sign-off's figure.
#
# The environment is that of scripts/path_session.tcl, which the script
# sources. It fails as the session does, and on an empty report.

source [file join [file dirname [info script]] path_session.tcl]

# PATHS
set wp::ends [find_timing_paths -path_delay $wp::path_delay -group_path_count $wp::count -sort_by_slack]
set wp::ends [lrange $wp::ends 0 [expr {$wp::count - 1}]]
if {[llength $wp::ends] < $wp::count} {
  wp::fail "[llength $wp::ends] of $wp::count paths timed"
}
set wp::worst [worst_slack -$wp::path_delay]
if {![string is double -strict $wp::worst]} {
  wp::fail "no worst slack"
}
if {abs([get_property [lindex $wp::ends 0] slack] - $wp::worst) > 0.001} {
  wp::fail "the first path's slack is not the worst slack $wp::worst"
}
set wp::difference [expr {$wp::worst - $wp::figure}]
puts [format "worst paths %s: worst slack %.3f ps, sign-off's %s %.3f ps, %+.3f ps apart" \
  $wp::label $wp::worst $wp::figure_name $wp::figure $wp::difference]
with_output_to_variable wp::text {
  report_checks -path_delay $wp::path_delay -group_path_count $wp::count -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits
}

# One path's report, cut at each "Startpoint:".
set wp::blocks {}
foreach wp::line [split $wp::text \n] {
  if {[string match "Startpoint: *" $wp::line]} {
    lappend wp::blocks {}
  }
  if {[llength $wp::blocks]} {
    lset wp::blocks end [concat [lindex $wp::blocks end] [list $wp::line]]
  }
}
if {[llength $wp::blocks] < $wp::count} {
  wp::fail "the path report holds [llength $wp::blocks] of $wp::count paths"
}

# REPORT
set wp::out [open $wp::report w]
wp::put "Worst $wp::check($wp::path_delay) paths: $wp::label"
wp::put ""
wp::put "database:    $wp::odb ([file size $wp::odb] bytes, [clock format [file mtime $wp::odb] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC)"
wp::put "parasitics:  $wp::spef ([file size $wp::spef] bytes, [clock format [file mtime $wp::spef] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC)"
wp::put "constraints: [join $wp::sdc_files {, }] (mode $wp::mode of $wp::config)"
wp::put "Liberty:     [join [lmap file $wp::libs {file tail $file}] {, }]"
if {[llength $wp::macro_libs]} {
  wp::put "macros:      timed by their Liberty views [join $wp::macro_libs {, }]"
}
wp::put "derates:     [join [lmap key [lsort [array names wp::derate]] {format %s=%s $key $wp::derate($key)}] {, }]"
set wp::references {}
foreach wp::line $wp::effective_lines {
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $wp::line -> wp::pin]} {
    dict set wp::references $wp::pin 1
  }
}
foreach wp::pin [dict keys $wp::references] {
  wp::put "port budgets: from the clock arrival at $wp::pin"
}
wp::put ""
wp::put [format "worst %s slack %.3f ps; sign-off's %s %.3f ps; difference %+.3f ps" \
  $wp::check($wp::path_delay) $wp::worst $wp::figure_name $wp::figure $wp::difference]
wp::put ""

set wp::index 0
set wp::summary {}
foreach wp::block [lrange $wp::blocks 0 [expr {$wp::count - 1}]] wp::end $wp::ends {
  incr wp::index
  lappend wp::summary "  $wp::index. [wp::write_path "Path $wp::index" $wp::block [get_property $wp::end slack] $wp::path_delay]"
}

# MACRO PATHS
# The worst path from and to each kind of hard macro (the memories and, in
# the top, the tiles by their Liberty views), where one is timed.
set wp::masters {}
foreach wp::inst [[ord::get_db_block] getInsts] {
  if {[[$wp::inst getMaster] isBlock]} {
    dict set wp::masters [[$wp::inst getMaster] getName] 1
  }
}
foreach wp::master [lsort [dict keys $wp::masters]] {
  set wp::cells [get_cells -filter "ref_name == $wp::master" *]
  foreach wp::direction {from to} {
    set wp::found [find_timing_paths -path_delay $wp::path_delay -$wp::direction $wp::cells]
    if {![llength $wp::found]} {
      wp::put [string repeat = 78]
      wp::put "No timed path $wp::direction a $wp::master."
      continue
    }
    with_output_to_variable wp::text {
      report_checks -path_delay $wp::path_delay -$wp::direction $wp::cells \
        -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits
    }
    set wp::lines [split $wp::text \n]
    set wp::first [lsearch -glob $wp::lines "Startpoint: *"]
    if {$wp::first < 0} {
      wp::fail "empty report of the path $wp::direction $wp::master"
    }
    lappend wp::summary "  $wp::direction $wp::master: [wp::write_path "Worst path $wp::direction a $wp::master" \
      [lrange $wp::lines $wp::first end] [get_property [lindex $wp::found 0] slack] $wp::path_delay]"
  }
}
close $wp::out
if {![file size $wp::report]} {
  wp::fail "empty report $wp::report"
}
puts [format "worst paths %s: worst %.3f ps, sign-off %.3f ps, difference %+.3f ps" \
  $wp::label $wp::worst $wp::figure $wp::difference]
foreach wp::line $wp::summary {
  puts $wp::line
}
puts "  report: $wp::report"
