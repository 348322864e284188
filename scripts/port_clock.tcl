# ==============================================================================
# port_clock.tcl : clock arrival of the port registers at SS and FF
# ==============================================================================

source flow/common.tcl
source scripts/extraction.tcl

proc refuse {message} {
  puts "FAIL port clock: $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  refuse "no database at '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]'"
}
read_db $::env(CHECK_DB)
read_corner_libraries
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set groups {
  "AXI AR" m_axi_ar*
  "AXI R"  m_axi_r*
  "AXI AW" m_axi_aw*
  "AXI W"  m_axi_w*
  "AXI B"  m_axi_b*
  cmd      cmd_*
  cpl      cpl_*
  apb      apb_*
}
set left_out {clk rst_n apb_pclk apb_presetn scan_in* scan_out* scan_en test_mode}

proc left_out {name} {
  foreach pattern $::left_out {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Every other port must fall in a group, so that none goes unchecked.
set strays {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[left_out $name] || [$bterm getSigType] in {POWER GROUND}} continue
  set found 0
  foreach {group pattern} $groups {
    if {[string match $pattern $name]} { set found 1; break }
  }
  if {!$found} { lappend strays $name }
}
if {[llength $strays]} {
  refuse "[llength $strays] ports in no group: [lrange [lsort $strays] 0 9]"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clocks {clk apb_pclk}

# An ideal clock, or a port net that reaches the registers itself, has no
# tree to measure and could pass on equal arrivals.
foreach clock $clocks {
  set object [sta::find_clock $clock]
  if {$object eq "NULL"} { refuse "no clock $clock in the constraints" }
  if {![$object is_propagated]} { refuse "$clock is an ideal clock" }
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} { incr direct }
  }
  if {$direct > 1} { refuse "the $clock port drives $direct clock pins with no tree between" }
  set period($clock) [expr {1e12 * [$object period]}]
  set limit($clock) [expr {0.05 * $period($clock)}]
}

# ------------------------------------------------------------------------------
# Fault case
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_FAULT)]} {
  source tests/cases/port_clock_fault.tcl
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_routed_parasitics
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------------------

set corners {slow fast}
set corner_label {slow SS fast FF}

# Arrivals in ps by clock, register clock pin and corner
set arrivals {}
set sink_of {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock ni $clocks} continue
  dict for {pin times} $pins {
    set name [get_full_name $pin]
    foreach corner $corners {
      if {![dict exists $times $corner] || ![string is double -strict [dict get $times $corner]]} {
        refuse "no arrival of $clock at $corner for $name"
      }
      dict set arrivals $clock $name $corner [expr {1e12 * [dict get $times $corner]}]
    }
    dict lappend sink_of [get_full_name [$pin instance]] $name
  }
}

set insertion {}
foreach clock $clocks {
  if {![dict exists $arrivals $clock] || ![dict size [dict get $arrivals $clock]]} {
    refuse "$clock reaches no register"
  }
  foreach corner $corners {
    set times [dict values [dict map {pin entry} [dict get $arrivals $clock] { dict get $entry $corner }]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set insertion $clock $corner [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Inputs are followed forward to the data pins that they reach through logic,
# outputs back to the clock pins of the registers that drive them. A clock
# gate's enable is reached too, but the gate is no register and is dropped.
set members {}
foreach {group pattern} $groups {
  set inputs  [lmap port [get_ports -quiet -filter "direction == input" $pattern] {
    if {[left_out [get_full_name $port]]} continue
    set port
  }]
  set outputs [lmap port [get_ports -quiet -filter "direction == output" $pattern] {
    if {[left_out [get_full_name $port]]} continue
    set port
  }]
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set instance [get_full_name [$pin instance]]
      if {[dict exists $sink_of $instance]} {
        foreach name [dict get $sink_of $instance] { dict set found $name 1 }
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set instance [get_full_name [$pin instance]]
      if {[dict exists $sink_of $instance]} { dict set found [get_full_name $pin] 1 }
    }
  }
  if {![dict size $found]} { refuse "no register on the $group ports" }
  dict set members $group [dict keys $found]
}

# ------------------------------------------------------------------------------
# Deviation from the mean
# ------------------------------------------------------------------------------

# Each port register must lie within 5% of its clock's period of that
# clock's mean register arrival at both corners.
set lines {}
lappend lines [format "%-8s %-9s %9s %9s %9s %9s %9s %6s" \
  group clock registers "SS low" "SS high" "FF low" "FF high" over]
set checked {}
set over {}
foreach {group pattern} $groups {
  foreach clock $clocks {
    set count 0
    set worst {}
    set beyond 0
    foreach name [dict get $members $group] {
      if {![dict exists $arrivals $clock $name]} continue
      incr count
      set outside 0
      foreach corner $corners {
        set mean [lindex [dict get $insertion $clock $corner] 1]
        set deviation [expr {[dict get $arrivals $clock $name $corner] - $mean}]
        dict set checked $clock $name $corner $deviation
        if {![dict exists $worst $corner]} { dict set worst $corner [list $deviation $deviation] }
        lassign [dict get $worst $corner] low high
        dict set worst $corner [list [expr {min($low, $deviation)}] [expr {max($high, $deviation)}]]
        if {abs($deviation) > $limit($clock)} { set outside 1 }
      }
      if {$outside} {
        incr beyond
        set listed [expr {[dict exists $over $clock $name] ? [dict get $over $clock $name] : {}}]
        dict set over $clock $name [linsert $listed end $group]
      }
    }
    if {!$count} continue
    lassign [dict get $worst slow] slow_low slow_high
    lassign [dict get $worst fast] fast_low fast_high
    lappend lines [format "%-8s %-9s %9d %+9.1f %+9.1f %+9.1f %+9.1f %6d" \
      $group $clock $count $slow_low $slow_high $fast_low $fast_high $beyond]
  }
}

lappend lines ""
lappend lines [format "%-9s %-6s %9s %9s %9s %9s %9s" clock corner registers "min" "mean" "max" limit]
foreach clock $clocks {
  foreach corner $corners {
    lassign [dict get $insertion $clock $corner] least mean most count
    lappend lines [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f" \
      $clock [dict get $corner_label $corner] $count $least $mean $most $limit($clock)]
  }
}

# Registers beyond the limit, worst first
set failed {}
set total 0
foreach clock $clocks {
  if {![dict exists $checked $clock]} { refuse "no port register of $clock" }
  incr total [dict size [dict get $checked $clock]]
  if {![dict exists $over $clock]} continue
  set rows {}
  dict for {name groups_of} [dict get $over $clock] {
    set slow [dict get $checked $clock $name slow]
    set fast [dict get $checked $clock $name fast]
    lappend rows [list [expr {max(abs($slow), abs($fast))}] $name [join $groups_of ", "] $slow $fast]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row size name group slow fast
    lappend failed [format "%-9s %-8s %+9.1f %+9.1f  %s" $clock $group $slow $fast $name]
  }
}
if {[llength $failed]} {
  lappend lines ""
  lappend lines [format "%-9s %-8s %9s %9s  %s" clock group "SS (ps)" "FF (ps)" "register beyond the limit"]
  lappend lines {*}$failed
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# A line at a time: one write of the whole table through the tool's
# standard output came out with fragments repeated at two places (run 51's
# tree database), while the report file below was whole.
puts "port registers against the mean clock arrival (ps), [expr {$routed ? "extracted" : "estimated"}] parasitics"
foreach line $lines { puts $line }

# The fault run keeps its own report, so that it never replaces the real one.
file mkdir $::env(BUILD_DIR)/reports
set report_name [expr {[info exists ::fault_register] ? "port_clock_fault.rpt" : "port_clock.rpt"}]
set report [open $::env(BUILD_DIR)/reports/$report_name w]
puts $report "$::env(CHECK_DB), [expr {$routed ? "extracted" : "estimated"}] parasitics, arrivals in ps"
puts $report [join $lines \n]
close $report

if {[info exists ::fault_register]} {
  set named 0
  foreach clock $clocks {
    if {[dict exists $over $clock $::fault_register]} { set named 1 }
  }
  puts "fault: $::fault_register is [expr {$named ? "over" : "within"}] the limit"
}

set limits [join [lmap clock $clocks { format "%.1f ps (%s)" $limit($clock) $clock }] " and "]
if {[llength $failed]} {
  puts "FAIL port clock: [llength $failed] of $total port registers lie further than $limits from the mean"
  exit 1
}
puts "PASS port clock: $total port registers lie within $limits of the mean at SS and FF"
