# READ
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)]} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# DAMAGE
# FAULT names the damage done to DEF_IN, whose copy goes to DEF_OUT.
switch $::env(FAULT) {
  pin {
    # tile pin moved to the west edge
    place_pin -pin_name tap_valid -layer M4 -location {0 50} -force_to_die_boundary
  }
  flip {
    # west-arm tile turned R0 on its own box
    set tile [$block findInst u_tile_5]
    set corner [$tile getBBox]
    set x [$corner xMin]
    set y [$corner yMin]
    $tile setPlacementStatus PLACED
    $tile setOrient R0
    $tile setLocation $x $y
    $tile setPlacementStatus FIRM
  }
  notch {
    # top cell moved into the notch
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        break
      }
    }
    set die [$block getDieArea]
    $inst setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]
    puts "moved [$inst getName] into the notch"
  }
  chain {
    # A flop taken off its chain, which closes over it. The flop is one
    # whose scan input comes straight from another flop's QN and whose own
    # QN goes straight to a third flop's scan input.
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set before [[$inst findITerm SI] getNet]
      set after [[$inst findITerm QN] getNet]
      set next {}
      foreach iterm [$after getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $iterm
        }
      }
      set from_flop 0
      foreach iterm [$before getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
          set from_flop 1
        }
      }
      if {[llength $next] == 1 && $from_flop} {
        break
      }
    }
    if {[llength $next] != 1 || !$from_flop} {
      error "no flop between two flops on a chain"
    }
    [$inst findITerm SI] disconnect
    [lindex $next 0] disconnect
    [lindex $next 0] connect $before
    puts "took [$inst getName] off its chain"
  }
  wire {
    # wire on M8, or on WIRE_LAYER
    set layer M8
    if {[info exists ::env(WIRE_LAYER)]} {
      set layer $::env(WIRE_LAYER)
    }
    set net [[$block findBTerm tap_valid] getNet]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint [expr {10 * $dbu}] [expr {50 * $dbu}]
    $encoder addPoint [expr {20 * $dbu}] [expr {50 * $dbu}]
    $encoder end
    puts "wire on $layer added to [$net getName]"
  }
  slvt {
    # every logic cell SLVT
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(DFF|SDF|ICG|TAPCELL)} $name] && [regexp {_[RL]$} $name]} {
        set twin [$db findMaster [regsub {_[RL]$} $name _SL]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "$swapped cells made SLVT"
  }
  spare_moved {
    # a spare gate moved by one site, still fixed
    set inst [$block findInst spare_g00_nand2_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] by one site"
  }
  spare_pool {
    # every four-input NOR spare removed
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_g*_nor4_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "removed $removed four-input NOR spares"
  }
  ungated {
    # every flop clocked from the clk port
    set clock [[$block findBTerm clk] getNet]
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock
      }
    }
  }
}

write_def $::env(DEF_OUT)
