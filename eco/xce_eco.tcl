# ==============================================================================
# xce_eco.tcl : command and completion links moved to the south edge
# ==============================================================================

source flow/common.tcl
source flow/stage_timing.tcl
source scripts/extraction.tcl
source eco/clock_hold.tcl
source eco/access_retry.tcl

# The route runs in a session of its own (ECO_STEP=route) on the database
# that the ECO step writes (ECO_PLACED); the other steps read the base.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "eco"}]
read_db [expr {$step eq "route" ? $::env(ECO_PLACED) : $::env(ECO_BASE)}]
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Extraction rewrites the wires that it reads, and they would be written
# with the ECO. The base is therefore extracted first, by this script in a
# session of its own (ECO_STEP=extract), into ECO_SPEF.
if {$step eq "extract"} {
  extract_routed_parasitics
  write_spef $::env(ECO_SPEF)
  exit
}

# Worst link port paths, appended to the stage report under a title
proc report_links {title} {
  set report [stage_report eco_timing.rpt]
  set file [open $report a]
  puts $file "\n$title\n"
  close $file
  report_checks -path_delay max -corner slow -through [get_ports {cmd_* cpl_*}] -format end -group_path_count 10 >> $report
  report_checks -path_delay min -corner fast -through [get_ports {cmd_* cpl_*}] -format end -group_path_count 10 >> $report
}

if {$step eq "route"} {
  source eco/xce_eco_route.tcl
  exit
}

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Base state
# ------------------------------------------------------------------------------

# Fillers go now and come back after routing. Every other instance is
# recorded, so that the cells this script changes can be told from the rest.
remove_fillers

set base {}
foreach inst [$block getInsts] {
  dict set base $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets $net [$net isDoNotTouch]
}

proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $::base $inst]} {
      dict set changed $inst added
      continue
    }
    lassign [dict get $::base $inst] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict set changed $inst resized
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict set changed $inst moved
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set order_file [open $::env(ECO_PIN_ORDER)]
set south_pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} { lappend south_pins $line }
}
close $order_file

set link_ports {}
foreach term [$block getBTerms] {
  if {[regexp {^(cmd|cpl)_} [$term getName]]} { lappend link_ports [$term getName] }
}
foreach name $south_pins {
  if {$name ni $link_ports} { utl::error FLW 110 "$name in $::env(ECO_PIN_ORDER) is no command or completion port" }
}
foreach name $link_ports {
  set count [llength [lsearch -all -exact $south_pins $name]]
  if {$count != 1} { utl::error FLW 111 "$name stands $count times in $::env(ECO_PIN_ORDER)" }
}

# ------------------------------------------------------------------------------
# Port logic
# ------------------------------------------------------------------------------

# The buffers and delay cells between each moved pin and its first logic
# cell or register, with their depth from the pin, and every net they touch
proc is_port_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set port_cells {}
set port_nets {}
foreach name $link_ports {
  set term [$block findBTerm $name]
  set net [$term getNet]
  dict set port_nets $net 1
  set depth 1
  if {[$term getIoType] eq "INPUT"} {
    set level [list $net]
    while {[llength $level]} {
      set next {}
      foreach net $level {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm getIoType] ne "INPUT" || ![is_port_buffer $inst]} continue
          set output [[$inst findITerm Y] getNet]
          dict set port_cells $inst [list $name $depth]
          dict set port_nets $output 1
          lappend next $output
        }
      }
      set level $next
      incr depth
    }
  } else {
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![is_port_buffer $driver]} break
      dict set port_cells $driver [list $name $depth]
      set net [[$driver findITerm A] getNet]
      dict set port_nets $net 1
      if {[llength [$net getITerms]] > 2} break
      incr depth
    }
  }
}

# First cells: the logic and registers at the far ends of the port nets
set first_cells {}
dict for {net flag} $port_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $port_cells $inst]} { dict set first_cells $inst 1 }
  }
}
utl::info FLW 112 "[llength $link_ports] link ports: [dict size $port_cells] port cells, [dict size $port_nets] nets,\
  [dict size $first_cells] first cells"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

global_route -start_incremental

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# The span runs from the edge keep-out to the end of the macro-free
# south-west corner. Pins alternate between two layers as on the north edge.
set pin_length   0.2
set edge_keepout 2.0
array set track_offset {M5 0.012 M7 0.016}
array set track_pitch  {M5 0.048 M7 0.064}
array set wire_width   {M5 0.024 M7 0.032}

set span_left   $edge_keepout
set span_right  [expr {[ord::dbu_to_microns [$core xMin]] + $::env(SOUTH_WEST_WIDTH)}]
set south_pitch [expr {($span_right - $span_left) / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
  set layer [lindex $::env(ECO_PIN_LAYERS) [expr {$index % 2}]]
  set x [snap [expr {$span_left + ($index + 0.5) * $south_pitch}] $track_offset($layer) $track_pitch($layer)]
  place_pin -pin_name $pin -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $wire_width($layer) $pin_length]
  incr index
}
utl::info FLW 113 [format "%d pins on the south edge from %.2f to %.2f um, %.3f um apart" \
  [llength $south_pins] $span_left $span_right $south_pitch]

# ------------------------------------------------------------------------------
# Port cells placed again
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The logic that a port cell serves: downstream of an input pin, upstream of
# an output pin
proc far_end {inst} {
  set name [lindex [dict get $::port_cells $inst] 0]
  if {[[[ord::get_db_block] findBTerm $name] getIoType] eq "INPUT"} {
    set net [[$inst findITerm Y] getNet]
    set direction INPUT
  } else {
    set net [[$inst findITerm A] getNet]
    set direction OUTPUT
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $direction} continue
    if {[dict exists $::port_cells [$iterm getInst]]} {
      lappend points {*}[far_end [$iterm getInst]]
    } else {
      lappend points [centre [$iterm getInst]]
    }
  }
  return $points
}

# A cell at depth d of a chain k deep stands (d - 1) / k of the way from its
# pin to the logic that it serves, and the legalizer gives it a site there.
set chain_depth {}
dict for {inst entry} $port_cells {
  lassign $entry name depth
  if {![dict exists $chain_depth $name] || [dict get $chain_depth $name] < $depth} {
    dict set chain_depth $name $depth
  }
}
set pin_y [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
dict for {inst entry} $port_cells {
  lassign $entry name depth
  set pin_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set points [far_end $inst]
  set far_x $pin_x
  set far_y $pin_y
  if {[llength $points]} {
    set far_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  }
  set share [expr {double($depth - 1) / [dict get $chain_depth $name]}]
  $inst setLocation [expr {round($pin_x + $share * ($far_x - $pin_x))}] [expr {round($pin_y + $share * ($far_y - $pin_y))}]
  $inst setPlacementStatus PLACED
}

# Every base cell that is neither a port cell nor resized is locked while
# the legalizer runs, and gets its own status back after.
proc hold_still {} {
  dict for {inst entry} $::base {
    if {![dict exists $::port_cells $inst] && [[$inst getMaster] getName] eq [lindex $entry 0]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release {} {
  dict for {inst entry} $::base {
    if {![dict exists $::port_cells $inst]} { $inst setPlacementStatus [lindex $entry 4] }
  }
}

hold_still
detailed_placement
release

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets of the moved pins and of every changed cell lose their wires.
proc clear_changed_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $::link_ports {
    dict set nets [[$block findBTerm $name] getNet] 1
  }
  dict for {inst change} [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets $net 1 }
    }
  }
  set cleared {}
  dict for {net flag} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared $net
    }
  }
  return $cleared
}

set cleared [clear_changed_nets]
utl::info FLW 114 "[llength $cleared] nets of the moved pins and cells cleared for routing"

# Unchanged nets take the base's extracted parasitics, and the cleared
# nets an estimate from their new placement, as do the nets that repair
# makes.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
foreach net $cleared {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
reread_constraints

file delete [stage_report eco_timing.rpt]
report_links "Link ports moved, before repair (placement estimate on their nets)"

# ------------------------------------------------------------------------------
# Repair of the port paths
# ------------------------------------------------------------------------------

# Repair may buffer only the port nets and size only the port cells and
# first cells. Registers and clock gates have no size that is not dont_use.
dict for {inst entry} $base {
  $inst setDoNotTouch [expr {![dict exists $port_cells $inst] && ![dict exists $first_cells $inst]}]
}
dict for {net flag} $base_nets {
  $net setDoNotTouch [expr {![dict exists $port_nets $net]}]
}

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal -skip_gate_cloning
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

dict for {inst entry} $base {
  $inst setDoNotTouch [lindex $entry 5]
}
dict for {net flag} $base_nets {
  $net setDoNotTouch $flag
}

hold_still
detailed_placement
release

set cleared [clear_changed_nets]
set tally {}
dict for {inst change} [changed_cells] { dict incr tally $change }
utl::info FLW 115 "changed cells: $tally; [llength $cleared] more nets cleared for routing"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt]

estimate_parasitics -global_routing
reread_constraints
report_links "Link ports repaired (global routing estimate)"

# The router runs in a session of its own (ECO_STEP=route,
# eco/xce_eco_route.tcl) on the database written here, and reads the access
# points found here instead of finding its own (detailed_route
# -no_pin_access). They are found while every net is still an ordinary one,
# as in the base's route: with the clock nets held as fixed wiring, the
# access search counts their shapes as obstructions (on the flow's example
# design 2,270 access points against 2,332 with the 6 clock nets free), so
# a pin whose base wire ends on an access point that the held clock shapes
# remove can be left with none inside the router's window, and the router
# stops on it (DRT-1231).
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
pin_access
utl::info FLW 124 "[llength [$block getAccessPoints]] access points found with every net an ordinary one"

# The base's cells by name, for the route session's change tally
set file [open $::env(ECO_BASE_CELLS) w]
dict for {inst entry} $base {
  puts $file [list [$inst getName] {*}[lrange $entry 0 3]]
}
close $file
write_db $::env(ECO_PLACED)
