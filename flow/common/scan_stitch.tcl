# Stitch the scan flops into chains by location. The core is cut into one
# upright strip per chain with equal numbers of flops. Each chain runs down
# the west half of its strip and back up the east half, so that it starts and
# ends near the north edge, where its scan_in and scan_out pins are. SI takes
# the previous flop's QN, so the data invert at every flop of a chain.

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

proc scan_stitch {chains in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[flop_center $inst] $inst]
    }
  }
  set count [llength $flops]
  set flops [lsort -integer -index 0 $flops]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $strip $half end]]
    set net [port_net $block "$in_port\[$chain\]"]
    foreach flop [concat $down $up] {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }

    # The RTL ties scan_out low; the pin leaves its tie, which then goes
    # with any buffer that it fed. The last flop's output also feeds logic,
    # so the pin gets a buffer of its own.
    set out [$block findBTerm "$out_port\[$chain\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      remove_unread $tied
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${out_port}_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set pin_net [odb::dbNet_create $block "${out_port}_pin_$chain"]
    [$buffer findITerm Y] connect $pin_net
    $out connect $pin_net
    set pin_box [[lindex [$out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend report [format "chain %d: %d flops" $chain [llength $strip]]
  }
  return $report
}

# Follow each chain from its scan_in pin through SI and QN to its scan_out
# pin, and count its flops. Repair may have put buffers or inverters between
# one flop and the next.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc scan_reaches_port {net port} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      if {[scan_reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_chain_lengths {chains in_port out_port} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    set end [$block findBTerm "$out_port\[$chain\]"]
    set length 0
    while {![scan_reaches_port $net $end]} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        error "scan chain $chain: [llength $next] scan inputs after net [$net getName]"
      }
      set net [[[lindex $next 0] findITerm QN] getNet]
      incr length
    }
    lappend lengths $length
  }
  return $lengths
}
