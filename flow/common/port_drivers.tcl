# PORT DRIVERS
# Each output port listed in a table (scripts/port_drivers.py) gets the
# cells that the table names: the port's buffer, the inverter that feeds it
# and the register behind that. The three cells and the three nets from the
# register to the port are then marked dont_touch, so that no later repair
# resizes, removes or buffers them (the register's output net also feeds
# the next scan input; left free, it got a buffer ahead of the inverter on
# some ports). The stage stops on a port whose chain is not buffer,
# inverter, register.
proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc apply_port_drivers {table} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set channel [open $table]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line \t] port buffer_cell inverter_cell register_cell
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "port drivers: no port $port"
    }
    set net [$bterm getNet]
    set nets [list $net]
    set insts {}
    foreach {kind cell} [list BUF $buffer_cell INV $inverter_cell SDF $register_cell] {
      set driver [port_net_driver $net]
      if {$driver eq ""} {
        error "port drivers: $port has no driver for its $kind"
      }
      set inst [$driver getInst]
      if {![string match $kind* [[$inst getMaster] getName]]} {
        error "port drivers: $port: [$inst getName] is [[$inst getMaster] getName], not $kind"
      }
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "port drivers: no cell $cell"
      }
      if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster $master
      }
      lappend insts $inst
      if {$kind ne "SDF"} {
        set net [[$inst findITerm A] getNet]
        lappend nets $net
      }
    }
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
    incr count
  }
  close $channel
  if {!$count} {
    error "port drivers: no port in $table"
  }
  return $count
}

# Before the port buffers exist, the inverter that drives each listed port
# and its nets from the register and to the pin are held as they are, so
# that timing-driven placement puts no buffer between them. Returns what it held, for
# release_port_chains.
proc hold_port_chains {table} {
  set block [ord::get_db_block]
  set held {}
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set port [lindex [split $line \t] 0]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      close $channel
      error "port drivers: no port $port"
    }
    set net [$bterm getNet]
    set driver [port_net_driver $net]
    if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
      close $channel
      error "port drivers: $port is not driven by an inverter in the netlist"
    }
    set inverter [$driver getInst]
    set register_net [[$inverter findITerm A] getNet]
    $net setDoNotTouch 1
    $inverter setDoNotTouch 1
    $register_net setDoNotTouch 1
    lappend held $net $inverter $register_net
  }
  close $channel
  return $held
}

proc release_port_chains {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}
