# ==============================================================================
# threshold_swap.tcl : threshold swaps on the routed database
# ==============================================================================

# The only timing work on the routed database, and it changes no wire. A
# resizer on a routed database times the nets that it changes without wires
# (EST-0027), so its gains can be lost to the wires that the router then
# draws: in run 21 it read +15.4 ps on the walk-cache SRAM's address where
# sign-off read -25.5 ps. This stage reads the routed database with its
# extraction (SPEF_IN, written by this script in a session
# of its own, the same extraction as sign-off's) and swaps cells to their
# threshold twins, which in the kit's LEFs differ only in the threshold
# layer of their obstruction, so the routing stays as it is:
#   1. the clock buffer of each SRAM outside its clock-advance window;
#   2. regular-threshold cells on the worst setup path at SS, slowest
#      stage first, to the low-threshold twin, until setup clears
#      SWAP_SETUP_MARGIN or no regular-threshold cell is left on the path,
#      then the same on the worst AXI port path at the ECO's budgets;
#   3. the regular-threshold driver of each net over its slew limit;
#   4. low-threshold cells on each path under SWAP_HOLD_TARGET at either
#      corner, the launching register among them, to the regular-threshold
#      twin, while setup through the cell stays at SWAP_SETUP_MARGIN.
# A data cell's swap in steps 2 and 3 that brings hold under
# SWAP_HOLD_MARGIN on a path through the cell, or an SRAM clock buffer's
# swap that brings the worst hold under the lower of its value before and
# that margin, is taken back.

source flow/common.tcl
source scripts/extraction.tcl

read_db $::env(STAGE_IN)

# The extractor rewrites the wires that it reads (in run 19 the router then
# read 1.1 million violations in the written wires), so the database is
# extracted in a session of its own (SWAP_STEP=extract).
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
set report [open [stage_report threshold_swap.rpt] w]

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
lassign [worst min slow] hold_slow_before
note [format "before: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# SRAM clock advance
# ------------------------------------------------------------------------------

# Each SRAM clock pin must lead the mean register leaf by 45 to 100 ps
# (finding R8). The tree stage sets the macros' clock buffers on estimated
# wires; run 21 ended with 2 macros above 100 ps at SS and one under 45 ps at
# FF, and run 39 (no routed-database repair) with three under 45 ps at FF. The threshold twin of a macro's own clock buffer
# shifts that macro's clock alone, on the same wires: a regular-threshold
# buffer is slower. Each buffer whose macro lies outside 46.5 to 97 ps takes
# its twin if that brings every pin it drives inside, and hold at either
# corner stays at or above the lower of its value before and the hold margin.
proc corner_means {} {
  set means {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $corners { dict lappend means $corner $time }
  }
  return [dict map {corner times} $means { expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]} }]
}

proc macro_worst {buffer means} {
  set slow_worst -1e9
  set fast_worst 1e9
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set at [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    set slow_worst [expr {max($slow_worst, [dict get $means slow] - 1e12 * [dict get $at slow])}]
    set fast_worst [expr {min($fast_worst, [dict get $means fast] - 1e12 * [dict get $at fast])}]
  }
  return [list $slow_worst $fast_worst]
}

set means [corner_means]
set hold_floor [expr {min($hold_margin, $hold_before, $hold_slow_before)}]
set sram_swaps 0
foreach buffer [[ord::get_db_block] getInsts] {
  if {![string match sram_clock_* [$buffer getName]]} continue
  lassign [macro_worst $buffer $means] slow_worst fast_worst
  if {$slow_worst <= 97.0 && $fast_worst >= 46.5} continue
  set cell [get_cells [$buffer getName]]
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_R $master]} {
    set twin [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
  } else {
    set twin [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  # timing is brought up to date by the path searches, before the arrivals
  # at the macro's pins are read
  lassign [worst min fast] hold_fast
  lassign [worst min slow] hold_slow
  lassign [macro_worst $buffer $means] new_slow new_fast
  set verdict [format "%s %s to %s: %.1f / %.1f ps at SS / FF to %.1f / %.1f ps, hold %.1f / %.1f ps" \
    [$buffer getName] $master $twin $slow_worst $fast_worst $new_slow $new_fast $hold_slow $hold_fast]
  # The twin's input pin loads the tree net a little differently, which moves
  # every arrival below it by hundredths of a picosecond; the worst hold is
  # allowed that much (run 23's flow: 0.6 ps before, 0.6 ps after, refused).
  if {$new_slow <= 97.0 && $new_fast >= 46.5 && min($hold_fast, $hold_slow) >= $hold_floor - 0.05} {
    incr sram_swaps
    note "SRAM clock: $verdict"
  } else {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    note "SRAM clock: $verdict, taken back"
  }
}
note "SRAM clock: $sram_swaps buffers swapped"

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Cells tried and refused are not tried again. One round swaps the
# slowest regular-threshold data cell of the worst path that the search
# command gives (a list of slack and path end) and keeps it if hold through
# the cell stays at the hold margin.
set refused {}
proc setup_swaps {label search} {
  set swaps 0
  for {set round 0} {$round < $::env(SWAP_ROUNDS)} {incr round} {
    lassign [{*}$search] slack path_end
    if {$slack >= $::margin} break
    # data cells of the worst path, slowest stage first
    set stages {}
    set previous 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match *_ASAP7_75t_R $master] && ![dict exists $::refused [get_full_name $cell]]} {
          lappend stages [list [expr {$arrival - $previous}] $cell $master]
        }
      }
      set previous $arrival
    }
    if {![llength $stages]} {
      note [format "%s round %d: %.1f ps at %s, no regular-threshold cell left on the path" $label $round $slack [get_full_name [get_property $path_end endpoint]]]
      break
    }
    lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] delay cell master
    set twin [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
    set name [get_full_name $cell]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    set hold [hold_through $cell]
    lassign [{*}$search] after
    if {$hold < $::hold_margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      dict set ::refused $name 1
      note [format "%s round %d: %s kept %s (hold %.1f ps through it as %s)" $label $round $name $master $hold $twin]
      continue
    }
    incr swaps
    note [format "%s round %d: %s %s to %s, worst setup %.1f to %.1f ps, hold through it %.1f ps" $label $round $name $master $twin $slack $after $hold]
  }
  return $swaps
}
set swaps [setup_swaps setup {worst max slow}]

# The ECO's budgets on the AXI ports. The I/O ECO may change at most 3% of
# the instances and add no latency, and the AXI pins and their registers
# stay where they are, so the base must meet the ECO's AXI budgets as
# routed (requirements, section 5; flow/settings.mk, PORT_BUDGET). The
# global-route stage repairs hold against them on estimated wires; in run 30
# the routed-database repair of the time left an AXI read data input at
# -1.7 ps under them as extracted.
# With the ECO's budgets in the constraints, the worst AXI input or output
# path is mended by the same swaps.
set ::port_budget eco
read_sdc constraints/xce.sdc
set axi_inputs  [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
proc worst_axi {} {
  set sides [list [list -from $::axi_inputs] [list -to $::axi_outputs]]
  set worst 1e9
  set worst_side ""
  foreach side $sides {
    set path_end [lindex [find_timing_paths {*}$side -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    if {$path_end ne "" && [get_property $path_end slack] < $worst} {
      set worst [get_property $path_end slack]
      set worst_side $side
    }
  }
  if {$worst_side eq ""} { return [list 1e9 ""] }
  # a path end lives only until the next search, so the worst side is
  # searched again
  set path_end [lindex [find_timing_paths {*}$worst_side -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  return [list [get_property $path_end slack] $path_end]
}
lassign [worst_axi] eco_before
set eco_swaps [setup_swaps "AXI, ECO budgets" worst_axi]
lassign [worst_axi] eco_after
note [format "AXI ports at the ECO's budgets: %.1f to %.1f ps at SS after %d swaps" $eco_before $eco_after $eco_swaps]
set ::port_budget base
read_sdc constraints/xce.sdc
incr swaps $eco_swaps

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

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# A regular-threshold cell is slower on the same wires, so the last hold
# misses are closed like setup's: low-threshold data cells on the worst hold
# path take their regular-threshold twin, the slowest stage first, while the
# setup through the cell stays at or above SWAP_SETUP_MARGIN (or its value
# before, if lower). Hold is judged with scan enable free, so that shift
# paths are timed too, and with test mode at each of its values, which
# together cover sign-off's func, shift and capture modes. Clock cells are
# not swapped; a launching register may be, if hold at its own data inputs
# stays at or above the target (or its value before, if lower).
proc setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == output"] {
    set path_end [lindex [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1] 0]
    if {$path_end ne ""} { set worst [expr {min($worst, [get_property $path_end slack])}] }
  }
  return $worst
}

# A path end lives only until the next path search, so the corner is
# chosen first and its path searched again.
proc worst_hold {} {
  lassign [worst min fast] fast
  lassign [worst min slow] slow
  set corner [expr {$fast <= $slow ? "fast" : "slow"}]
  lassign [worst min $corner] slack path_end
  return [list $slack $path_end $corner]
}

# low-threshold cells of a path, slowest stage first: the launching
# register (a scan hop from one register's output to the next one's scan
# input has no other cell) and the data cells after it
proc hold_candidates {path_end} {
  set stages {}
  set previous 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match *_ASAP7_75t_L $master] && ![string match ICG* $master]
          && ![regexp {^(clk|sram_clock)} [get_full_name $cell]]
          && ![string match clk* [get_full_name [get_nets -of_objects $pin]]]} {
        lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell] $master]
      }
    }
    set previous $arrival
  }
  return [lmap stage [lsort -real -decreasing -index 0 $stages] { lrange $stage 1 2 }]
}

proc endpoint_hold {endpoint} {
  set worst 1e9
  foreach corner {fast slow} {
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path_end ne ""} { set worst [expr {min($worst, [get_property $path_end slack])}] }
  }
  return $worst
}

set hold_target $::env(SWAP_HOLD_TARGET)
set hold_swaps 0
set hold_rounds 0
set hold_left {}
set ::scan_en_free 1
read_sdc constraints/xce.sdc
unset_case_analysis [get_ports scan_en]
foreach test_mode {0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  # every endpoint under the target at either corner, with its candidates,
  # read before the next search
  set endpoints {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $endpoints $endpoint]} {
        dict set endpoints $endpoint [hold_candidates $path_end]
      }
    }
  }
  note "hold, test mode $test_mode: [dict size $endpoints] endpoints under $hold_target ps"
  dict for {endpoint candidates} $endpoints {
    set slack [endpoint_hold $endpoint]
    foreach candidate $candidates {
      if {$slack >= $hold_target || [incr hold_rounds] > $::env(SWAP_ROUNDS)} break
      lassign $candidate name master
      if {[dict exists $refused $name]} continue
      set cell [get_cells $name]
      if {[get_property $cell ref_name] ne $master} continue
      set twin [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
      # a register's twin has its own hold time at its data inputs too
      set own_inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set own_inputs [lmap pin $own_inputs { if {[regexp {/(D|SI)$} [get_full_name $pin]]} { get_full_name $pin } else continue }]
      set own_before [lmap pin $own_inputs { endpoint_hold $pin }]
      set setup_floor [expr {min($margin, [setup_through $cell])}]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set setup [setup_through $cell]
      set after [endpoint_hold $endpoint]
      set own_ok 1
      foreach pin $own_inputs before $own_before {
        if {[endpoint_hold $pin] < min($hold_target, $before)} { set own_ok 0 }
      }
      if {$setup < $setup_floor || $after <= $slack || !$own_ok} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict set refused $name 1
        note [format "hold: %s kept %s (setup %.1f ps through it, hold at %s %.1f to %.1f ps as %s)" $name $master $setup $endpoint $slack $after $twin]
        continue
      }
      incr hold_swaps
      note [format "hold: %s %s to %s for %s, hold %.1f to %.1f ps, setup through it %.1f ps" $name $master $twin $endpoint $slack $after $setup]
      set slack $after
    }
    if {$slack < $hold_target} { dict set hold_left $endpoint $slack }
  }
  lassign [worst_hold] slack path_end corner
  note [format "hold, test mode %d: worst %.1f ps (%s) at %s" $test_mode $slack $corner [get_full_name [get_property $path_end endpoint]]]
}
dict for {endpoint slack} $hold_left {
  note [format "hold: %s left at %.1f ps, no low-threshold cell on its path could take the twin" $endpoint $slack]
}

# back to sign-off's func mode for the last figures
set ::scan_en_free 0
read_sdc constraints/xce.sdc
lassign [worst max slow] setup_after
lassign [worst min fast] hold_after
note [format "after %d SRAM clock, %d setup, %d slew and %d hold swaps: setup %.1f ps at SS, hold %.1f ps at FF in func mode" $sram_swaps $swaps $slew_swaps $hold_swaps $setup_after $hold_after]
close $report

write_stage
write_def $::env(DEF_OUT)
