# ==============================================================================
# detail_route.tcl : detailed routing
# ==============================================================================

source flow/common.tcl

read_db $::env(STAGE_IN)
read_corner_libraries
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# The router runs its passes until no violation is left; the stage's time-out
# (ROUTE_TIMEOUT, in the Makefile) fails it otherwise. A route that ends
# with violations fails the stage too, and its database is kept beside the
# stage's for diagnosis only.
set report [stage_report route_drc.rpt]
detailed_route -output_drc $report -verbose 1

set file [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations} {
  write_db $::env(BUILD_DIR)/routed_failed.odb
  utl::error FLW 141 "$violations router violations remain after the last pass ($report)"
}

check_antennas -report_file [stage_report route_antennas.rpt]

# Fill changes no wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
write_stage
