source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(VIEW_STAGE)
read_stage $stage

# ABSTRACT
# A rectangular block is blocked over the whole die on every layer that it
# uses, so the top routes across it only above its top layer and reaches its
# pins and supply straps from their own edges. The L-shaped top leaves its
# notch to the chip, so its obstructions follow its shapes instead, merged
# where they lie closer than twice their spacing.
if {[info exists ::env(VIEW_OBSTRUCTIONS)] && $::env(VIEW_OBSTRUCTIONS) eq "shapes"} {
  write_abstract_lef -bloat_factor 2 $::env(VIEW_LEF)
} else {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
