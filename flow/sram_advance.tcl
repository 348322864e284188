# ==============================================================================
# sram_advance.tcl : SRAM clock advance on the global-routing estimate
# ==============================================================================

# The tree stage sets each macro's clock tap on the placement estimate
# (flow/clock_tree.tcl). The global-route stage reports each macro's lead
# over the mean register arrival again on its own estimate
# (sram_advance.rpt), with the clock nets routed globally; nothing is
# changed here.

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
