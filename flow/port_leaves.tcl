# ==============================================================================
# port_leaves.tcl : port-register leaves brought up to the mean latency
# ==============================================================================

# Port budgets are measured from the mean register arrival, and every port
# register must lie within 5% of the period of it. The tree builder balances
# its own subtrees, and the gated branches are brought to the free mean, but
# a free leaf near the edge can still arrive far ahead of the mean: run 19's
# tree put AXI R, command and B registers up to 100 ps early at SS. Each leaf
# that drives such a register gets buffers in front of its input, about step
# ps each at SS, until its early port registers lie near the mean.

namespace eval port_leaves {}

# Clock pins of the registers on the clk ports, by name
proc port_leaves::port_registers {sinks} {
  set found {}
  set inputs  [get_ports -quiet -filter "direction == input" {m_axi_* cmd_* cpl_*}]
  set outputs [get_ports -quiet -filter "direction == output" {m_axi_* cmd_* cpl_*}]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set instance [get_full_name [$pin instance]]
    if {[dict exists $sinks $instance]} { dict set found [dict get $sinks $instance] 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set instance [get_full_name [$pin instance]]
    if {[dict exists $sinks $instance]} { dict set found [dict get $sinks $instance] 1 }
  }
  return [dict keys $found]
}

proc port_leaves::balance {cell_name step early passes report_file} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set report [open $report_file w]
  puts $report "# leaves of port registers more than $early ps ahead of the mean at SS, delayed by $cell_name"
  puts $report [format "%-5s %-56s %9s %7s" pass "leaf buffer" "ahead ps" buffers]
  set serial 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    set sinks {}
    set pins {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      dict set arrivals [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
      dict set sinks [get_full_name [$pin instance]] [get_full_name $pin]
      dict set pins [get_full_name $pin] $pin
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    # the earliest port register of each leaf buffer
    set leaves {}
    foreach name [port_leaves::port_registers $sinks] {
      set deviation [expr {[dict get $arrivals $name] - $mean}]
      if {$deviation >= -$early} continue
      set net [[sta::sta_to_db_pin [dict get $pins $name]] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
      set key [$buffer getName]
      if {![dict exists $leaves $key] || $deviation < [dict get $leaves $key]} { dict set leaves $key $deviation }
    }

    set added 0
    dict for {name deviation} $leaves {
      set count [expr {max(1, int((-$deviation - $early / 2.0) / $step + 0.5))}]
      set buffer [$block findInst $name]
      set input [$buffer findITerm A]
      for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        set delay [odb::dbInst_create $block $master port_leaf_delay_$serial]
        set output [odb::dbNet_create $block port_leaf_delay_${serial}_out]
        $output setSigType CLOCK
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        $input disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $output
        $input connect $output
        incr serial
        incr added
      }
      puts $report [format "%-5d %-56s %9.1f %7d" $pass $name [expr {-$deviation}] $count]
    }
    utl::info FLW 95 "port leaf pass $pass: mean [format %.1f $mean] ps at SS, [dict size $leaves] leaves, $added buffers added"
    puts $report "pass $pass: mean [format %.1f $mean] ps, [dict size $leaves] leaves, $added buffers"
    if {!$added} break
    detailed_placement
  }
  close $report
}

# Leaves of port registers that arrive more than late ps after the mean at
# FF on the global-routing estimate are fed from a copy of their trunk
# buffer. On run 39 the tree's placement estimate put the AXI R registers of
# one leaf at -14 / +3 ps from the mean at SS / FF, and global routing at
# +43 / +54 ps: their leaf hung 107 um from its trunk buffer, on a trunk of
# 12 loads and 232 um of routed wire, and hold at FF failed on its inputs
# by up to 19 ps where setup at SS left no room for delay cells. The late
# leaves of one trunk move together to one copy of its buffer, fed from that
# buffer's input and placed halfway between it and their centre.
proc port_leaves::late {late report_file} {
  set block  [ord::get_db_block]
  set report [open $report_file w]
  puts $report "# leaves of port registers more than $late ps after the mean at FF, fed from a copy of their trunk buffer"
  puts $report [format "%-48s %-32s %9s %9s" "leaf buffer" "trunk buffer" "SS ps" "FF ps"]
  set arrivals {}
  set sinks {}
  set pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [get_full_name $pin] [dict map {corner time} $corners { expr {1e12 * $time} }]
    dict set sinks [get_full_name [$pin instance]] [get_full_name $pin]
    dict set pins [get_full_name $pin] $pin
  }
  foreach corner {slow fast} {
    set sum 0.0
    dict for {name entry} $arrivals { set sum [expr {$sum + [dict get $entry $corner]}] }
    set mean($corner) [expr {$sum / [dict size $arrivals]}]
  }

  # the latest port register of each leaf buffer
  set leaves {}
  foreach name [port_leaves::port_registers $sinks] {
    set deviation [expr {[dict get $arrivals $name fast] - $mean(fast)}]
    if {$deviation <= $late} continue
    set net [[sta::sta_to_db_pin [dict get $pins $name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set key [[$driver getInst] getName]
    if {![dict exists $leaves $key] || $deviation > [lindex [dict get $leaves $key] 1]} {
      dict set leaves $key [list [expr {[dict get $arrivals $name slow] - $mean(slow)}] $deviation]
    }
  }

  # late leaves by trunk buffer
  set trunks {}
  dict for {name deviations} $leaves {
    set leaf [$block findInst $name]
    set trunk_driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$trunk_driver eq "NULL"} continue
    set trunk_buffer [$trunk_driver getInst]
    if {![regexp {^BUF} [[$trunk_buffer getMaster] getName]]} continue
    dict lappend trunks [$trunk_buffer getName] $leaf
    puts $report [format "%-48s %-32s %+9.1f %+9.1f" $name [$trunk_buffer getName] {*}$deviations]
  }

  set serial 0
  set moved 0
  dict for {name group} $trunks {
    set trunk_buffer [$block findInst $name]
    set trunk [[$trunk_buffer findITerm Y] getNet]
    # a trunk whose every load is late gains nothing from a copy
    if {[llength $group] >= [llength [$trunk getITerms]] - 1} continue
    set copy   [odb::dbInst_create $block [$trunk_buffer getMaster] port_leaf_feed_$serial]
    set output [odb::dbNet_create $block port_leaf_feed_${serial}_out]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$trunk_buffer findITerm A] getNet]
    [$copy findITerm Y] connect $output
    set sx 0
    set sy 0
    foreach leaf $group {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $output
      lassign [$leaf getLocation] x y
      incr sx $x
      incr sy $y
      incr moved
    }
    lassign [$trunk_buffer getLocation] x0 y0
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    $copy setLocation [expr {($x0 + $cx) / 2}] [expr {($y0 + $cy) / 2}]
    $copy setPlacementStatus PLACED
    puts $report "port_leaf_feed_$serial: copy of $name for [llength $group] leaves"
    incr serial
  }
  puts $report "[dict size $leaves] late leaves, $moved fed from $serial copies of their trunk buffers"
  utl::info FLW 96 "port leaves over $late ps late at FF: [dict size $leaves], $moved fed from $serial trunk copies"
  close $report
  return $serial
}
