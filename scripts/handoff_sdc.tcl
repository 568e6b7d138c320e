# Usage: tclsh scripts/handoff_sdc.tcl MODE_SDC RESULTS_DIR OUTPUT
# Writes the mode's constraints as one file that sources nothing: the files
# that the mode sources from the project are taken in where they are
# sourced, variables and expressions are replaced by their values, and the
# SDC script of sign-off that finds the port reference gives way to the
# reference pin resolved at each corner. RESULTS_DIR holds the sessions' results
# (handoff_timing.tcl), project_MODE_CORNER.txt for SS, TT and FF.
lassign $argv mode_sdc results output
set mode [file rootname [file tail $mode_sdc]]
set project_dir [file normalize [file dirname $mode_sdc]]
set corners {SS TT FF}

# RESOLVED REFERENCES
set references {}
foreach corner $corners {
  set file [file join $results project_${mode}_$corner.txt]
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set found [regexp -line {^reference (\S+) (\S+) (\S+)$} [read $channel] -> pin early late]
  close $channel
  if {!$found} {
    error "no reference pin in $file"
  }
  dict set references $corner [list $pin $early $late]
}

proc reference_section {} {
  global references corners
  set lines {
    "# PORT REFERENCE"
    "# Port budgets count from the clock arrival at the top's register nearest"
    "# the mean arrival of the top's registers, which sign-off takes at each"
    "# corner on its own. The pins were resolved from the top's final database"
    "# with the hand-off SPEF of the corner and the tiles' timing views. The"
    "# arrivals are the pin's early and late clock"
    "# arrival there, with the derates above. Set port_reference_corner to the"
    "# corner of the session before reading this file; SS is taken otherwise."
    "#   corner  early ps  late ps  reference pin"
  }
  foreach corner $corners {
    lassign [dict get $references $corner] pin early late
    lappend lines [format "#   %-6s  %8.1f  %7.1f  %s" $corner $early $late $pin]
  }
  lappend lines "if {!\[info exists port_reference_corner\]} {" "  set port_reference_corner SS" "}"
  lappend lines "set port_reference \[get_pins \[dict get {"
  foreach corner $corners {
    lappend lines "  $corner {[lindex [dict get $references $corner] 0]}"
  }
  lappend lines "} \$port_reference_corner\]\]"
  return [join $lines \n]
}

# EXPANSION
# The constraints run in an interpreter of their own, in which every command
# that Tcl does not know is written out with its words resolved, and object
# queries (get_*, all_*) come back as their own text.
interp create constraints
set paragraph {}
set emitted 0

proc word {text} {
  if {[string is double -strict $text] && ![string is integer -strict $text]} {
    return [format %.10g $text]
  }
  if {[regexp {^\[.*\]$} $text] || [regexp {^\$\w+$} $text] || [regexp {^[-\w.*/:+]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc command {name args} {
  global paragraph emitted
  set line [join [concat [list $name] [lmap argument $args {word $argument}]]]
  if {[regexp {^(get_|all_)} $name]} {
    return "\[$line\]"
  }
  lappend paragraph $line
  incr emitted
  return ""
}

proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin {$port_reference}]
}

set out {}

# Runs one file paragraph by paragraph. A paragraph's comments are kept
# where its commands write something; the paragraph that sources that script
# is replaced by the resolved reference.
proc expand {file} {
  global paragraph emitted out
  set channel [open $file]
  set text [read $channel]
  close $channel
  set previous_script [interp eval constraints {info script}]
  interp eval constraints [list info script $file]
  foreach block [split [regsub -all {\n[ \t]*\n} [string trim $text] "\u0000"] "\u0000"] {
    set saved_paragraph $paragraph
    set saved_emitted $emitted
    set paragraph {}
    set emitted 0
    set signoff_sdc 0
    set pending ""
    foreach line [split $block \n] {
      if {$pending eq "" && [regexp {^\s*#} $line]} {
        lappend paragraph $line
        continue
      }
      append pending $line \n
      if {![info complete $pending]} {
        continue
      }
      if {[catch {interp eval constraints $pending} message options]} {
        if {[dict get $options -errorcode] eq "SIGNOFF_SDC"} {
          set signoff_sdc 1
        } else {
          error "$file: $message"
        }
      }
      set pending ""
    }
    if {$signoff_sdc} {
      lappend out [reference_section]
    } elseif {$emitted} {
      lappend out [join $paragraph \n]
    }
    set paragraph $saved_paragraph
    set emitted $saved_emitted
  }
  interp eval constraints [list info script $previous_script]
}

# A source inside a paragraph writes the paragraph so far, then the sourced
# file's paragraphs.
proc source_file {file} {
  global project_dir paragraph emitted out
  set file [file normalize $file]
  if {[file dirname $file] eq $project_dir} {
    if {$emitted} {
      lappend out [join $paragraph \n]
    }
    set paragraph {}
    set emitted 0
    expand $file
  } elseif {[file tail $file] eq "sdc.tcl"} {
    return -code error -errorcode SIGNOFF_SDC "sign-off SDC script"
  } else {
    error "$file lies outside [file tail $project_dir] and is not sign-off's SDC script"
  }
  return ""
}

interp alias constraints unknown {} command
interp alias constraints at_mean_arrival {} at_mean_arrival
interp alias constraints source {} source_file
expand [file normalize $mode_sdc]

# RESULT
# Nothing may be left that reads a file or names that script's procedures.
set result [join $out \n\n]
foreach pattern {{\msource\M} {at_mean_arrival} {mean_clock_arrival} {/opt/} {\$outside}} {
  if {[regexp $pattern $result]} {
    error "the expanded constraints still hold '$pattern'"
  }
}
if {![string match "*-reference_pin \$port_reference*" $result]} {
  error "the expanded constraints have no port budget against the reference pin"
}
set channel [open $output w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from [file tail $mode_sdc] and the files that it"
puts $channel "# sources in [file tail $project_dir]/; it sources no other file."
puts $channel ""
puts $channel $result
close $channel
