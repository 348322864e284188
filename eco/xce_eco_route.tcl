# ==============================================================================
# xce_eco_route.tcl : the I/O ECO's route, fill and output
# ==============================================================================

# Sourced by eco/xce_eco.tcl in its route session (ECO_STEP=route), on the
# database that its ECO step wrote (ECO_PLACED): pins moved, port cells
# placed and repaired, the changed nets without wires and with new guides,
# and the access points of every pin, found with every net an ordinary one.

set block [ord::get_db_block]

# The base's cells by name (written by the ECO step): master, location and
# orientation
set base_cells {}
set file [open $::env(ECO_BASE_CELLS)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} { dict set base_cells [lindex $line 0] [lrange $line 1 end] }
}
close $file
if {![dict size $base_cells]} { utl::error FLW 125 "no base cells in $::env(ECO_BASE_CELLS)" }

proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} {
      dict set changed $name added
      continue
    }
    lassign [dict get $::base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict set changed $name resized
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict set changed $name moved
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The clock tree keeps its wires: each clock net is held as special wiring
# while the router runs (eco/clock_hold.tcl). The access points stay, since
# the router reads them instead of finding its own.
set held [clock_hold::hold $block 1]
utl::info FLW 117 "[dict size $held] clock nets held with their wires"

# The router's incremental mode: every signal net that keeps its wires
# counts as routed, the first passes route the nets without wires, and the
# later passes repair what is left with every signal net an ordinary one.
# It runs until no violation is left; the stage's time-out
# (ECO_ROUTE_TIMEOUT) fails it otherwise, as does a route that ends with
# violations, whose database is kept beside it for diagnosis only.
#
# A pass can still stop on a pin of a net that keeps its wires when every
# access point of that pin lies outside the worker's window (DRT-1231).
# That net then loses its wires too, so that the router draws it afresh,
# and the route starts again (eco/access_retry.tcl), up to
# ECO_ACCESS_ATTEMPTS runs; the same pin twice or any other error fails the
# stage.
proc clear_pin_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [access_retry::find_inst $block $inst_name]
  if {$inst eq ""} { utl::error FLW 119 "no instance $inst_name for the router's DRT-1231 at $inst_name/$pin_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || $iterm eq ""} { utl::error FLW 120 "$inst_name has no pin $pin_name" }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 121 "the pin $inst_name/$pin_name of the router's DRT-1231 has no net that could be cleared"
  }
  # a net without guides is left unrouted by the router, without a word
  if {![llength [$net getGuides]]} {
    utl::error FLW 123 "[$net getName] of the router's DRT-1231 at $inst_name/$pin_name has no guides to be routed from"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  utl::warn FLW 118 "route stopped on DRT-1231 at $inst_name/$pin_name; [$net getName] cleared, routing again"
}

set report [stage_report eco_route_drc.rpt]
set retried [access_retry::route [list detailed_route -no_pin_access -output_drc $report -verbose 1] clear_pin_net \
  $::env(ECO_ACCESS_ATTEMPTS)]
utl::info FLW 122 "route ended after [expr {[llength $retried] + 1}] attempts; nets cleared at: [join $retried {, }]"

clock_hold::release $held

set file [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations} {
  write_db $::env(BUILD_DIR)/eco_failed.odb
  utl::error FLW 144 "$violations router violations remain after the ECO's last pass ($report)"
}
check_antennas -report_file [stage_report eco_antennas.rpt]

# ------------------------------------------------------------------------------
# Fill and output
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set tally {}
dict for {name change} [changed_cells] { dict incr tally $change }
utl::info FLW 116 "changed cells after routing: $tally"

write_db $::env(ECO_OUT)
write_def $::env(BUILD_DIR)/final.def

# Extraction drops the router's patches, so it comes after the database
# and the DEF are written.
extract_routed_parasitics
reread_constraints
report_links "Link ports routed (extracted)"
report_worst_slack -max
report_worst_slack -min
