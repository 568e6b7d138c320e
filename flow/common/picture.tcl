# Picture of a layout: the blocks, the placed standard cells and the pins,
# without the power grid and the signal wires, which at this scale cover
# everything below them. Run by OpenROAD with its GUI on an offscreen display,
# without the settings of earlier sessions:
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_settings -exit -no_splash picture.tcl
# with PICTURE_DEF (the layout), PICTURE (the PNG), PLATFORM_DIR and, for a
# level with blocks, MACRO_LEFS. PICTURE_RESOLUTION sets microns per pixel.
# With PICTURE_LABELS the names of the blocks are left off the picture and the
# die, the blocks and the regions between them are written to that file
# instead, one a line (name, then x0 y0 x1 y1 in microns), with the colours of
# the cells (legend, name, colour), for picture_labels.py.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)
if {![gui::enabled]} {
  puts "picture: the GUI is not running (openroad -gui)"
  exit 1
}

# Pixels of 0.1 um unless the caller asks for a coarser picture.
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

set block [ord::get_db_block]

proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# CELLS
# A standard cell is far smaller than a pixel, which the viewer skips, so
# every placed cell but the fillers and taps is drawn as a highlight: the
# registers and clock gates in cyan, the other cells in yellow.
set cells 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {[regexp {^(A?S?DFF|SDF|DHL|DLL|ICG)} $name]} {
    gui::highlight_inst [$inst getName] 2
    incr registers
  } else {
    gui::highlight_inst [$inst getName] 1
  }
  incr cells
}
puts "picture: $cells cells, $registers of them registers and clock gates"

# DISPLAY
# Power and ground nets and all wires off; blocks, blockages and pins on.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_LABELS)]} {
  gui::set_display_controls "Misc/Instances/Names" visible false
}

# LABELS
# Each block, then the spine, the hub and the notch where the level has them:
# the spine is the strip between the south row's tops and the west row's
# bottoms, the hub the part of the south row west of its first tile, up to the
# spine.
if {[info exists ::env(PICTURE_LABELS)]} {
  set out [open $::env(PICTURE_LABELS) w]
  set die [microns [$block getDieArea]]
  puts $out "die $die"
  # The colours of the highlight groups above, for the legend.
  puts $out "legend cells ffff00"
  if {$registers > 0} {
    puts $out "legend registers 00ffff"
  }
  set south {}
  set north {}
  set middle [expr {([lindex $die 1] + [lindex $die 3]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [microns [$inst getBBox]]
    puts $out "[$inst getName] $box"
    if {[lindex $box 3] <= $middle} {
      lappend south [list [$inst getName] [[$inst getMaster] getName] {*}$box]
    } elseif {[lindex $box 1] >= $middle} {
      lappend north [list [$inst getName] [[$inst getMaster] getName] {*}$box]
    }
  }
  if {[llength $south] > 0 && [llength $north] > 0} {
    set spine_bottom [tcl::mathfunc::max {*}[lmap box $south { lindex $box 5 }]]
    set spine_top [tcl::mathfunc::min {*}[lmap box $north { lindex $box 3 }]]
    puts $out "spine [lindex $die 0] $spine_bottom [lindex $die 2] $spine_top"
    # The tiles are the blocks of the north row's master.
    set tile [lindex [lindex $north 0] 1]
    set south_tiles [lsearch -all -inline -index 1 $south $tile]
    if {[llength $south_tiles] > 0} {
      set hub_east [tcl::mathfunc::min {*}[lmap box $south_tiles { lindex $box 2 }]]
      puts $out "hub [lindex $die 0] [lindex $die 1] $hub_east $spine_bottom"
    }
  }
  # The notch is the largest placement blockage, where it holds a tenth of
  # the die or more.
  set notch {}
  set notch_area 0
  foreach blockage [$block getBlockages] {
    set box [microns [$blockage getBBox]]
    set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    if {$area > $notch_area} {
      set notch $box
      set notch_area $area
    }
  }
  set die_area [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
  if {$notch_area >= 0.1 * $die_area} {
    puts $out "notch $notch"
  }
  close $out
}

save_image -area [microns [$block getDieArea]] -resolution $resolution $::env(PICTURE)
