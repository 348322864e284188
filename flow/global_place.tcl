# ==============================================================================
# global_place.tcl : global placement, scan stitching and repair
# ==============================================================================

source flow/common.tcl

read_db $::env(STAGE_IN)
read_libraries
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

remove_buffers
buffer_ports

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(PAD_SITES) -pad_right $::env(PAD_SITES)

# Chains are stitched on the spread cells, ahead of repair, so that the
# port nets of the chains get buffered with the rest.
source flow/scan_stitch.tcl

# The legalizer takes a partial blockage for a hard one, so the density
# screen is made soft once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { $blockage setSoft }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -repair_tns 100
global_connect

report_worst_slack -max
report_tns

write_stage
