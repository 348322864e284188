# ==============================================================================
# route_repair.tcl : the ECO router's new wires checked against the held ones
# ==============================================================================

# A routed-database ECO routes its changed nets with every other net held
# as special wiring (flow/held_route.tcl), and the router does not check
# its new wires against held ones for every rule: on run 21 the kit's deck
# found 38 M3 and 3 M2 corner-to-corner and 2 M4 spacing errors between new
# and held wires, and sign-off's routing check 167 markers, where the router
# had reported none.
#
# Two sessions. The first (REPAIR_STEP=check) runs the router's own checker
# on the whole routed database, every net an ordinary one, into
# REPAIR_CHECK. The second routes again, as ordinary nets with their wires,
# the nets of each marker between two nets and the nets of REPAIR_NETS (the
# nets that the ECO routed) under a marker of their own, holds the rest,
# adds the fill, and writes STAGE_OUT and DEF_OUT. Checking the whole
# database takes about 33 GB, so it has a session of its own.

source flow/common.tcl
source flow/held_route.tcl

read_db $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
remove_fillers

if {[info exists ::env(REPAIR_STEP)] && $::env(REPAIR_STEP) eq "check"} {
  drt::check_drc -output_file $::env(REPAIR_CHECK).tmp
  file rename -force $::env(REPAIR_CHECK).tmp $::env(REPAIR_CHECK)
  exit
}

# nets that the ECO routed
set file [open $::env(REPAIR_NETS)]
set routed {}
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 120 "no net $name of $::env(REPAIR_NETS)" }
  dict set routed $name 1
}
close $file
if {![dict size $routed]} { utl::error FLW 121 "$::env(REPAIR_NETS) names no net" }

# Nets of the checker's markers. Names are split at spaces, not read as a
# list, which would drop the backslashes of escaped names.
proc marker_nets {report routed} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set markers 0
  set nets {}
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set names {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} { lappend names $name }
    }
    if {[llength $names] < 2 && !([llength $names] == 1 && [dict exists $routed [lindex $names 0]])} continue
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      dict set nets $name 1
    }
  }
  return [list $markers $nets]
}

lassign [marker_nets $::env(REPAIR_CHECK) $routed] markers keep
utl::info FLW 122 "checker: $markers markers; [dict size $keep] nets of markers between two nets or on a net that the ECO routed, routed again"

# The router stops with DRT-1231 where a pin of a net that it routes has
# no access point among the held wires. In run 21 it stopped so at a
# rotator scan-enable pin, and again with that pin's net held, so the
# repair does not try again: the nets then keep the ECO's wires, and the
# checker's markers stand.
if {[dict size $keep]} {
  set options [list -output_drc $::env(REPAIR_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
  set held [hold_routed_nets $keep]
  set failed [catch {tee -variable route_log [list detailed_route {*}$options]} message]
  release_routed_nets $held
  if {$failed} {
    if {![string match *DRT-1231* $message]} { error $message }
    set pins [regexp -all -inline {Pin \S+ does not have access point} $route_log]
    set bare 0
    dict for {name flag} $keep {
      if {[[$block findNet $name] getWire] eq "NULL"} { incr bare }
    }
    if {$bare} { utl::error FLW 124 "$bare nets lost their wires in the stopped repair route" }
    utl::warn FLW 123 "repair route stopped on a pin without access ([lindex $pins 0]); the nets keep the ECO's wires"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
write_stage
write_def $::env(DEF_OUT)
