# ==============================================================================
# port_late.tcl : late port-register leaves brought earlier at global route
# ==============================================================================

# Uses port_leaves::port_registers (flow/port_leaves.tcl).

# The latest and earliest port register of each leaf buffer, by leaf
# buffer name: SS and FF latest, SS and FF earliest, in ps from the mean
proc port_leaves::spans {} {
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
  set span {}
  foreach name [port_leaves::port_registers $sinks] {
    set net [[sta::sta_to_db_pin [dict get $pins $name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set key [[$driver getInst] getName]
    set slow [expr {[dict get $arrivals $name slow] - $mean(slow)}]
    set fast [expr {[dict get $arrivals $name fast] - $mean(fast)}]
    if {![dict exists $span $key]} {
      dict set span $key [list $slow $fast $slow $fast]
    } else {
      lassign [dict get $span $key] max_slow max_fast min_slow min_fast
      dict set span $key [list [expr {max($max_slow, $slow)}] [expr {max($max_fast, $fast)}] \
                               [expr {min($min_slow, $slow)}] [expr {min($min_fast, $fast)}]]
    }
  }
  return $span
}

# Over all port registers: SS and FF latest, SS and FF earliest
proc port_leaves::bounds {span} {
  set bounds {-1e9 -1e9 1e9 1e9}
  dict for {name entry} $span {
    lassign $bounds late_s late_f early_s early_f
    lassign $entry max_slow max_fast min_slow min_fast
    set bounds [list [expr {max($late_s, $max_slow)}] [expr {max($late_f, $max_fast)}] \
                     [expr {min($early_s, $min_slow)}] [expr {min($early_f, $min_fast)}]]
  }
  return $bounds
}

# Leaves of port registers that arrive late on the global-routing estimate,
# more than late_slow ps after the mean at SS or more than late_fast ps at
# FF, are brought earlier. The port budgets and sign-off's bound on the
# port registers (5% of the period from the mean) count at SS; hold on the
# AXI read inputs is judged at FF. The late leaves of one trunk move
# together to one copy of its trunk buffer, fed from that buffer's input and
# placed halfway between it and their centre. Where every load of the trunk
# buffer is late, a copy gains nothing, and the trunk buffer is taken out
# instead: its loads join the net that feeds it, one buffer stage earlier,
# as long as the stage's delay at either corner brings no port register on
# them more than early ps ahead of the mean, and the feeding net is driven
# by a buffer (not a port, nor a clock gate, whose branches are balanced).
# Returns the number of corrections; with apply 0 the leaves are only
# reported.
proc port_leaves::late {late_slow late_fast early report_file {apply 1}} {
  set block  [ord::get_db_block]
  set report [open $report_file a]
  puts $report "# leaves of port registers more than $late_slow ps after the mean at SS or $late_fast ps at FF"
  puts $report [format "%-48s %-32s %9s %9s %9s %9s" "leaf buffer" "trunk buffer" "SS ps" "FF ps" "SS min" "FF min"]
  set span [port_leaves::spans]
  set bounds [port_leaves::bounds $span]
  puts $report [format "port registers from the mean: %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
    [lindex $bounds 2] [lindex $bounds 0] [lindex $bounds 3] [lindex $bounds 1]]
  set leaves {}
  dict for {name entry} $span {
    lassign $entry max_slow max_fast
    if {$max_slow > $late_slow || $max_fast > $late_fast} { dict set leaves $name $entry }
  }

  # late leaves by trunk buffer
  set trunks {}
  dict for {name entry} $leaves {
    set leaf [$block findInst $name]
    set trunk_driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$trunk_driver eq "NULL"} continue
    set trunk_buffer [$trunk_driver getInst]
    if {![regexp {^BUF} [[$trunk_buffer getMaster] getName]]} continue
    dict lappend trunks [$trunk_buffer getName] $leaf
    puts $report [format "%-48s %-32s %+9.1f %+9.1f %+9.1f %+9.1f" $name [$trunk_buffer getName] {*}$entry]
  }

  if {!$apply} {
    close $report
    return 0
  }

  # each trunk buffer's delay by corner, read before any edit
  set delays {}
  dict for {name group} $trunks {
    foreach corner {slow fast} {
      set times {}
      foreach pin {A Y} {
        set vertex [lindex [[sta::find_pin $name/$pin] vertices] 0]
        lappend times [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]
      }
      dict set delays $name $corner [expr {1e12 * ([lindex $times 1] - [lindex $times 0])}]
    }
  }

  set copies 0
  set moved 0
  set removed 0
  dict for {name group} $trunks {
    set trunk_buffer [$block findInst $name]
    set trunk [[$trunk_buffer findITerm Y] getNet]
    set feed [[$trunk_buffer findITerm A] getNet]
    if {[llength $group] < [llength [$trunk getITerms]] - 1} {
      set serial [port_leaves::next_serial port_leaf_feed_]
      set copy   [odb::dbInst_create $block [$trunk_buffer getMaster] port_leaf_feed_$serial]
      set output [odb::dbNet_create $block port_leaf_feed_${serial}_out]
      $output setSigType CLOCK
      [$copy findITerm A] connect $feed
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
      incr copies
      continue
    }
    # every load of the trunk buffer is late: the buffer is taken out
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver eq "NULL" || ![regexp {^BUF} [[[$feed_driver getInst] getMaster] getName]]} {
      puts $report "$name: every load late, kept: its input is fed by a port or a gate, not a buffer"
      continue
    }
    set delay [dict get $delays $name]
    set earliest_slow 1e9
    set earliest_fast 1e9
    foreach leaf $group {
      lassign [dict get $leaves [$leaf getName]] max_slow max_fast min_slow min_fast
      set earliest_slow [expr {min($earliest_slow, $min_slow - [dict get $delay slow])}]
      set earliest_fast [expr {min($earliest_fast, $min_fast - [dict get $delay fast])}]
    }
    if {$earliest_slow < -$early || $earliest_fast < -$early} {
      puts $report [format "%s: every load late, kept: without its %.1f / %.1f ps at SS / FF a port register would lead the mean by %.1f / %.1f ps" \
        $name [dict get $delay slow] [dict get $delay fast] [expr {-$earliest_slow}] [expr {-$earliest_fast}]]
      continue
    }
    foreach iterm [$trunk getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $trunk_buffer
    odb::dbNet_destroy $trunk
    puts $report [format "%s: every load late, taken out (%.1f / %.1f ps at SS / FF) for %d leaves" \
      $name [dict get $delay slow] [dict get $delay fast] [llength $group]]
    incr removed
  }
  puts $report "[dict size $leaves] late leaves: $moved fed from $copies copies of their trunk buffers, $removed trunk buffers taken out"
  utl::info FLW 96 "late port leaves: [dict size $leaves], $moved fed from $copies trunk copies, $removed trunk buffers taken out"
  close $report
  return [expr {$copies + $removed}]
}

# The first free serial number after a name prefix
proc port_leaves::next_serial {prefix} {
  set serial 0
  while {[[ord::get_db_block] findInst $prefix$serial] ne "NULL"} { incr serial }
  return $serial
}
