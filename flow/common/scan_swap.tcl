# Swap every flop for its scan twin, keeping its name and connections. The
# twins have the same data, clock and output pins plus SE and SI, so the
# functional netlist is unchanged while scan_en is low. SDFH and SDFL have
# only QN, like the DFFHQN and DFFLQN that synthesis maps to, so the chains
# invert at every flop.

proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L)$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "scan swap: no twin for [$inst getName] ([$master getName])"
      incr left
    }
  }
  if {$left} {
    error "scan swap: $left flops have no scan twin"
  }
  puts "scan swap: $swapped flops swapped"
}
