# SETTINGS
# The simulator command compiles and runs SystemVerilog in one call, given
# "-f FILES --top NAME"; the make include names it. Without it Verilator
# builds and runs the bench.
set work build/scan/sim
set seed 1
set simulator ""
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -work { set work $value }
    -seed { set seed $value }
    -simulator { set simulator $value }
    default {
      puts "scan shift: FAIL, unknown option $option"
      exit 1
    }
  }
}
lassign $argv level netlist tile_netlist
if {$level ni {rse_tile bowhead_rse} || $netlist eq "" || ($level eq "bowhead_rse" && $tile_netlist eq "")} {
  puts "usage: scan_shift_sim.tcl ?-work DIR? ?-seed N? ?-simulator CMD? LEVEL NETLIST ?TILE_NETLIST?"
  exit 1
}
set root [file normalize [file join [file dirname [info script]] ..]]
set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
file mkdir $work
set work [file normalize $work]

# NETLIST
# Each module keeps its ports, its instances (cell and pin connections)
# and the nets that assign statements join.
proc read_netlist {file} {
  global modules aliases
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\mendmodule\M} $text {endmodule;} text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+?)\s*\(} $statement -> name]} {
      set module $name
      dict set modules $module ports {}
      dict set modules $module instances {}
      dict set aliases $module {}
    } elseif {$statement eq "endmodule"} {
      set module ""
    } elseif {$module eq "" || $statement eq ""} {
      continue
    } elseif {[regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.*)$} $statement -> direction high low names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$high eq ""} {
          dict set modules $module ports $name [list $direction 1]
        } else {
          dict set modules $module ports $name [list $direction [expr {abs($high - $low) + 1}]]
        }
      }
    } elseif {[regexp {^(wire|reg|supply0|supply1)\M} $statement]} {
      continue
    } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      dict lappend aliases $module [net_name $left] [net_name $right]
    } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
      set pins {}
      foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
      }
      dict set modules $module instances [string trim $instance] [list $cell $pins]
    } else {
      error "$file: cannot read statement: [string range $statement 0 80]"
    }
  }
}

proc net_name {text} {
  regsub -all {\s+\[} [string trim $text] {[} text
  return $text
}

# Bits of a connection, most significant first
proc connection_bits {text} {
  set text [string trim $text]
  if {[regexp {^\{(.*)\}$} $text -> inner]} {
    return [lmap part [split $inner ","] {net_name $part}]
  }
  return [list [net_name $text]]
}

# Nets joined by assign statements share one name.
proc canonical {net} {
  global parent
  while {[dict exists $parent $net]} {
    set net [dict get $parent $net]
  }
  return $net
}

# TRACE
# Scan inputs that a net reaches through buffers and inverters: SI pins of
# flops, scan_in pins of tile instances and scan_out ports. Each comes with
# the inversions on its way.
proc scan_loads {net inversions} {
  global loads out_ports
  set found {}
  if {[dict exists $out_ports $net]} {
    foreach port [dict get $out_ports $net] {
      lappend found [list port $port {} $inversions]
    }
  }
  if {[dict exists $loads $net]} {
    foreach load [dict get $loads $net] {
      lassign $load kind instance detail
      if {$kind eq "repeater"} {
        lassign $detail output inverting
        lappend found {*}[scan_loads $output [expr {$inversions + $inverting}]]
      } else {
        lappend found [list $kind $instance $detail $inversions]
      }
    }
  }
  return $found
}

proc trace_module {module} {
  global modules aliases chains parent loads out_ports
  set ports [dict get $modules $module ports]
  set instances [dict get $modules $module instances]
  set parent {}
  foreach {left right} [dict get $aliases $module] {
    set left [canonical $left]
    set right [canonical $right]
    if {$left ne $right} {
      dict set parent $left $right
    }
  }

  # Scan loads by net, and each element's output
  set loads {}
  set outputs {}
  set flops {}
  foreach {instance entry} $instances {
    lassign $entry cell pins
    if {[regexp {^SDF} $cell]} {
      lappend flops $instance
      if {[dict exists $pins SI]} {
        dict lappend loads [canonical [dict get $pins SI]] [list flop $instance {}]
      }
      if {[dict exists $pins QN]} {
        dict set outputs $instance [canonical [dict get $pins QN]]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell -> kind] && [dict exists $pins A] && [dict exists $pins Y]} {
      set inverting [expr {$kind in {INV CKINV}}]
      dict lappend loads [canonical [dict get $pins A]] \
        [list repeater $instance [list [canonical [dict get $pins Y]] $inverting]]
    } elseif {[dict exists $chains $cell]} {
      set width [lindex [dict get $modules $cell ports scan_in] 1]
      foreach {pin kind} {scan_in in scan_out out} {
        if {![dict exists $pins $pin]} {
          continue
        }
        set bits [connection_bits [dict get $pins $pin]]
        if {[llength $bits] != $width} {
          error "$instance: $pin has [llength $bits] bits, not $width"
        }
        for {set index 0} {$index < $width} {incr index} {
          set bit [canonical [lindex $bits [expr {$width - 1 - $index}]]]
          if {$kind eq "in"} {
            dict lappend loads $bit [list tile $instance $index]
          } else {
            dict set outputs "$instance $index" $bit
          }
        }
      }
    }
  }
  set out_ports {}
  set count [lindex [dict get $ports scan_in] 1]
  for {set chain 0} {$chain < $count} {incr chain} {
    dict lappend out_ports [canonical "scan_out\[$chain\]"] $chain
  }

  # Follow each chain
  set on_chain {}
  set result {}
  set faults {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [canonical "scan_in\[$chain\]"]
    set length 0
    set inversions 0
    set tiles {}
    set fault ""
    while {$fault eq ""} {
      set next [scan_loads $net 0]
      if {[llength $next] != 1} {
        set fault "breaks after $length flops at net $net ([llength $next] scan inputs)"
        break
      }
      lassign [lindex $next 0] kind instance detail way
      if {$kind eq "port"} {
        incr inversions $way
        if {$instance != $chain} {
          set fault "ends at scan_out\[$instance\]"
        }
        break
      }
      set key [string trim "$instance $detail"]
      if {[dict exists $on_chain $key]} {
        set fault "passes $key twice"
        break
      }
      dict set on_chain $key $chain
      if {$kind eq "flop"} {
        incr length
        incr inversions [expr {$way + 1}]
        if {![dict exists $outputs $instance]} {
          set fault "stops at $instance, which has no QN net"
          break
        }
        set net [dict get $outputs $instance]
      } else {
        set cell [lindex [dict get $instances $instance] 0]
        lassign [dict get $chains $cell $detail] tile_length tile_inversions
        incr length $tile_length
        incr inversions [expr {$way + $tile_inversions}]
        lappend tiles "$instance/$detail"
        if {![dict exists $outputs "$instance $detail"]} {
          set fault "stops at $instance scan_out\[$detail\], which has no net"
          break
        }
        set net [dict get $outputs "$instance $detail"]
      }
    }
    lappend result [list $length [expr {$inversions % 2}] $tiles $fault]
  }

  # Every scan flop and every tile chain is on exactly one chain.
  set off_chain 0
  foreach flop $flops {
    if {![dict exists $on_chain $flop]} {
      incr off_chain
    }
  }
  set tile_chains 0
  set tiles_passed 0
  foreach {instance entry} $instances {
    set cell [lindex $entry 0]
    if {[dict exists $chains $cell]} {
      incr tile_chains [dict size [dict get $chains $cell]]
    }
  }
  dict for {key chain} $on_chain {
    if {[llength $key] == 2} {
      incr tiles_passed
    }
  }
  return [list $result [llength $flops] $off_chain $tile_chains $tiles_passed]
}

# The tile's chains first, so that the top can pass through them.
set modules {}
set aliases {}
set chains {}
set started [clock seconds]
if {$level eq "bowhead_rse"} {
  read_netlist $tile_netlist
  lassign [trace_module rse_tile] tile_result
  foreach entry $tile_result index [lsearch -all $tile_result *] {
    lassign $entry length inverted tiles fault
    if {$fault ne ""} {
      puts "scan shift: FAIL, tile chain $index $fault"
      exit 1
    }
    dict set chains rse_tile $index [list $length $inverted]
  }
}
read_netlist $netlist
if {![dict exists $modules $level]} {
  puts "scan shift: FAIL, no module $level in $netlist"
  exit 1
}
lassign [trace_module $level] result flop_count off_chain tile_chains tiles_passed
puts [format "scan trace: %d chains, %d scan flops, %d off chain, %d of %d tile chains passed (%d s)" \
  [llength $result] $flop_count $off_chain $tiles_passed $tile_chains [expr {[clock seconds] - $started}]]
set trace_failures 0
set lengths {}
set inverts {}
foreach entry $result index [lsearch -all $result *] {
  lassign $entry length inverted tiles fault
  if {$fault ne ""} {
    puts "scan chain $index: FAIL, the netlist chain $fault"
    incr trace_failures
    set length 0
  } else {
    set tile_text [expr {[llength $tiles] ? ", through [join $tiles { }]" : ""}]
    puts "scan trace: chain $index has $length flops$tile_text, [expr {$inverted ? "inverting" : "not inverting"}]"
  }
  lappend lengths $length
  lappend inverts $inverted
}
if {$off_chain || $tiles_passed != $tile_chains} {
  puts "scan trace: FAIL, $off_chain scan flops and [expr {$tile_chains - $tiles_passed}] tile chains are on no chain"
  incr trace_failures
}

# SIMULATION FILES
# The kit has Verilog models of its RVT cells only. LVT and SLVT cells get
# run-time copies under their own names, and the clock gate takes the
# project's model.
set cells {}
foreach name [dict keys $modules] {
  foreach {instance entry} [dict get $modules $name instances] {
    dict set cells [lindex $entry 0] 1
  }
}
set files {}
set model_files [glob $models/asap7sc7p5t_*.v]
lappend model_files $models/empty.v
foreach vt {R L SL} {
  if {![llength [lsearch -all -glob [dict keys $cells] *_ASAP7_75t_$vt]]} {
    continue
  }
  foreach model $model_files {
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {$vt eq "R"} {
      regsub {module ICGx1_ASAP7_75t_R\M.*?endmodule} $text {} text
    } else {
      regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt text
    }

    # Verilator only: the kit's flops have no clock-to-output delay, so a
    # flop clocked late by the tree takes its neighbour's new value in the
    # same step. Their outputs get 10 ps.
    if {$simulator eq ""} {
      regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #(0.01) (\2, \3);} text
    }
    set copy $work/[file rootname [file tail $model]]_$vt.v
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend files $copy
  }
}
lappend files $root/sim/icg_model.sv
if {[dict exists $cells fakeram_256x128]} {
  lappend files $root/sim/fakeram_model.sv
}
if {$level eq "bowhead_rse"} {
  lappend files [file normalize $tile_netlist]
}
lappend files [file normalize $netlist]

# Bench settings: the pattern fills the longest chain twice.
set chain_count [llength $result]
set longest [tcl::mathfunc::max {*}$lengths]
set cycles [expr {2 * $longest + 64}]
set channel [open $work/scan_shift_setup.sv w]
puts $channel "package scan_shift_setup;"
puts $channel "  localparam int CHAINS = $chain_count;"
puts $channel "  localparam int LONGEST = $longest;"
puts $channel "  localparam int CYCLES = $cycles;"
puts $channel "  localparam int SEED = [expr {($seed * 2654435761) % 4294967296 | 1}];"
puts $channel "  localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
puts $channel "endpackage"
close $channel

# The level with its scan pins on the bench and every other input at 0
set channel [open $work/scan_shift_dut.sv w]
puts $channel "module scan_shift_dut ("
puts $channel "  input  logic clk,"
puts $channel "  input  logic scan_en,"
puts $channel "  input  logic \[$chain_count-1:0\] scan_in,"
puts $channel "  output logic \[$chain_count-1:0\] scan_out"
puts $channel ");"
set connections {}
dict for {port entry} [dict get $modules $level ports] {
  lassign $entry direction width
  if {$port in {clk scan_en scan_in scan_out}} {
    lappend connections "    .$port\($port\)"
  } elseif {$direction eq "input"} {
    lappend connections "    .$port\('0\)"
  } else {
    lappend connections "    .$port\(\)"
  }
}
puts $channel "  $level level (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
lappend files $work/scan_shift_setup.sv $work/scan_shift_dut.sv $root/scripts/scan_shift_tb.sv
set channel [open $work/files.f w]
puts $channel [join $files \n]
close $channel

# SIMULATION
set started [clock seconds]
set log $work/simulation.log
if {$simulator ne ""} {
  set status [catch {exec {*}$simulator -f $work/files.f --top scan_shift_tb >& $log}]
} else {
  set status [catch {
    exec verilator --binary --timing -j 3 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -Mdir $work/obj_dir -f $work/files.f -o scan_shift_sim >& $work/build.log
    exec $work/obj_dir/scan_shift_sim +verilator+rand+reset+2 +verilator+seed+$seed >& $log
  }]
}
set elapsed [expr {[clock seconds] - $started}]

# VERDICT
# Every chain needs its own PASS line; a missing line fails the chain.
set channel [open $log]
set text [read $channel]
close $channel
set failures $trace_failures
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[regexp -line "^scan chain $chain: (PASS|FAIL).*\$" $text line verdict]} {
    puts $line
    if {$verdict ne "PASS" || [lindex $lengths $chain] == 0} {
      incr failures
    }
  } else {
    puts "scan chain $chain: FAIL, no result from the simulation"
    incr failures
  }
}
if {$status && !$failures} {
  puts "scan shift: FAIL, the simulation ended with an error (see $log)"
  incr failures
}
puts "scan shift: simulation took $elapsed s, $cycles shift cycles, log $log"
if {$failures} {
  puts "scan shift: FAIL, $level, $failures faults"
  exit 1
}
puts "scan shift: PASS, $level, $chain_count chains"
