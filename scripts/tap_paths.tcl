# TAP PATHS
# The worst setup path at SS of each tap field of the tile's final layout
# (lane k, I or Q): from the field's accumulator to its tap word registers,
# and from those registers to the field's tap_word ports, each with its
# logic depth and its data path split into clock-to-output, cell delay and
# wire delay. The table goes to PATHS_REPORT, each path's breakdown below
# it. The environment is that of scripts/path_session.tcl, with
# PATHS_LEVEL rse_tile and PATHS_CORNER SS.

namespace eval wp {
  variable title "tap paths"
}
source [file join [file dirname [info script]] path_session.tcl]

if {$wp::path_delay ne "max"} {
  wp::fail "tap paths are setup paths, read at SS"
}

# REGISTERS AND PORTS BY FIELD
# Lane k's tap field sits in tap_word[32k+31:32k], I in the low half and Q
# in the high half, and in the tap_fields registers of the same bits.
namespace eval tp {}
set tp::accumulators {}
set tp::registers {}
set tp::ports {}
proc tp::field_of_bit {bit} {
  return [list [expr {$bit / 32}] [expr {$bit % 32 < 16 ? "I" : "Q"}]]
}

foreach tp::cell [get_cells *accumulator_*] {
  set tp::name [get_full_name $tp::cell]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.accumulator_([iq])\[\d+\]\$_} $tp::name -> tp::lane tp::part]} {
    dict lappend tp::accumulators [list $tp::lane [string toupper $tp::part]] $tp::cell
  }
}
foreach tp::cell [get_cells tap_fields*] {
  if {[regexp {^tap_fields\[(\d+)\]\$_} [get_full_name $tp::cell] -> tp::bit]} {
    dict lappend tp::registers [tp::field_of_bit $tp::bit] $tp::cell
  }
}
foreach tp::port [get_ports tap_word*] {
  if {[regexp {^tap_word\[(\d+)\]$} [get_full_name $tp::port] -> tp::bit]} {
    dict lappend tp::ports [tp::field_of_bit $tp::bit] $tp::port
  }
}

set tp::keys [lsort [dict keys $tp::ports]]
if {![llength $tp::keys]} {
  wp::fail "no tap_word port"
}
foreach tp::key $tp::keys {
  lassign $tp::key tp::lane tp::part
  foreach {tp::what tp::table tp::expected} {"tap_word ports" ports 16 "tap word registers" registers 16 "accumulator registers" accumulators 0} {
    set tp::found [expr {[dict exists [set tp::$tp::table] $tp::key] ? [llength [dict get [set tp::$tp::table] $tp::key]] : 0}]
    if {$tp::found == 0 || ($tp::expected && $tp::found != $tp::expected)} {
      wp::fail "lane $tp::lane $tp::part has $tp::found $tp::what"
    }
  }
}
foreach tp::table {accumulators registers} {
  if {[lsort [dict keys [set tp::$tp::table]]] ne $tp::keys} {
    wp::fail "the fields of the $tp::table are not those of the tap_word ports"
  }
}

# WORST PATH OF EACH FIELD
# $from and $to are the field's start and end points, $title names the
# path. Returns the table row's figures and writes the breakdown.
proc tp::worst {title from to} {
  set found [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {![llength $found]} {
    wp::fail "$title: no timed path"
  }
  set slack [get_property [lindex $found 0] slack]
  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {input_pin} \
      -digits 3 -no_line_splits
  }
  set lines [split $text \n]
  set first [lsearch -glob $lines "Startpoint: *"]
  if {$first < 0} {
    wp::fail "$title: empty path report"
  }
  set block [lrange $lines $first end]
  set path [wp::breakdown $block max]
  wp::write_path $title $block $slack max
  set output 0.0
  set cells 0.0
  set wires 0.0
  dict for {name entry} [dict get $path buckets] {
    switch -glob -- $name {
      "clock to output, *" {
        set output [expr {$output + [dict get $entry delay]}]
      }
      "cell: *" {
        set cells [expr {$cells + [dict get $entry delay]}]
      }
      "wire" {
        set wires [expr {$wires + [dict get $entry delay]}]
      }
    }
  }
  return [list $slack [dict get $path levels] $output $cells $wires [dict get $path start] [dict get $path end]]
}

file mkdir [file dirname $wp::report]
set wp::out [open $wp::report.details w]
set tp::rows {}
foreach tp::key $tp::keys {
  lassign $tp::key tp::lane tp::part
  lappend tp::rows [concat $tp::lane $tp::part "accumulator" [tp::worst "Lane $tp::lane $tp::part, accumulator to tap word" \
    [dict get $tp::accumulators $tp::key] [dict get $tp::registers $tp::key]]]
  lappend tp::rows [concat $tp::lane $tp::part "port" [tp::worst "Lane $tp::lane $tp::part, tap word to tap_word port" \
    [dict get $tp::registers $tp::key] [dict get $tp::ports $tp::key]]]
}
close $wp::out

# TABLE
set tp::header [format "%4s %5s  %-26s %9s %6s %15s %9s %9s  %s" lane field "paths" slack levels clock-to-output cells wires "worst path"]
set tp::table {}
foreach tp::row $tp::rows {
  lassign $tp::row tp::lane tp::part tp::kind tp::slack tp::levels tp::output tp::cells tp::wires tp::start tp::end
  set tp::what [expr {$tp::kind eq "accumulator" ? "accumulator to tap word" : "tap word to tap_word port"}]
  lappend tp::table [format "%4d %5s  %-26s %9.3f %6d %15.3f %9.3f %9.3f  %s -> %s" \
    $tp::lane $tp::part $tp::what $tp::slack $tp::levels $tp::output $tp::cells $tp::wires $tp::start $tp::end]
}

set wp::out [open $wp::report w]
wp::put "Tap paths: $wp::label"
wp::put ""
wp::put "database:    $wp::odb ([file size $wp::odb] bytes)"
wp::put "parasitics:  $wp::spef ([file size $wp::spef] bytes)"
wp::put "constraints: [join $wp::sdc_files {, }] (mode $wp::mode of $wp::config)"
wp::put ""
wp::put "Worst setup slack of each tap field, in ps, with the derates. Levels are"
wp::put "the cells of the data path; its delay is the launching register's"
wp::put "clock-to-output, the cells and the wires."
wp::put ""
wp::put $tp::header
foreach tp::line $tp::table {
  wp::put $tp::line
}
wp::put ""
set tp::handle [open $wp::report.details]
wp::put [string trimright [read $tp::handle] \n]
close $tp::handle
close $wp::out
file delete $wp::report.details

puts "tap paths $wp::label:"
puts "  $tp::header"
foreach tp::line $tp::table {
  puts "  $tp::line"
}
puts "  report: $wp::report"
