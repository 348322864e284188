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
