# Stage reports: cells and utilization, setup at SS and hold at FF (or at the
# one corner loaded), clock latency and skew, and the run time of the stage.
set stage_started [clock seconds]

proc count_cells {} {
  set cells 0
  set fill 0
  set taps 0
  set buffers 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      incr fill
    } elseif {[string match TAPCELL* $name]} {
      incr taps
    } else {
      incr cells
      if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
      }
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  return [list $cells $buffers $slvt $taps $fill]
}

proc scene_slack {scene side} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  return [format "%.1f ps worst, %.1f ps total" $slack $total]
}

proc stage_reports {stage} {
  global reports stage_started
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set setup_scene [expr {"SS" in $scenes ? "SS" : [lindex $scenes 0]}]
  set hold_scene [expr {"FF" in $scenes ? "FF" : [lindex $scenes end]}]
  lassign [count_cells] cells buffers slvt taps fill
  set summary $reports/${stage}_summary.txt
  set file [open $summary w]
  puts $file "stage $stage"
  puts $file "cells $cells (buffers $buffers), taps $taps, fill $fill"
  puts $file [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $file "setup at $setup_scene: [scene_slack $setup_scene max]"
  puts $file "hold at $hold_scene: [scene_slack $hold_scene min]"
  if {[info exists ::violations]} {
    puts $file "router violations $::violations"
  }
  puts $file "run time [expr {[clock seconds] - $stage_started}] s"
  close $file
  report_design_area >> $summary

  report_checks -path_delay max -scenes $setup_scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes $hold_scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Latency and skew of the propagated clock at every corner.
proc clock_reports {stage} {
  global reports
  set file $reports/${stage}_clock.txt
  close [open $file w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_clock_latency -scenes $scene >> $file
    report_clock_skew -setup -scenes $scene >> $file
    report_clock_skew -hold -scenes $scene >> $file
  }
}

# Registers, clock gates and clock buffers must never be SLVT: at SS and
# 100 C an SLVT flop leaks about 40 times an RVT one.
proc check_clock_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_SL [$master getName]]} {
      continue
    }
    set clocked [$master isSequential]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      lappend found "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $found]} {
    error "SLVT in the clock network or among registers: [join $found {, }]"
  }
}
