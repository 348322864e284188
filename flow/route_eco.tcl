# ==============================================================================
# route_eco.tcl : timing and routing ECO on the routed database
# ==============================================================================

source flow/common.tcl
source flow/stage_timing.tcl
source scripts/extraction.tcl
source flow/held_route.tcl
source flow/port_leaves.tcl

read_db $::env(STAGE_IN)
pad_cells
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The extractor rewrites the wires that it reads, and run 19's ECO router
# then read 1.1 million violations in the written wires. The routed database
# is therefore extracted by this script in a session of its own
# (ROUTE_ECO_STEP=extract), and the ECO reads the SPEF.
set spef $::env(BUILD_DIR)/routed.spef
if {[info exists ::env(ROUTE_ECO_STEP)] && $::env(ROUTE_ECO_STEP) eq "extract"} {
  extract_routed_parasitics
  write_spef $spef
  exit
}

set block [ord::get_db_block]
set report [open [stage_report route_eco.rpt] w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 90 $text
}

# Hold cells, by name, as the repairs write them
proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}

# Pins of every net and the place of every instance, to find what the
# repairs touch
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

proc inst_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
reread_constraints
note "routed: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, [hold_cell_count] hold cells"
report_tns
report_tns -min

# A database filled by the route stage of an older flow is emptied of fill.
remove_fillers
set pins_before   [net_pins]
set places_before [inst_places]
global_route -start_incremental

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# The tree stage aims each SRAM's clock at its window on estimated wires.
# Extracted, run 15 spread the advances from 71.9 to 102.2 ps at SS, so a
# macro outside the window is moved here to the tree buffer whose measured
# arrival brings it back in.

proc corner_means {} {
  set means {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $corners { dict lappend means $corner $time }
  }
  return [dict map {corner times} $means { expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]} }]
}

proc arrival {name} {
  set pin [get_pins $name]
  return [dict map {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk] { expr {1e12 * $time} }]
}

set means [corner_means]
set high [expr {$::env(SRAM_ADVANCE_SLOW) + $::env(SRAM_ADVANCE_TOLERANCE)}]
set low  $::env(SRAM_ADVANCE_MIN_FAST)

# tree buffers of clk and their arrivals
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[string match sram_clock_* [$inst getName]]} continue
    lappend nets [[$inst findITerm Y] getNet]
    lappend taps [list $inst [$inst getLocation] [arrival [$inst getName]/Y]]
  }
}

# Arrivals are read from the last timing update, which a swapMaster does
# not bring: before run 30 the resize below read every size at the arrival
# of the old one, and so resized no tap. A slack query updates the timing.
proc refresh_timing {} {
  sta::worst_slack_cmd max
}

# worst pin of an SRAM clock buffer: largest advance at SS, smallest at FF
proc tap_worst {buffer} {
  refresh_timing
  set slow_worst -1e9
  set fast_worst 1e9
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set at [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slow_worst [expr {max($slow_worst, [dict get $::means slow] - [dict get $at slow])}]
    set fast_worst [expr {min($fast_worst, [dict get $::means fast] - [dict get $at fast])}]
  }
  return [list $slow_worst $fast_worst]
}

# A macro's own clock buffer is resized first: that changes its arrival
# only, and the extracted wires still hold, so timing reads it exactly. A
# move of the tap also changes the arrivals of the other loads of both
# tree buffers, which the prediction below leaves out: in run 21 four moves
# put three other macros out of the window by up to 5.7 ps.
set tap_sizes {}
foreach name {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master ne "NULL"} { lappend tap_sizes $master }
}

# Tree buffers above each SRAM's clock buffer. A tap moved onto one of
# them loads it, and every arrival below it, that macro's among them, comes
# later: in run 29 sram_clock_5 moved onto delaybuf_43_clk, a delay buffer
# with one load above slice 4's tap, and slice 4 fell from inside the window
# to 42.3 ps at FF. A move takes no tap above another macro's clock buffer.
proc tree_above {inst} {
  set above {}
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    dict set above [$inst getName] 1
  }
  return $above
}
set sram_buffers [lmap inst [$block getInsts] {
  if {![string match sram_clock_* [$inst getName]]} continue
  set inst
}]

set moved_taps 0
set resized_taps 0
foreach buffer $sram_buffers {
  lassign [tap_worst $buffer] slow_worst fast_worst
  # acted on only when within a few ps of the window's edges (finding R8)
  if {$slow_worst <= 97.0 && $fast_worst >= 46.5} continue

  set old_master [$buffer getMaster]
  set best [list [expr {min(97.0 - $slow_worst, $fast_worst - 46.5)}] $old_master $slow_worst $fast_worst]
  foreach master $tap_sizes {
    if {$master eq $old_master} continue
    $buffer swapMaster $master
    lassign [tap_worst $buffer] new_slow new_fast
    set margin [expr {min(97.0 - $new_slow, $new_fast - 46.5)}]
    if {$margin > [lindex $best 0]} { set best [list $margin $master $new_slow $new_fast] }
  }
  lassign $best margin master new_slow new_fast
  $buffer swapMaster $master
  if {$margin >= 0} {
    note [format "SRAM tap: %s resized from %s to %s (%.1f / %.1f ps at SS / FF to %.1f / %.1f ps)" \
      [$buffer getName] [$old_master getName] [$master getName] $slow_worst $fast_worst $new_slow $new_fast]
    incr resized_taps
    continue
  }
  $buffer swapMaster $old_master

  set input [[$buffer findITerm A] getNet]
  set driver [[$input getFirstOutput] getInst]
  set old_at [arrival [$driver getName]/Y]
  lassign [$buffer getLocation] x y
  lassign [$driver getLocation] old_x old_y
  set old_distance [ord::dbu_to_microns [expr {abs($old_x - $x) + abs($old_y - $y)}]]
  set others {}
  foreach other $sram_buffers {
    if {$other ne $buffer} { set others [dict merge $others [tree_above $other]] }
  }
  set best ""
  foreach tap $taps {
    lassign $tap inst location at
    if {[dict exists $others [$inst getName]]} continue
    lassign $location tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set wire [expr {0.002 * ($distance * $distance - $old_distance * $old_distance)}]
    set new_slow [expr {$slow_worst + [dict get $old_at slow] - [dict get $at slow] - $wire}]
    set new_fast [expr {$fast_worst + [dict get $old_at fast] - [dict get $at fast] - $wire}]
    set score [expr {3 * max(0, $new_slow - $high + 4) + 3 * max(0, $low + 4 - $new_fast) + 0.05 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $inst $new_slow $new_fast] }
  }
  lassign $best score tap new_slow new_fast
  if {$tap eq $driver} continue
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
  note [format "SRAM tap: %s from %s (%.1f / %.1f ps at SS / FF) to %s (%.1f / %.1f ps predicted)" \
    [$buffer getName] [$driver getName] $slow_worst $fast_worst [$tap getName] $new_slow $new_fast]
  incr moved_taps
}
note "SRAM taps resized: $resized_taps, moved: $moved_taps"

# ------------------------------------------------------------------------------
# Late port-register leaves
# ------------------------------------------------------------------------------

# Every port register must lie within 5% of the clock period of the mean
# register arrival at SS and FF (sign-off's port skew). The tree stage
# delays early port leaves only (flow/port_leaves.tcl); in run 29 the routed
# leaf clock_leaf_split_24, whose input wire runs about 90 um, put
# u_datapath.u_axi_rd.buffer_wdata[147] 58.9 ps after the mean at SS against
# 58.8. The leaf buffer of each port register beyond the limit less
# port_leaf_margin takes the size that brings its port registers nearest
# the mean. A resize keeps the extracted wires, so timing reads it exactly
# (on the final database of run 28: 537.6 ps at SS as BUFx8, 521.4 ps as
# BUFx12f); the router then reaches the new pins. The hold repair below
# covers the leaf's registers that move. The margin is 10 ps: that register
# read +52.2 ps on the routed database, before this stage, and +58.9 ps
# after it and the route repair in run 29.
set port_leaf_margin 10.0
set period [expr {1e12 * [[sta::find_clock clk] period]}]
set port_limit [expr {0.05 * $period - $port_leaf_margin}]

# deviation from the mean at each corner, in ps, of the named register
# clock pins, or of every port register when none are named
proc port_deviations {{names {}}} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {slow 0.0 fast 0.0}
  set sinks {}
  set pins {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners { dict set sums $corner [expr {[dict get $sums $corner] + 1e12 * $time}] }
    dict set sinks [get_full_name [$pin instance]] [get_full_name $pin]
    dict set pins [get_full_name $pin] $pin
  }
  set count [dict size $arrivals]
  if {![llength $names]} { set names [port_leaves::port_registers $sinks] }
  set deviations {}
  foreach name $names {
    set corners [dict get $arrivals [dict get $pins $name]]
    dict set deviations $name [dict map {corner time} $corners { expr {1e12 * $time - [dict get $sums $corner] / $count} }]
  }
  return [list $deviations $pins]
}

proc leaf_worst {names} {
  lassign [port_deviations $names] deviations
  set worst 0.0
  dict for {name corners} $deviations {
    dict for {corner deviation} $corners { set worst [expr {max($worst, abs($deviation))}] }
  }
  return $worst
}

refresh_timing
lassign [port_deviations] deviations pins
set leaves {}
dict for {name corners} $deviations {
  set net [[sta::sta_to_db_pin [dict get $pins $name]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  dict lappend leaves [[$driver getInst] getName] $name
}
set resized_leaves 0
dict for {leaf names} $leaves {
  set worst 0.0
  foreach name $names {
    dict for {corner deviation} [dict get $deviations $name] { set worst [expr {max($worst, abs($deviation))}] }
  }
  if {$worst <= $port_limit} continue
  set buffer [$block findInst $leaf]
  set old_master [$buffer getMaster]
  set best [list $worst $old_master]
  foreach master $tap_sizes {
    if {$master eq $old_master} continue
    $buffer swapMaster $master
    refresh_timing
    set new_worst [leaf_worst $names]
    if {$new_worst < [lindex $best 0]} { set best [list $new_worst $master] }
  }
  lassign $best new_worst master
  $buffer swapMaster $master
  refresh_timing
  if {$master ne $old_master} { incr resized_leaves }
  note [format "port leaf: %s (%d port registers) %s to %s, worst %.1f to %.1f ps from the mean (limit less margin %.1f ps)" \
    $leaf [llength $names] [$old_master getName] [$master getName] $worst $new_worst $port_limit]
}
note "port leaves resized: $resized_leaves"

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN)

# Setup is not repaired here. The resizer times the nets that it changes
# without wires (EST-0027), so its gains are lost to the wires that the
# router then draws: in run 21 a repair to a 15 ps margin read +15.4 ps
# and sign-off -25.5 ps on the walk-cache SRAM's address, with the same
# cells on the path, and its clones put eight pins over their slew limit.
# The last setup misses are closed after routing by threshold swaps on the
# extracted database (flow/threshold_swap.tcl), which change no wire.
note "setup before hold repair: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

set hold_before [hold_cell_count]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5

# Hold repair gives up where its delay cell would break setup (RSZ-0064), as
# at spare_valid of the AXI read address in run 19. Each endpoint that it
# leaves gets the lightest hold cell that clears the margin at both corners
# and keeps setup met.
proc pin_slack {pin path_delay corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $path_delay -scenes $corner] 0]
  if {$path_end eq ""} { return 1e9 }
  return [sta::time_sta_ui [$path_end slack]]
}

set margin     $::env(ECO_HOLD_MARGIN)
set mend_cells [lsort -unique [lmap cell [get_lib_cells $::env(HOLD_CELLS)] { get_name $cell }]]
set short_pins [lmap path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] { $path_end pin }]
set left       0
foreach pin $short_pins {
  set mended ""
  foreach cell $mend_cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend]
    if {$buffer eq ""} { utl::error FLW 92 "no $cell inserted at [get_full_name $pin]" }
    set hold  [expr {min([pin_slack $pin min slow], [pin_slack $pin min fast])}]
    set setup [expr {min([pin_slack $pin max slow], [pin_slack $pin max fast])}]
    if {$hold >= $margin && $setup >= 0} {
      set mended $cell
      break
    }
    # remove_buffers strips every buffer when its list comes out empty
    set cells [get_cells -quiet [get_full_name $buffer]]
    if {[llength $cells] != 1} { utl::error FLW 93 "no single cell named [get_full_name $buffer]" }
    remove_buffers $cells
  }
  if {$mended eq ""} {
    incr left
    continue
  }
  note [format "hold mend: %s at %s (hold %.1f ps, setup %.1f ps)" $mended [get_full_name $pin] $hold $setup]
}
note "hold mend: $left endpoints left under the margin"
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
note "hold repair: [expr {[hold_cell_count] - $hold_before}] hold cells added"
note "after repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (estimated wires for changed nets)"

pad_clock_cells
detailed_placement

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# Nets whose pins changed or whose instances moved, and the nets that the
# detailed router left with violations
set pins_after   [net_pins]
set places_after [inst_places]
set reroute {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set reroute $name 1 }
}
set moved 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] eq $place} continue
  incr moved
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set reroute [[$iterm getNet] getName] 1 }
  }
}
set changed [dict size $reroute]

set leftovers 0
set drc_file [stage_report route_drc.rpt]
if {![file exists $drc_file]} { utl::error FLW 91 "no router report $drc_file" }
set file [open $drc_file]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  # Split at spaces, not read as a list: a list drops the backslashes of
  # escaped names (g_queue\[15\]), and findNet then misses them.
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $reroute $name]} { incr leftovers }
    dict set reroute $name 1
  }
}
close $file

foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "reroute: $changed nets changed or moved ($moved instances moved), $leftovers more with router violations"

global_route -end_incremental -congestion_report_file [stage_report congestion_eco.rpt]

# The incremental global route also takes the wires off nets that the
# repairs touched but left as they were (two in run 19), and the detailed
# router routes them again.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} continue
  if {![dict exists $reroute [$net getName]]} { incr unwired }
}
note "global route: $unwired more nets without wires"

# Cells added, resized or moved by the repairs, and the routed nets whose
# low wires run over their pins, which are routed again with the others
set changed_insts {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed_insts [$block findInst $name]
  }
}
set neighbours 0
foreach net [nets_over_pins $changed_insts] {
  if {[dict exists $reroute [$net getName]]} continue
  odb::dbWire_destroy [$net getWire]
  dict set reroute [$net getName] 1
  incr neighbours
}
note "reroute: [llength $changed_insts] cells added, resized or moved; $neighbours more nets over their pins"

# Every net to route gets a new global route around the wires that stay.
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { grt::add_net_to_route $net }
}
global_route

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Only the nets without wires are routed; the others are held
# (flow/held_route.tcl). Their names go to a file for the repair sessions
# (flow/route_repair.tcl), which check the new wires against the held ones
# and add the fill.
set file [open [stage_report route_eco_nets.txt] w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $file [$net getName]
}
close $file
set held [hold_routed_nets]
detailed_route -output_drc [stage_report route_eco_drc.rpt] -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
release_routed_nets $held

note "after ECO: [hold_cell_count] hold cells"
close $report

report_design_area
write_stage
