# ==============================================================================
# setup_swap.tcl : last setup misses closed by threshold swaps on the routed database
# ==============================================================================

# The routed-database ECO repairs on extracted wires, but its resizer times
# the nets that it changes without wires (EST-0027), so its last gains can
# be lost to the wires that the router then draws: in run 21 it read
# +15.4 ps on the walk-cache SRAM's address and sign-off -25.5 ps. This
# stage reads the repaired database with its extraction (SPEF_IN, written
# by this script in a session of its own, the same extraction as sign-off's) and
# swaps regular-threshold cells on the worst setup paths at the slow corner
# to their low-threshold twins. The twins have the same outline, pins and
# obstructions but the threshold layer, so no wire changes and the routing
# stays as it is. A swap that would bring hold at the fast corner under
# SWAP_HOLD_MARGIN on any path through the cell is taken back.

source flow/common.tcl
source scripts/extraction.tcl

read_db $::env(STAGE_IN)

# The extractor rewrites the wires that it reads (flow/route_eco.tcl), so
# the database is extracted in a session of its own (SWAP_STEP=extract).
if {[info exists ::env(SWAP_STEP)] && $::env(SWAP_STEP) eq "extract"} {
  read_corner_libraries
  extract_routed_parasitics
  write_spef $::env(SPEF_IN).tmp
  file rename -force $::env(SPEF_IN).tmp $::env(SPEF_IN)
  exit
}

read_corner_libraries
set ::clock_tree_built 1
# sign-off's func mode: the base's budgets, scan enable held
set ::xce_mode func
set ::port_budget base
set ::scan_en_free 0
read_sdc constraints/xce.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)
}

set margin      $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(SWAP_HOLD_MARGIN)
set report [open [stage_report setup_swap.rpt] w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 130 $text
}

proc worst {path_delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} { return [list 1e9 ""] }
  return [list [get_property $path_end slack] $path_end]
}

proc hold_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == output"] {
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1] 0]
    if {$path_end ne ""} { set worst [expr {min($worst, [get_property $path_end slack])}] }
  }
  return $worst
}

lassign [worst max slow] setup_before
lassign [worst min fast] hold_before
note [format "before: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# Cells tried and refused are not tried again.
set refused {}
set swaps 0
for {set round 0} {$round < $::env(SWAP_ROUNDS)} {incr round} {
  lassign [worst max slow] slack path_end
  if {$slack >= $margin} break
  # data cells of the worst path, slowest stage first
  set stages {}
  set previous 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match *_ASAP7_75t_R $master] && ![dict exists $refused [get_full_name $cell]]} {
        lappend stages [list [expr {$arrival - $previous}] $cell $master]
      }
    }
    set previous $arrival
  }
  if {![llength $stages]} {
    note [format "round %d: %.1f ps at %s, no regular-threshold cell left on the path" $round $slack [get_full_name [get_property $path_end endpoint]]]
    break
  }
  lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] delay cell master
  set twin [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
  set name [get_full_name $cell]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set hold [hold_through $cell]
  lassign [worst max slow] after
  if {$hold < $hold_margin} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    dict set refused $name 1
    note [format "round %d: %s kept %s (hold %.1f ps through it as %s)" $round $name $master $hold $twin]
    continue
  }
  incr swaps
  note [format "round %d: %s %s to %s, worst setup %.1f to %.1f ps, hold through it %.1f ps" $round $name $master $twin $slack $after $hold]
}

# Slew. A low-threshold driver switches faster on the same wires, so the
# regular-threshold driver of each net over its slew limit is swapped too,
# under the same hold rule. Drivers that are low-threshold already stand.
proc slew_violators {} {
  tee -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin slack]} { lappend pins $pin }
  }
  return $pins
}
set slew_swaps 0
set slew_pins [slew_violators]
note "slew: [llength $slew_pins] pins over their limit before the swaps"
foreach pin $slew_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {![string match *_ASAP7_75t_R $master] || [dict exists $refused $name]} {
    note "slew: $pin driven by $name ($master), not swapped"
    continue
  }
  set twin [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set hold [hold_through $cell]
  if {$hold < $hold_margin} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    dict set refused $name 1
    note [format "slew: %s kept %s (hold %.1f ps through it as %s)" $name $master $hold $twin]
    continue
  }
  incr slew_swaps
  note [format "slew: %s %s to %s for %s, hold through it %.1f ps" $name $master $twin $pin $hold]
}
note "slew: [llength [slew_violators]] pins over their limit after $slew_swaps swaps"

lassign [worst max slow] setup_after
lassign [worst min fast] hold_after
note [format "after %d setup and %d slew swaps: setup %.1f ps at SS, hold %.1f ps at FF" $swaps $slew_swaps $setup_after $hold_after]
close $report

write_stage
write_def $::env(DEF_OUT)
