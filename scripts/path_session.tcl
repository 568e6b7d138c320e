# PATH SESSION
# The timing session that scripts/worst_paths.tcl and scripts/tap_paths.tcl
# share: it reads what the level's sign-off times, the final database,
# sign-off's extracted parasitics for the corner and the mode's constraints
# as signoff/LEVEL.toml lists them, with clocks propagated and on-chip
# variation, and it splits a path report into where the time goes. A script
# that sources it may set wp::title first, which its failures print.
#
# Environment:
#   PATHS_LEVEL        the level (rse_tile, bowhead_rse)
#   PATHS_MODE         a [[mode]] name of signoff/LEVEL.toml
#   PATHS_CORNER       SS (setup) or FF (hold)
#   PATHS_REPORT       the text report to write
#   PATHS_MACRO_LIBS   Liberty views of the level's macros at the corner
#   PLATFORM_DIR       the platform
#   PATHS_COUNT        paths to break down (default 3)
#   PATHS_ODB, PATHS_SPEF, PATHS_CONFIG, PATHS_SIGNOFF_REPORT replace the
#   default inputs build/LEVEL/5_final.odb,
#   build/signoff/LEVEL/parasitics/CORNER.spef, signoff/LEVEL.toml and
#   build/signoff/LEVEL/report.json; PATHS_SIGNOFF_DIR replaces the folder
#   build/signoff/LEVEL of the parasitics and of the report.
# Times are in ps. The session fails on a missing or empty input, on a mode
# that the configuration does not list, on an unread report line and on a
# breakdown that does not add up to the slack.

namespace eval wp {
  variable title
  if {![info exists title]} {
    set title "worst paths"
  }
  variable level $::env(PATHS_LEVEL)
  variable mode $::env(PATHS_MODE)
  variable corner $::env(PATHS_CORNER)
  variable report $::env(PATHS_REPORT)
  variable platform $::env(PLATFORM_DIR)
  variable macro_libs [expr {[info exists ::env(PATHS_MACRO_LIBS)] ? $::env(PATHS_MACRO_LIBS) : ""}]
  variable count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 3}]
  variable odb build/$level/5_final.odb
  variable signoff_dir build/signoff/$level
  if {[info exists ::env(PATHS_SIGNOFF_DIR)] && $::env(PATHS_SIGNOFF_DIR) ne ""} {
    set signoff_dir $::env(PATHS_SIGNOFF_DIR)
  }
  variable spef $signoff_dir/parasitics/$corner.spef
  variable config signoff/$level.toml
  variable signoff_report $signoff_dir/report.json
  foreach {name key} {odb PATHS_ODB spef PATHS_SPEF config PATHS_CONFIG signoff_report PATHS_SIGNOFF_REPORT} {
    if {[info exists ::env($key)] && $::env($key) ne ""} {
      set $name $::env($key)
    }
  }
  array set side {SS max FF min}
  array set check {max setup min hold}
  array set role {SS slow TT typical FF fast}
  variable label "$level $mode $corner"
}

proc wp::fail {message} {
  variable title
  variable label
  puts "$title $label: $message FAIL"
  exit 1
}

proc wp::need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

if {![info exists wp::side($wp::corner)]} {
  wp::fail "corner $wp::corner is neither SS (setup) nor FF (hold)"
}
set wp::path_delay $wp::side($wp::corner)
append wp::label " $wp::check($wp::path_delay)"
foreach file [list $wp::odb $wp::spef $wp::config $wp::signoff_report] {
  wp::need $file
}

# MODE
# The [[mode]] entries of the sign-off configuration: name, sdc and vars.
# Any other key in an entry fails, since this session would not honour it.
proc wp::modes {file} {
  set entries {}
  set entry {}
  set inside 0
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[string index $line 0] eq "\["} {
      if {$inside} {
        lappend entries $entry
      }
      set inside [expr {$line eq "\[\[mode\]\]"}]
      set entry {}
      continue
    }
    if {!$inside} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      fail "cannot read the line '$line' of a mode in $file"
    }
    switch $key {
      name {
        if {![regexp {^"([^"]*)"$} $value -> text]} {
          fail "cannot read the mode name $value in $file"
        }
        dict set entry name $text
      }
      sdc {
        if {![regexp {^\[(.*)\]$} $value -> items]} {
          fail "cannot read the SDC list $value in $file"
        }
        dict set entry sdc [regexp -all -inline {"[^"]*"} $items]
        dict set entry sdc [lmap item [dict get $entry sdc] {string trim $item \"}]
      }
      vars {
        if {![regexp {^\{(.*)\}$} $value -> items]} {
          fail "cannot read the variables $value in $file"
        }
        set vars {}
        foreach {all name text} [regexp -all -inline {(\w+)\s*=\s*"([^"]*)"} $items] {
          dict set vars $name $text
        }
        dict set entry vars $vars
      }
      default {
        fail "the mode key '$key' in $file is not handled here"
      }
    }
  }
  if {$inside} {
    lappend entries $entry
  }
  return $entries
}

set wp::sdc_files {}
set wp::mode_vars {}
set wp::found 0
foreach entry [wp::modes $wp::config] {
  if {[dict exists $entry name] && [dict get $entry name] eq $wp::mode} {
    if {![dict exists $entry sdc] || ![llength [dict get $entry sdc]]} {
      wp::fail "mode $wp::mode in $wp::config names no SDC"
    }
    set wp::sdc_files [dict get $entry sdc]
    if {[dict exists $entry vars]} {
      set wp::mode_vars [dict get $entry vars]
    }
    incr wp::found
  }
}
if {$wp::found != 1} {
  wp::fail "$wp::config lists mode $wp::mode $wp::found times"
}
foreach file $wp::sdc_files {
  wp::need $file
}

# SIGN-OFF FIGURE
set wp::figure_name $wp::check($wp::path_delay)_slack_${wp::mode}_${wp::corner}_ns
set wp::handle [open $wp::signoff_report]
set wp::json [read $wp::handle]
close $wp::handle
if {![regexp "\"$wp::figure_name\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $wp::json -> wp::figure]} {
  wp::fail "$wp::signoff_report has no figure $wp::figure_name"
}
set wp::figure [expr {$wp::figure * 1000.0}]

# LIBRARIES
# The platform's cells at the corner, every threshold voltage, and the
# macros' views: the memory's and, for the top, the tile's hard-macro
# Liberty view at that corner.
suppress_message STA 1212
set wp::libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} date {211120 220122 211120 220123 211120} {
  foreach vt {RVT LVT SLVT} {
    set matches [glob -nocomplain $wp::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${wp::corner}_nldm_${date}.lib*]
    if {[llength $matches] != 1} {
      wp::fail "no single Liberty file for $group $vt at $wp::corner"
    }
    lappend wp::libs [lindex $matches 0]
  }
}
lappend wp::libs $wp::platform/lib/NLDM/fakeram_256x128.lib
foreach file $wp::macro_libs {
  if {[lsearch -exact $wp::libs $file] < 0} {
    lappend wp::libs $file
  }
}
foreach file $wp::libs {
  wp::need $file
  read_liberty $file
}

# DESIGN, PARASITICS AND CONSTRAINTS
# As in sign-off: the parasitics first, so that the port budgets count from
# a built tree, the SDC read from the project's root with the mode's
# variables, clocks propagated, then the parasitics again, since a load set
# by the SDC is timed wrongly until they are read once more.
read_db $wp::odb
read_spef $wp::spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $wp::mode
set ::SIGNOFF_CORNER $wp::corner
set ::SIGNOFF_ROLE $wp::role($wp::corner)
dict set wp::mode_vars SIGNOFF_MODE $wp::mode
dict set wp::mode_vars SIGNOFF_CORNER $wp::corner
dict set wp::mode_vars SIGNOFF_ROLE $wp::role($wp::corner)
dict for {name value} $wp::mode_vars {
  set ::$name $value
  set ::env($name) $value
}
foreach wp::file $wp::sdc_files {
  source $wp::file
}
foreach wp::clock [all_clocks] {
  if {![$wp::clock is_virtual]} {
    set_propagated_clock $wp::clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $wp::spef
# Reports in ps whatever the libraries' unit; the SDC is read before this.
set_cmd_units -time ps

# Every driver with a load must be annotated.
with_output_to_variable wp::annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $wp::annotation]} {
  wp::fail "parasitic annotation not reported"
}
set wp::unannotated 0
foreach wp::line [split $wp::annotation \n] {
  set wp::pin [get_pins -quiet [string trim $wp::line]]
  if {$wp::pin eq ""} {
    continue
  }
  set wp::net [get_nets -quiet -of_objects $wp::pin]
  if {$wp::net ne "" && [llength [get_pins -quiet -of_objects $wp::net -filter "direction == input"]] > 0} {
    incr wp::unannotated
  }
}
if {$wp::unannotated} {
  wp::fail "$wp::unannotated loaded drivers without parasitics in $wp::spef"
}

# DERATES
# The derates as the timer holds them, read back from its own SDC: every
# cell and wire delay carries one, which the breakdown shows apart. Only
# design-wide and library-cell derates are expected.
file mkdir [file dirname $wp::report]
set wp::effective [file rootname $wp::report].sdc
write_sdc -no_timestamp -digits 6 $wp::effective
set wp::handle [open $wp::effective]
set wp::effective_lines [split [read $wp::handle] \n]
close $wp::handle
set wp::derate_lines [lsearch -all -inline $wp::effective_lines set_timing_derate*]
array set wp::derate {}
foreach wp::line $wp::derate_lines {
  if {![regexp {^set_timing_derate((?:\s+-(?:early|late|cell_delay|net_delay))+)\s+([0-9.]+)(?:\s+\[get_lib_cells \{([^\}]+)\}\])?\s*$} \
      $wp::line -> wp::flags wp::value wp::cells]} {
    wp::fail "derate not handled: $wp::line"
  }
  set wp::kinds {}
  foreach wp::kind {cell_delay net_delay} {
    if {[string match *-$wp::kind* $wp::flags]} {
      lappend wp::kinds $wp::kind
    }
  }
  if {![llength $wp::kinds]} {
    set wp::kinds {cell_delay net_delay}
  }
  set wp::when [expr {[string match *-early* $wp::flags] ? "early" : "late"}]
  foreach wp::kind $wp::kinds {
    if {$wp::cells eq ""} {
      set wp::derate($wp::kind,$wp::when) $wp::value
    } else {
      foreach wp::cell $wp::cells {
        set wp::derate($wp::kind,$wp::when,[lindex [split $wp::cell /] end]) $wp::value
      }
    }
  }
}
foreach wp::key {cell_delay,early cell_delay,late net_delay,early net_delay,late} {
  if {![info exists wp::derate($wp::key)]} {
    wp::fail "no design-wide derate $wp::key in the constraints"
  }
}

# The derate of one step: the factor, by the cell's library name for a
# cell arc.
proc wp::factor {kind when cell} {
  variable derate
  if {$kind eq "cell_delay" && [info exists derate($kind,$when,$cell)]} {
    return $derate($kind,$when,$cell)
  }
  return $derate($kind,$when)
}

# BREAKDOWN
# Each step of the report goes to one bucket, with its effect on the slack
# (+ gives margin, - takes it). A step on the same instance as the step
# before is a cell arc, any other pin step a wire.
proc wp::kind {cell} {
  foreach {pattern name} {
    {^fakeram}         "memory view"
    {^rse_tile$}       "tile view (hard macro)"
    {^(FA|HA|MAJ)}     "full and half adders, majority"
    {^(XOR|XNOR)}      "XOR and XNOR"
    {^(AO|OA|A2O|O2A)} "AND-OR and OR-AND gates"
    {^(NAND|NOR|AND|OR)} "NAND, NOR, AND, OR"
    {^HB}              "hold delay cells (HB)"
    {^(BUF|INV)}       "buffers and inverters"
    {^ICG}             "clock gates"
    {^(DFF|SDF|DHL|DLL|ASYNC)} "registers"
    {^TIE}             "tie cells"
  } {
    if {[regexp $pattern $cell]} {
      return $name
    }
  }
  return "other ($cell)"
}

proc wp::breakdown {lines path_delay} {
  set result [dict create start {} end {} group {} slack {} steps {} buckets {} \
    derate_launch_clock 0.0 derate_data 0.0 derate_capture_clock 0.0 launch_latency 0.0 capture_latency 0.0 levels 0]
  set phase header
  set previous_instance ""
  set start_instance ""
  set arrival_when [expr {$path_delay eq "max" ? "late" : "early"}]
  set capture_when [expr {$path_delay eq "max" ? "early" : "late"}]
  set sign [expr {$path_delay eq "max" ? -1 : 1}]
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set result start $name
      set start_instance $name
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set result end $name
      continue
    }
    if {[regexp {^Path Group: (.*)$} $line -> name]} {
      dict set result group $name
      continue
    }
    if {[regexp {^-+$} [string trim $line]] && $phase eq "header"} {
      set phase launch
      continue
    }
    if {$phase eq "header" || [string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set result slack $value
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
      set phase capture
      set previous_instance ""
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line]} {
      set phase done
      continue
    }
    if {$phase eq "done"} {
      continue
    }
    # Sign of a step on the slack: arrival steps count against setup and
    # for hold, capture steps the other way.
    set on_slack [expr {$phase eq "capture" ? -$sign : $sign}]
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time edge pin cell]} {
      set instance [expr {[string first / $pin] >= 0 ? [string range $pin 0 [string last / $pin]-1] : ""}]
      set is_port [expr {$cell in {in out}}]
      set is_cell [expr {!$is_port && $instance ne "" && $instance eq $previous_instance}]
      set previous_instance $instance
      set when [expr {$phase eq "capture" ? $capture_when : $arrival_when}]
      if {$phase eq "launch" && $start_instance ne "" && $instance eq $start_instance && !$is_cell} {
        # The launching register's or macro's clock pin ends the launch clock.
        add_step result "launch clock latency" $delay $on_slack
        dict set result launch_latency [expr {[dict get $result launch_latency] + $delay}]
        add_derate result derate_launch_clock $delay [factor net_delay $when ""]
        set phase data_first
        continue
      }
      if {$phase eq "data_first"} {
        set phase data
        if {$is_cell} {
          set bucket "clock to output, [expr {[regexp {^(rse_tile|fakeram)} $cell] ? [kind $cell] : "register"}]"
          add_step result $bucket $delay $on_slack
          add_derate result derate_data $delay [factor cell_delay $when $cell]
          dict set result steps [concat [dict get $result steps] [list [list $delay $pin $cell clock-to-output]]]
          continue
        }
      }
      if {$phase eq "launch" || $phase eq "capture"} {
        set bucket [expr {$phase eq "launch" ? "launch clock latency" : "capture clock latency"}]
        add_step result $bucket $delay $on_slack
        dict set result [expr {$phase eq "launch" ? "launch_latency" : "capture_latency"}] \
          [expr {[dict get $result [expr {$phase eq "launch" ? "launch_latency" : "capture_latency"}]] + $delay}]
        if {$cell ne "in"} {
          add_derate result [expr {$phase eq "launch" ? "derate_launch_clock" : "derate_capture_clock"}] $delay \
            [factor [expr {$is_cell ? "cell_delay" : "net_delay"}] $when $cell]
        }
        continue
      }
      # Data path. The port driver's step is left out of the derate share,
      # as in the clock path.
      if {$cell eq "in"} {
        add_step result "input port driver (set_driving_cell)" $delay $on_slack
      } elseif {$is_cell} {
        set name [kind $cell]
        add_step result "cell: $name" $delay $on_slack
        dict set result levels [expr {[dict get $result levels] + 1}]
        add_derate result derate_data $delay [factor cell_delay $when $cell]
        dict set result steps [concat [dict get $result steps] [list [list $delay $pin $cell cell]]]
      } else {
        add_step result "wire" $delay $on_slack
        add_derate result derate_data $delay [factor net_delay $when ""]
        dict set result steps [concat [dict get $result steps] [list [list $delay $pin $cell wire]]]
      }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(\S.*?)\s*$} $line -> delay time text]} {
      switch -glob -- $text {
        "clock * edge)" {
          add_step result [expr {$phase eq "capture" ? "capture edge" : "launch edge"}] $delay $on_slack
        }
        "clock source latency" {
          add_step result [expr {$phase eq "capture" ? "capture clock latency" : "launch clock latency"}] $delay $on_slack
        }
        "input external delay" {
          add_step result "input delay (port budget)" $delay $on_slack
          set phase data
        }
        "output external delay" {
          add_step result "output delay (port budget)" $delay 1
        }
        "clock uncertainty" {
          add_step result "clock uncertainty" $delay 1
        }
        "clock reconvergence pessimism" {
          add_step result "clock reconvergence pessimism removal" $delay 1
        }
        "library setup time" - "library hold time" - "library recovery time" - "library removal time" -
        "clock gating setup time" - "clock gating hold time" {
          add_step result "$text" $delay 1
        }
        "max_delay" - "min_delay" {
          add_step result "path delay constraint ($text)" $delay 1
        }
        default {
          fail "cannot place the report line '[string trim $line]'"
        }
      }
      continue
    }
    fail "cannot read the report line '[string trim $line]'"
  }
  # For hold, the required side's own lines (uncertainty, CRPR, hold time,
  # output delay) are shown with the sign that sets the required time;
  # against the slack they count the other way.
  if {$path_delay eq "min"} {
    set buckets {}
    dict for {name entry} [dict get $result buckets] {
      if {[regexp {^(clock uncertainty|clock reconvergence|library|clock gating|output delay|path delay)} $name]} {
        dict set entry effect [expr {-[dict get $entry effect]}]
      }
      dict set buckets $name $entry
    }
    dict set result buckets $buckets
  }
  return $result
}

proc wp::add_step {name bucket delay effect} {
  upvar 1 $name result
  set entry [expr {[dict exists $result buckets $bucket] ? [dict get $result buckets $bucket] : [dict create delay 0.0 effect 0.0 count 0]}]
  dict set entry delay [expr {[dict get $entry delay] + $delay}]
  dict set entry effect [expr {[dict get $entry effect] + $effect * $delay}]
  dict incr entry count
  dict set result buckets $bucket $entry
}

proc wp::add_derate {name key delay factor} {
  upvar 1 $name result
  if {$factor == 0} {
    return
  }
  dict set result $key [expr {[dict get $result $key] + $delay - $delay / $factor}]
}

# REPORT TEXT
# Lines of the report that the sourcing script opens as wp::out.
proc wp::put {text} {
  variable out
  puts $out $text
}

# One path's section of the report; returns its summary line. $title
# names it, $block is its report text and $timer_slack the timer's slack.
proc wp::write_path {title block timer_slack path_delay} {
  set path [breakdown $block $path_delay]
  set slack [dict get $path slack]
  if {$slack eq ""} {
    fail "$title has no slack line"
  }
  if {abs($slack - $timer_slack) > 0.01} {
    fail "$title: the report's slack $slack is not the timer's $timer_slack"
  }
  set sum 0.0
  dict for {name entry} [dict get $path buckets] {
    set sum [expr {$sum + [dict get $entry effect]}]
  }
  if {abs($sum - $slack) > 0.1} {
    fail [format "%s: the buckets add up to %.3f ps, the slack is %.3f ps" $title $sum $slack]
  }
  set launch [dict get $path launch_latency]
  set capture [dict get $path capture_latency]
  put [string repeat = 78]
  put [format "%s: slack %.3f ps (%s group)" $title $slack [dict get $path group]]
  put "  from [dict get $path start]"
  put "  to   [dict get $path end]"
  put [format "  launch clock latency %.3f ps, capture clock latency %.3f ps, skew (capture - launch) %+.3f ps" \
    $launch $capture [expr {$capture - $launch}]]
  put [format "  %d cell levels in the data path" [dict get $path levels]]
  put ""
  put [format "  %-52s %5s %10s %10s" "where the time goes" "steps" "delay" "on slack"]
  dict for {name entry} [dict get $path buckets] {
    put [format "  %-52s %5d %10.3f %+10.3f" $name [dict get $entry count] [dict get $entry delay] [dict get $entry effect]]
  }
  put [format "  %-52s %5s %10s %+10.3f" "slack" "" "" $sum]
  put ""
  # The derate's share of each side, as delay minus delay over factor.
  set sign [expr {$path_delay eq "max" ? -1 : 1}]
  set dl [dict get $path derate_launch_clock]
  set dd [dict get $path derate_data]
  set dc [dict get $path derate_capture_clock]
  put "  derate inside the figures above (delay - delay / factor):"
  put [format "    launch clock %+.3f ps, data path %+.3f ps, capture clock %+.3f ps; %+.3f ps on the slack" \
    $dl $dd $dc [expr {$sign * ($dl + $dd - $dc)}]]
  # The reconvergence credit takes the early and late difference of the
  # clock path that launch and capture share out of the skew.
  set credit 0.0
  if {[dict exists $path buckets "clock reconvergence pessimism removal"]} {
    set credit [dict get $path buckets "clock reconvergence pessimism removal" delay]
  }
  put [format "    skew net of the reconvergence credit (capture - launch + credit) %+.3f ps" \
    [expr {$capture - $launch + $credit}]]
  put ""
  put "  largest steps of the data path:"
  foreach step [lrange [lsort -real -decreasing -index 0 [dict get $path steps]] 0 4] {
    lassign $step delay pin cell what
    put [format "    %8.3f  %-15s %s (%s)" $delay $what $pin $cell]
  }
  put ""
  put "  timer's report:"
  foreach line $block {
    put "    $line"
  }
  return [format "%8.3f ps  %s -> %s" $slack [dict get $path start] [dict get $path end]]
}
