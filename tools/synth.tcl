set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set_thread_count $env(THREADS)
file mkdir $out/reports

# LIBRARIES
# Slow corner only. The first file sets the units. Sequential cells come only
# in RVT and LVT, so registers and clock gates are never SLVT.
set corner SS
set libraries {}
foreach vt {R L SL} vt_name {RVT LVT SLVT} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}${vt_name}_${corner}_nldm_${date}.lib.gz
  }
  if {$vt ne "SL"} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
}
read_liberty [concat [lindex $libraries 4] [lreplace $libraries 4 4]]
if {[info exists env(SYNTH_MACRO_LIBS)]} {
  read_liberty $env(SYNTH_MACRO_LIBS)
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# DONT USE
# The platform's weak cells, clock gates and scan flops stay out of mapping.
# Flops without a scan twin of the same polarity and pins are barred too, so
# that the scan swap after the floorplan finds an SDFH or SDFL for every flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# DESIGN RULES
# Registers keep their names, polarity and count, so that the equivalence
# check and the register checks of sign-off pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set includes {}
if {[info exists env(SYNTH_INCLUDES)]} {
  foreach folder $env(SYNTH_INCLUDES) { lappend includes -include $folder }
}
set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach module $env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
}
read_rtl -top $top {*}$includes {*}$blackboxes $env(SYNTH_SOURCES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The kit's clock gates are instanced through the wrapper; keep each one even
# where its enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# LAYOUT ESTIMATE
# SLVT leaks about ten times RVT at SS and 100 C and may make up at most a
# quarter of the cells. A leakage price of 0.15, against 0.04 by default, kept
# SLVT near 12% of a tile's cells for 2% more area.
set_layout_estimate -figures {leak_price 0.15}

# SYNTHESIS
# Where the level names a VCD of its ports at work (SYNTH_ACTIVITY, scope
# SYNTH_ACTIVITY_SCOPE), sizes and structure are chosen with a price on the
# power of that run: 1% of power is worth 1% of area, and four builds at high
# effort are made, of which the best by that price stands. With the
# layout's prices (hooks/power_prices.tcl), one build at medium effort took
# the tile's full-load figure at sign-off from 13.70 to 13.26 mW, and four
# at high effort to 13.02 mW (runs/20_power_attempt_1.rst).
set power_options {}
if {[info exists env(SYNTH_ACTIVITY)] && $env(SYNTH_ACTIVITY) ne ""} {
  read_activity -scope $env(SYNTH_ACTIVITY_SCOPE) $env(SYNTH_ACTIVITY)
  set power_options {-power 1 -effort high -tries 4}
}
synthesize -stages $out/stages {*}$power_options
write_netlist $out/netlist.v
write_register_record $out/reports/registers.tsv

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 10 > $out/reports/checks.txt

# THRESHOLD SHARES
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    set vt other
  }
  dict incr counts $vt
}
set total [expr [join [dict values $counts] +]]
set report [open $out/reports/threshold.txt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
