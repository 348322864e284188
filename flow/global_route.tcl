# ==============================================================================
# global_route.tcl : global routing, repair on routed parasitics
# ==============================================================================

source flow/common.tcl
source flow/stage_timing.tcl

read_db $::env(STAGE_IN)
pad_cells
read_corner_libraries
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -congestion_report_file [stage_report congestion.rpt] -verbose

# ------------------------------------------------------------------------------
# Clock corrections on the global-routing estimate
# ------------------------------------------------------------------------------

# The tree stage sees its trunks through the placement estimate, which on
# run 39 put the far leaves of the long register-tree trunks up to 57 ps
# earlier than global routing and extraction did. In a session of its own
# (GRT_STEP=clock), the tree database is routed globally, registers on
# trunks get leaf buffers of their own, and the leaves of late port
# registers are fed from copies of their trunk buffers (flow/clock_leaves.tcl,
# flow/port_leaves.tcl). The cells are legalized and the database written;
# the stage's own session then routes it again from the start, since the
# repairs refuse to run on an estimate that the netlist edits left behind.
if {[info exists ::env(GRT_STEP)] && $::env(GRT_STEP) eq "clock"} {
  source flow/clock_leaves.tcl
  source flow/port_leaves.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set corrected [clock_leaves::trunk_registers [lindex $::env(CTS_BUFFERS) 0] [stage_report trunk_registers.rpt]]
  incr corrected [port_leaves::late $::env(PORT_LEAF_LATE) [stage_report port_leaves_late.rpt]]
  pad_clock_cells
  detailed_placement
  check_placement -verbose
  global_connect
  utl::info FLW 97 "$corrected clock corrections"
  write_stage
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
reread_constraints
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired with the tree first. Run 15 still missed hold by 19 ps at
# 118 endpoints once routed, so the routed estimate is repaired here too. In
# run 10, with 7,200 endpoints failing, this repair ran on one thread for
# over 10 minutes.
#
# Scan inputs take SCAN_HOLD_MARGIN, the other endpoints HOLD_MARGIN. The
# repair has one margin for all endpoints, so it runs first at the scan
# inputs' margin; then, with the scan inputs' hold checks set aside by a
# flow-only exception (never in sign-off's constraints), the other endpoints
# are repaired to HOLD_MARGIN, and the exception is removed.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set scan_inputs [get_pins -hierarchical */SI]
if {![llength $scan_inputs]} { utl::error FLW 140 "no scan input found for the scan hold margin" }
repair_timing -hold -hold_margin [expr {min($::env(SCAN_HOLD_MARGIN), $::env(HOLD_MARGIN))}] -max_buffer_percent 10
if {$::env(HOLD_MARGIN) > $::env(SCAN_HOLD_MARGIN)} {
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
  unset_path_exceptions -hold -to $scan_inputs
}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Moved and new cells are legalized and their nets routed again.
global_route -start_incremental
pad_clock_cells
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repaired.rpt]

# ASAP7's technology LEF has no antenna rules, so this finds nothing today.
repair_antennas
check_antennas
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
reread_constraints
set report [stage_report global_route_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_design_area

write_stage
