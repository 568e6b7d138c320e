# PLATFORM
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# CORNERS
# CORNERS names the Liberty corners of the session (SS, TT, FF; default SS).
# Setup is timed at SS and hold at FF. With more than one corner each gets
# its own libraries. Sequential cells come in RVT and LVT only, as in
# synthesis, so no repair step can make a register or clock gate SLVT. A
# macro's view for a corner is MACRO_LIBS_CORNER where that is set, else
# MACRO_LIBS.
set corners SS
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}

proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_${date}.lib.gz
    }
  }
  foreach vt {RVT LVT} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {[info exists ::env(MACRO_LIBS_$corner)] && $::env(MACRO_LIBS_$corner) ne ""} {
    lappend files {*}$::env(MACRO_LIBS_$corner)
  } elseif {[info exists ::env(MACRO_LIBS)]} {
    lappend files {*}$::env(MACRO_LIBS)
  }
  return $files
}

if {[llength $corners] == 1} {
  foreach file [corner_libraries $corners] {
    read_liberty $file
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Read the stage's input: a database, or the netlist for the first stage.
proc read_stage {stage} {
  global build level
  if {$stage eq "synth"} {
    read_verilog $build/synth/netlist.v
    link_design $level
  } else {
    read_db $build/$stage.odb
  }
}

proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FUNC)
  source $platform/setRC.tcl
  # Repair uses neither the platform's weak cells nor scan flops and clock
  # gates, which only the scan scripts and the RTL place.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
}

# Write the stage's database and DEF.
proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# The router's own commands come in through hooks, named by the environment.
proc run_hook {name} {
  set variable PNR_HOOK_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
  }
}
