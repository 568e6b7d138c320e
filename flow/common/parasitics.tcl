source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(VIEW_STAGE)
read_stage $stage

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so the platform's
# figure for each via (kilohm per cut in its RC settings) is set on the layer
# before extraction. Signal nets end on M7, so the cuts above it, which the
# settings leave out, carry supply nets only.
set tech [ord::get_db_tech]
set settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohm]} {
    [$tech findLayer $name] setResistance [expr {$kilohm * 1000.0}]
    incr vias
  }
}
close $settings
if {!$vias} {
  error "no via resistance in $platform/setRC.tcl"
}

# EXTRACTION
# One SPEF for each extraction corner of sign-off. The platform's rules hold
# a single model, which every corner takes.
set rules $platform/rcx_patterns.rules
foreach corner $::env(PARASITIC_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $::env(PARASITIC_DIR)/${level}_$corner.spef
}
