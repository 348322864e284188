# ==============================================================================
# sram_advance.tcl : SRAM clock advance on the global-routing estimate
# ==============================================================================

# The tree stage hangs each macro's clock buffer on a tree buffer's output
# (a tap) on the placement estimate (flow/clock_tree.tcl). With the clock
# nets routed globally, a tap wire can read far less advance than that
# estimate did: on run 53's tree, line-buffer slice 6 fell from 57.9 to
# 38.1 ps at FF on its 85 um tap wire. The global-route stage's clock step
# therefore measures every macro again and moves a macro outside its window
# to the tap whose advance scores best, measured where it was tried and
# otherwise predicted from the difference of the two taps' arrivals and a
# wire delay that grows with the square of the tap's distance, fitted to
# the measured tap wires. A tap on a register trunk loads it: each pass is
# routed again incrementally and measured, and a pass that moves the port
# registers' bounds by more than a given step is taken back. The macros
# end on the best taps measured.

namespace eval sram_advance {}

# Mean register arrival of clk by corner, in ps
proc sram_advance::means {} {
  set means {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $corners { dict lappend means $corner $time }
  }
  return [dict map {corner times} $means { expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]} }]
}

proc sram_advance::arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { utl::error FLW 150 "no timing pin $pin_name" }
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $at clk]} { utl::error FLW 153 "no clk arrival at $pin_name" }
  return [dict map {corner time} [dict get $at clk] { expr {1e12 * $time} }]
}

# The macros' clock buffers, each with its tap and the macro clock pins
# that it drives
proc sram_advance::buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_clock_* [$inst getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isBlock]} continue
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![llength $pins]} { utl::error FLW 151 "[$inst getName] has no tap or no macro pin" }
    dict set buffers [$inst getName] [list [$driver getInst] $pins]
  }
  if {![dict size $buffers]} { utl::error FLW 152 "no SRAM clock buffer" }
  return $buffers
}

# A macro's advance: the latest pin at SS and the earliest at FF
proc sram_advance::advance {pins means} {
  set slow -1e9
  set fast 1e9
  foreach pin $pins {
    set at [arrival $pin]
    set slow [expr {max($slow, [dict get $means slow] - [dict get $at slow])}]
    set fast [expr {min($fast, [dict get $means fast] - [dict get $at fast])}]
  }
  return [list $slow $fast]
}

# The macros' advance on the present estimate, one line a macro
proc sram_advance::table {report} {
  set means [means]
  puts $report [format "%-52s %-16s %-28s %9s %9s" macro buffer tap "SS (ps)" "FF (ps)"]
  dict for {name entry} [buffers] {
    lassign $entry tap pins
    lassign [advance $pins $means] slow fast
    puts $report [format "%-52s %-16s %-28s %9.1f %9.1f" [lindex [split [lindex $pins 0] /] 0] $name [$tap getName] $slow $fast]
  }
}

# Buffers of the clk tree, by name: output net, place and arrival
proc sram_advance::taps {} {
  # arrivals are read from the timing graph, which this brings up to date
  sta::worst_slack_cmd max
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      dict set taps [$inst getName] [list $output {*}[$inst getLocation] [arrival [$inst getName]/Y]]
    }
  }
  return $taps
}

proc sram_advance::score {slow fast max_slow min_fast aim_slow} {
  return [expr {3 * max(0, $slow - $max_slow) + 3 * max(0, $min_fast - $fast) + 0.2 * abs($slow - $aim_slow)}]
}

proc sram_advance::in_window {slow fast max_slow min_fast} {
  return [expr {$slow <= $max_slow && $fast >= $min_fast}]
}

proc sram_advance::distance {taps tap x y} {
  lassign [lrange [dict get $taps $tap] 1 2] tap_x tap_y
  return [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
}

proc sram_advance::connect {buffer_name taps tap} {
  set input [[[ord::get_db_block] findInst $buffer_name] findITerm A]
  $input disconnect
  $input connect [lindex [dict get $taps $tap] 0]
}

# One pass: every macro measured (into tried, by buffer and tap), the wire
# factor fitted, and each macro outside the window moved. Returns the
# moves as buffer and former tap.
proc sram_advance::retap {max_slow min_fast aim_slow reach tried_var report} {
  upvar $tried_var tried
  set block [ord::get_db_block]
  set means [means]
  set taps [taps]
  set measured {}
  set factors {}
  dict for {name entry} [buffers] {
    lassign $entry tap pins
    set tap [$tap getName]
    set advance [advance $pins $means]
    dict set tried $name $tap $advance
    dict set measured $name [list $tap {*}$advance]
    lassign [[$block findInst $name] getLocation] x y
    set wire [distance $taps $tap $x $y]
    if {$wire > 10} {
      set at_tap [lindex [dict get $taps $tap] 3]
      set at_buffer [arrival $name/A]
      foreach corner {slow fast} {
        dict lappend factors $corner [expr {([dict get $at_buffer $corner] - [dict get $at_tap $corner]) / ($wire * $wire)}]
      }
    }
  }
  set factor {slow 0.002 fast 0.002}
  dict for {corner values} $factors {
    dict set factor $corner [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
  }

  set moves {}
  dict for {name entry} $measured {
    lassign $entry tap slow fast
    set line [format "  %-16s %-28s %7.1f %7.1f" $name $tap $slow $fast]
    if {[in_window $slow $fast $max_slow $min_fast]} { puts $report $line; continue }
    lassign [[$block findInst $name] getLocation] x y
    set at_tap [lindex [dict get $taps $tap] 3]
    set wire_now [distance $taps $tap $x $y]
    set best ""
    foreach far {0 1} {
      dict for {candidate tap_entry} $taps {
        set wire [distance $taps $candidate $x $y]
        if {!$far && $wire > $reach} continue
        if {[dict exists $tried $name $candidate]} {
          lassign [dict get $tried $name $candidate] new_slow new_fast
        } else {
          set at_candidate [lindex $tap_entry 3]
          foreach corner {slow fast} current [list $slow $fast] {
            set new_$corner [expr {$current + [dict get $at_tap $corner] - [dict get $at_candidate $corner] -
                                   [dict get $factor $corner] * ($wire * $wire - $wire_now * $wire_now)}]
          }
        }
        set value [score $new_slow $new_fast $max_slow $min_fast $aim_slow]
        if {$best eq "" || $value < [lindex $best 0]} { set best [list $value $candidate $new_slow $new_fast] }
      }
      if {$best ne "" && [in_window {*}[lrange $best 2 3] $max_slow $min_fast]} break
    }
    lassign $best value candidate new_slow new_fast
    if {$candidate ne $tap && $value < [score $slow $fast $max_slow $min_fast $aim_slow]} {
      connect $name $taps $candidate
      lappend moves [list $name $tap]
      append line [format ", to %s (%.1f / %.1f predicted)" $candidate $new_slow $new_fast]
    }
    puts $report $line
  }
  return $moves
}

# A pass's moves taken back
proc sram_advance::put_back {moves} {
  set taps [taps]
  foreach move $moves {
    lassign $move name tap
    connect $name $taps $tap
  }
}

# Every macro on the best tap measured. Returns the number moved.
proc sram_advance::settle {max_slow min_fast aim_slow tried report} {
  set taps [taps]
  set moved 0
  dict for {name entry} [buffers] {
    set tap [[lindex $entry 0] getName]
    if {![dict exists $tried $name $tap]} continue
    set best $tap
    dict for {candidate advance} [dict get $tried $name] {
      if {![dict exists $taps $candidate]} continue
      if {[score {*}$advance $max_slow $min_fast $aim_slow] < [score {*}[dict get $tried $name $best] $max_slow $min_fast $aim_slow]} {
        set best $candidate
      }
    }
    if {$best eq $tap} continue
    connect $name $taps $best
    puts $report [format "  %-16s back to %-25s measured %7.1f %7.1f" $name $best {*}[dict get $tried $name $best]]
    incr moved
  }
  return $moved
}
