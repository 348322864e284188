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
# (GRT_STEP=clock), the tree database is routed globally and the clock is
# corrected on that estimate, in passes: registers on trunks get leaf
# buffers of their own (first pass), the leaves of late port registers are
# fed from copies of their trunk buffers or lose a trunk buffer
# (flow/port_late.tcl). Each pass's edits are legalized and routed again
# incrementally, so that the next pass measures them. Then macros outside
# their clock-advance window move to other taps, in passes measured the
# same way (flow/sram_advance.tcl). The database is
# written, and the stage's own session routes it again from the start,
# since the repairs refuse to run on an estimate that the netlist edits
# left behind.
if {[info exists ::env(GRT_STEP)] && $::env(GRT_STEP) eq "clock"} {
  source flow/clock_leaves.tcl
  source flow/port_leaves.tcl
  source flow/port_late.tcl
  source flow/sram_advance.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set late_report [stage_report port_leaves_late.rpt]
  close [open $late_report w]
  set corrected 0
  for {set pass 0} {$pass < $::env(CLOCK_CORRECTION_PASSES)} {incr pass} {
    set late [open $late_report a]
    puts $late "pass $pass"
    close $late
    global_route -start_incremental
    set edits 0
    if {$pass == 0} {
      incr edits [clock_leaves::trunk_registers [lindex $::env(CTS_BUFFERS) 0] [stage_report trunk_registers.rpt]]
    }
    incr edits [port_leaves::late $::env(PORT_LEAF_LATE_SLOW) $::env(PORT_LEAF_LATE) $::env(PORT_LEAF_EARLY) $late_report]
    pad_clock_cells
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    utl::info FLW 97 "clock correction pass $pass: $edits edits"
    incr corrected $edits
    if {!$edits} break
  }
  # SRAM taps, once the port corrections are done
  set max_slow $::env(SRAM_ROUTE_MAX_SLOW)
  set sram_args [list $max_slow $::env(SRAM_ROUTE_MIN_FAST) [expr {$max_slow - $::env(SRAM_ADVANCE_TOLERANCE)}]]
  set sram_report [open [stage_report sram_advance.rpt] w]
  puts $sram_report "# SRAM clock advance over the mean register arrival on the global-routing estimate (ps, SS and FF);"
  puts $sram_report "# macros outside $::env(SRAM_ROUTE_MIN_FAST) at FF to $max_slow at SS move to another tap"
  set tried {}
  set bounds [port_leaves::bounds [port_leaves::spans]]
  for {set pass 0} {$pass < $::env(SRAM_RETAP_PASSES)} {incr pass} {
    puts $sram_report "pass $pass"
    global_route -start_incremental
    set moves [sram_advance::retap {*}$sram_args $::env(SRAM_TAP_REACH) tried $sram_report]
    global_route -end_incremental
    estimate_parasitics -global_routing
    flush $sram_report
    utl::info FLW 99 "SRAM tap pass $pass at global route: [llength $moves] macros moved"
    if {![llength $moves]} break
    incr corrected [llength $moves]
    set after [port_leaves::bounds [port_leaves::spans]]
    set worse 0
    foreach before $bounds now $after sign {1 1 -1 -1} {
      if {$sign * ($now - $before) > $::env(SRAM_RETAP_PORT_STEP)} { set worse 1 }
    }
    if {$worse} {
      puts $sram_report [format "  taken back: the port registers' bounds moved from %s to %s ps (SS and FF latest, SS and FF earliest)" \
        [join [lmap value $bounds { format %+.1f $value }] " "] [join [lmap value $after { format %+.1f $value }] " "]]
      foreach move $moves {
        lassign $move name
        set tap [[lindex [dict get [sram_advance::buffers] $name] 0] getName]
        dict set tried $name $tap {1e9 -1e9}
      }
      global_route -start_incremental
      sram_advance::put_back $moves
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
  puts $sram_report "best measured taps"
  global_route -start_incremental
  incr corrected [sram_advance::settle {*}$sram_args $tried $sram_report]
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts $sram_report "after the clock corrections"
  sram_advance::table $sram_report
  close $sram_report
  set late [open $late_report a]
  puts $late "after the corrections"
  close $late
  port_leaves::late $::env(PORT_LEAF_LATE_SLOW) $::env(PORT_LEAF_LATE) $::env(PORT_LEAF_EARLY) $late_report 0
  check_placement -verbose
  global_connect
  utl::info FLW 98 "$corrected clock corrections"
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
