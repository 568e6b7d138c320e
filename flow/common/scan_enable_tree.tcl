# Buffer the scan enable as a tree by location: the loads are cut in four by
# the medians of x and y until at most max_loads remain, a buffer sits at the
# centre of each group, and each buffer drives at most four below it. Buffers
# that placement put on the net before are taken out first.

proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      lappend loads {*}[enable_loads $output]
      odb::dbNet_destroy $output
    } else {
      set box [$inst getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  return $loads
}

proc enable_tree_node {block master loads max_loads} {
  set net [odb::dbNet_create $block [$block makeNewNetName]]
  if {[llength $loads] <= $max_loads} {
    set sinks [lmap load $loads { lindex $load 2 }]
  } else {
    set groups [list $loads]
    foreach axis {0 1} {
      set split {}
      foreach group $groups {
        set group [lsort -integer -index $axis $group]
        set middle [expr {[llength $group] / 2}]
        lappend split [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]
      }
      set groups $split
    }
    set sinks {}
    foreach group $groups {
      if {[llength $group]} {
        lappend sinks [enable_tree_node $block $master $group $max_loads]
      }
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set buffer [odb::dbInst_create $block $master scan_enable_buffer_[incr ::scan_enable_buffers]]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

proc scan_enable_tree {port buffer_name max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set ::scan_enable_buffers 0
  set net [[$block findBTerm $port] getNet]
  set loads [enable_loads $net]
  set root [enable_tree_node $block $master $loads $max_loads]
  $root connect $net
  return [list [llength $loads] $::scan_enable_buffers]
}
