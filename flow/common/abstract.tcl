source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(VIEW_STAGE)
read_stage $stage

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the top
# routes across the block only above its top layer and reaches its pins and
# supply straps from their own edges.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
