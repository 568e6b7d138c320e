source [file join [file dirname [info script]] .. flow common spares.tcl]

set pool [dict create]
foreach {kind cell} $spare_kinds {
  dict set pool $cell $kind
}

proc fail {message} {
  puts "spare trial: FAIL, $message"
  exit 1
}

set inputs [lassign $argv mode output]
switch $mode {
  unused {
    # CELLS NOT TO USE
    # Every cell of the Liberty files but the spare gates, one a line.
    set cells {}
    foreach name $inputs {
      set file [open $name rb]
      if {[string match *.gz $name]} {
        zlib push gunzip $file
      }
      set text [read $file]
      close $file
      foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        lappend cells $cell
      }
    }
    set cells [lsort -unique $cells]
    dict for {cell kind} $pool {
      if {$cell ni $cells} {
        fail "no spare cell $cell in the Liberty files"
      }
    }
    set file [open $output w]
    foreach cell $cells {
      if {![dict exists $pool $cell]} {
        puts $file $cell
      }
    }
    close $file
    puts "spare trial: [llength $cells] cells read, [expr {[llength $cells] - [dict size $pool]}] not to be used"
  }
  count {
    # GATES BY KIND
    # Each input is level:change:netlist. Every instance must be a spare
    # gate, and each change must map to at least one.
    set rows {}
    foreach input $inputs {
      lassign [split $input :] level change netlist
      if {[catch {open $netlist} file]} {
        fail "cannot read $netlist"
      }
      set text [read $file]
      close $file
      if {![regexp {\nendmodule} $text]} {
        fail "$netlist ends before endmodule"
      }
      set counts [dict create]
      foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
        if {$cell eq "module"} {
          continue
        }
        if {![dict exists $pool $cell]} {
          fail "$change maps to $cell, which is not a spare cell"
        }
        dict incr counts $cell
      }
      if {![dict size $counts]} {
        fail "$change maps to no gate"
      }
      set total 0
      set summary {}
      foreach {kind cell} $spare_kinds {
        if {[dict exists $counts $cell]} {
          set count [dict get $counts $cell]
          lappend rows [join [list $level $change $kind $cell $count] ,]
          lappend summary "$kind $count"
          incr total $count
        }
      }
      puts "spare trial: $level $change, $total gates ([join $summary {, }])"
    }
    set file [open $output w]
    puts $file "# written by make spare-trial from the changes in tests/spare_trial/"
    puts $file "level,change,kind,cell,gates"
    puts $file [join $rows \n]
    close $file
  }
  default {
    fail "unknown mode $mode"
  }
}
