# ==============================================================================
# clock_tree.tcl : clock trees, SRAM clock taps and repair
# ==============================================================================

source flow/common.tcl
source flow/stage_timing.tcl

read_db $::env(STAGE_IN)
pad_cells
read_corner_libraries
read_constraints

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock gates split by location
# ------------------------------------------------------------------------------

source flow/clock_gates.tcl
source flow/clock_leaves.tcl
source flow/scan_reorder.tcl
source flow/port_leaves.tcl
split_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_CELL)
pad_clock_cells
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would balance the macros on a tree of their own. They are
# taken off here and clocked from an earlier tap below.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "clk"} {
      utl::error FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] is clocked by [[$iterm getNet] getName], not clk"
    }
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

repair_clock_inverters
set cts_options {}
if {$::env(CTS_BUF_DISTANCE) ne ""} { lappend cts_options -distance_between_buffers $::env(CTS_BUF_DISTANCE) }
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load {*}$cts_options

set_propagated_clock [all_clocks]
clock_leaves::split_trunks $::env(CLOCK_TRUNK_REACH) $::env(CLOCK_TRUNK_PASSES) $::env(CLOCK_TRUNK_SLEW) \
  [stage_report clock_trunks.rpt]
pad_clock_cells
detailed_placement
clock_leaves::split_leaves $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_LEAF_PASSES) [stage_report clock_leaves.rpt]
pad_clock_cells
detailed_placement
estimate_parasitics -placement
balance_clock_gates $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_PASSES)
detailed_placement
port_leaves::balance $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_STEP) $::env(PORT_LEAF_EARLY) \
  $::env(CLOCK_BALANCE_PASSES) [stage_report port_leaves.rpt]
pad_clock_cells
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Register latencies per corner, in ps, from the sign-off arrival procedures
proc corner_means {} {
  set means {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $corners { dict lappend means $corner $time }
  }
  return [dict map {corner times} $means { expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]} }]
}

proc pin_arrival {name} {
  set pin [get_pins $name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner time} [dict get $arrival clk] { expr {1e12 * $time} }]
}

# Tree buffers of clk with their outputs and arrivals. The means are taken
# first, since they bring the timing up to date.
proc tree_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      lappend nets [$output getNet]
      lappend taps [list [$output getNet] [$inst getName] {*}[$inst getLocation] [pin_arrival [$inst getName]/Y]]
    }
  }
  return $taps
}


# A tap is scored by how far the advance that it gives at each corner lies
# outside the window, and a little by its distance from the aim.
proc advance_score {slow fast} {
  set high [expr {$::env(SRAM_ADVANCE_SLOW) + $::env(SRAM_ADVANCE_TOLERANCE)}]
  return [expr {3 * max(0, $slow - $high) + 3 * max(0, $::env(SRAM_ADVANCE_MIN_FAST) - $fast) +
                0.2 * abs($slow - $::env(SRAM_ADVANCE_SLOW))}]
}

proc in_window {slow fast} {
  return [expr {$slow <= $::env(SRAM_ADVANCE_SLOW) + $::env(SRAM_ADVANCE_TOLERANCE) &&
                $fast >= $::env(SRAM_ADVANCE_MIN_FAST)}]
}

# A tap that was tried is judged by its measured advance, any other by the
# buffer's measured delay and a wire delay that grows with the square of its
# distance from the buffer. Taps beyond the reach serve only a macro that no
# nearer tap serves.
proc choose_tap {inst buffer_delay {far 0}} {
  upvar #0 taps taps means means reach reach sram_buffers sram_buffers tried tried wire_factor wire_factor
  lassign [dict get $sram_buffers $inst] buffer current x y
  set best ""
  foreach tap $taps {
    lassign $tap net name tap_x tap_y arrival
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance > $reach && !$far} continue
    if {[dict exists $tried $inst $name]} {
      lassign [dict get $tried $inst $name] slow fast
    } else {
      foreach corner {slow fast} {
        set $corner [expr {[dict get $means $corner] - [dict get $arrival $corner] - [dict get $buffer_delay $corner] -
                           [dict get $wire_factor $corner] * $distance * $distance}]
      }
    }
    set score [advance_score $slow $fast]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $name $slow $fast] }
  }
  if {!$far && ($best eq "" || ![in_window {*}[lrange $best 3 4]])} {
    return [choose_tap $inst $buffer_delay 1]
  }
  return $best
}

proc macro_pin {inst} {
  upvar #0 sram_pins sram_pins
  return [$inst getName]/[[[lindex [dict get $sram_pins $inst] 0] getMTerm] getName]
}

proc move_tap {inst net name} {
  upvar #0 sram_buffers sram_buffers
  lassign [dict get $sram_buffers $inst] buffer current x y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  dict set sram_buffers $inst [list $buffer $name $x $y]
}

set reach $::env(SRAM_TAP_REACH)
set wire_factor {slow 0.002 fast 0.002}
set tried {}
set means [corner_means]
set taps [tree_taps]
utl::info FLW 31 "[llength $taps] clk tree buffers, register latency [format %.1f [dict get $means slow]] ps at SS, [format %.1f [dict get $means fast]] ps at FF"

# One buffer a macro, beside its clock pins and outside the keep-out
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} { dict lappend sram_pins $inst $iterm }
  }
}

set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set clearance [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
set index 0
set sram_buffers {}
dict for {inst iterms} $sram_pins {
  set pin_box [[lindex $iterms 0] getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $clearance}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
  set net [odb::dbNet_create $block sram_clock_${index}_out]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  dict set sram_buffers $inst [list $buffer "" $x $y]

  lassign [choose_tap $inst {slow 30.0 fast 16.0}] score tap_net tap_name
  if {$tap_net eq ""} { utl::error FLW 32 "no clk tree buffer within reach of [$inst getName]" }
  move_tap $inst $tap_net $tap_name
  incr index
}
global_connect
detailed_placement

# Each pass measures every macro's advance, fits the wire delay to what it
# sees, and moves the macros outside the window. A move loads the tree a
# little differently, so the passes end with each macro on the best tap that
# was measured.
for {set pass 0} {$pass <= $::env(SRAM_TAP_PASSES)} {incr pass} {
  estimate_parasitics -placement
  set means [corner_means]
  set taps [tree_taps]
  set delays {}
  set factors {}
  dict for {inst entry} $sram_buffers {
    lassign $entry buffer tap_name x y
    set at_tap    [pin_arrival $tap_name/Y]
    set at_buffer [pin_arrival [$buffer getName]/A]
    set at_macro  [pin_arrival [macro_pin $inst]]
    dict set tried $inst $tap_name [list [expr {[dict get $means slow] - [dict get $at_macro slow]}] \
                                         [expr {[dict get $means fast] - [dict get $at_macro fast]}]]
    dict set delays $inst [dict map {corner time} $at_macro { expr {$time - [dict get $at_buffer $corner]} }]
    lassign [lrange [lsearch -inline -index 1 $taps $tap_name] 2 3] tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance > 10} {
      foreach corner {slow fast} {
        dict lappend factors $corner [expr {([dict get $at_buffer $corner] - [dict get $at_tap $corner]) / ($distance * $distance)}]
      }
    }
  }
  dict for {corner values} $factors {
    dict set wire_factor $corner [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
  }
  if {$pass == $::env(SRAM_TAP_PASSES)} break

  set moved 0
  dict for {inst entry} $sram_buffers {
    lassign $entry buffer tap_name
    if {[in_window {*}[dict get $tried $inst $tap_name]]} continue
    lassign [choose_tap $inst [dict get $delays $inst]] score tap_net new_tap
    if {$new_tap eq $tap_name} continue
    move_tap $inst $tap_net $new_tap
    incr moved
  }
  utl::info FLW 33 "SRAM tap pass $pass: $moved macros moved"
  if {!$moved} break
}

set taps [tree_taps]
dict for {inst entry} $sram_buffers {
  lassign $entry buffer tap_name
  set best $tap_name
  dict for {name advance} [dict get $tried $inst] {
    if {[advance_score {*}$advance] < [advance_score {*}[dict get $tried $inst $best]]} { set best $name }
  }
  if {$best ne $tap_name} { move_tap $inst [lindex [lsearch -inline -index 1 $taps $best] 0] $best }
}

# ------------------------------------------------------------------------------
# Timing with the built trees
# ------------------------------------------------------------------------------

detailed_placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
reread_constraints

set report [open [stage_report sram_clock.rpt] w]
set means [corner_means]
puts $report [format "%-52s %-24s %9s %9s" macro tap "SS (ps)" "FF (ps)"]
dict for {inst entry} $sram_buffers {
  lassign $entry buffer tap_name
  set at_macro [pin_arrival [macro_pin $inst]]
  puts $report [format "%-52s %-24s %9.1f %9.1f" [$inst getName] $tap_name \
    [expr {[dict get $means slow] - [dict get $at_macro slow]}] [expr {[dict get $means fast] - [dict get $at_macro fast]}]]
}
close $report

# Scan hops follow the clock arrivals of the built tree.
scan_reorder::reorder 16 $::env(SCAN_REORDER_WINDOW) [stage_report scan_reorder.rpt]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# The platform bars every *xp* cell, the hold buffers among them. One hold
# repair with plain buffers stopped at -68 ps after 2,670 buffers, most
# misses on scan inputs between registers of different branches; with the
# hold buffers freed, a second repair closed hold with 1,285 more. With the
# chains reordered, most scan inputs hold by 0 to 20 ps on this estimate, so
# a margin of 10 ps here would still buy about 8,900 cells; the tree repairs
# with a small margin, global route with the full one on routed wires, and
# the routed database by ECO with extracted parasitics.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -max_buffer_percent 40
repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -max_buffer_percent 40
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
pad_clock_cells
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report [stage_report clock_tree_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -corner slow -group_path_count 5 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_design_area

write_stage
