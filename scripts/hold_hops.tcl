# ==============================================================================
# hold_hops.tcl : hold slack at the fast corner by endpoint kind, on the
#                 global-route estimate and, where a SPEF is given, extracted
# ==============================================================================
# Reads CHECK_DB, routes it globally as the flow's global-route stage does
# (pin access, the same layer adjustments) and reads each endpoint's hold
# slack, the worse of the slow and the fast corner, on that estimate. With SPEF_IN (the flow's
# extraction of the same database), it reads the slacks again on the
# extracted wires and gives the gap, estimate minus extraction, by kind.
# Kinds: scan (SI of a scan register), data (other register or macro input),
# port (output port). Counts are given below 0, between 0 and each margin of
# MARGINS (ps), and at or over the largest.

source flow/common.tcl
source flow/stage_timing.tcl

read_db $::env(CHECK_DB)
read_corner_libraries
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing
reread_constraints

set margins {2 5 10}
if {[info exists ::env(MARGINS)]} { set margins $::env(MARGINS) }

# Endpoints: the data pins of registers and macros, and the output ports
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set macro [$master isBlock]
  set register [expr {[$inst findITerm CLK] ne "NULL"}]
  if {!$macro && !$register} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {CLK clk VDD VSS} $pin] >= 0} continue
    if {[[$iterm getNet] getSigType] ni {SIGNAL}} continue
    set kind [expr {$pin eq "SI" ? "scan" : "data"}]
    lappend endpoints [list $kind [$iterm getName]]
  }
}
foreach port [get_ports -quiet * -filter "direction == output"] {
  lappend endpoints [list port [get_full_name $port]]
}

proc hold_slack {kind name} {
  if {$kind eq "port"} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  return [get_property $object slack_min]
}

proc read_slacks {endpoints} {
  set slacks {}
  foreach endpoint $endpoints {
    lassign $endpoint kind name
    set slack [hold_slack $kind $name]
    # unconstrained endpoints read INF or a huge number
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    dict set slacks $name [list $kind $slack]
  }
  return $slacks
}

proc report_counts {title slacks margins} {
  set counts {}
  dict for {name entry} $slacks {
    lassign $entry kind ps
    set bin ">=[lindex $margins end]"
    if {$ps < 0} {
      set bin "<0"
    } else {
      foreach margin $margins {
        if {$ps < $margin} { set bin "<$margin"; break }
      }
    }
    dict incr counts "$kind $bin"
    dict incr counts "$kind all"
  }
  puts "$title"
  set bins [list "<0"]
  foreach margin $margins { lappend bins "<$margin" }
  lappend bins ">=[lindex $margins end]" all
  puts [format "  %-6s %s" kind [join [lmap b $bins {format %8s $b}] ""]]
  foreach kind {scan data port} {
    set row {}
    foreach bin $bins {
      lappend row [format %8d [expr {[dict exists $counts "$kind $bin"] ? [dict get $counts "$kind $bin"] : 0}]]
    }
    puts [format "  %-6s %s" $kind [join $row ""]]
  }
}

# slacks in the constraints' unit, ps
set estimate [read_slacks $endpoints]
if {[dict size $estimate] == 0} { puts "FAIL no constrained endpoint in $::env(CHECK_DB)"; exit 1 }
report_counts "hold slack, worst of both corners, global-route estimate (ps), endpoints by kind" $estimate $margins

if {[info exists ::env(SPEF_IN)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_IN)
  }
  set extracted [read_slacks $endpoints]
  report_counts "hold slack, worst of both corners, extracted (ps), endpoints by kind" $extracted $margins
  # gap: estimate minus extraction, by kind
  foreach kind {scan data port} {
    set gaps {}
    dict for {name entry} $estimate {
      lassign $entry k ps
      if {$k ne $kind || ![dict exists $extracted $name]} continue
      lappend gaps [expr {$ps - [lindex [dict get $extracted $name] 1]}]
    }
    if {![llength $gaps]} continue
    set gaps [lsort -real $gaps]
    set n [llength $gaps]
    set mean [expr {[tcl::mathop::+ {*}$gaps] / $n}]
    puts [format "gap %-5s endpoints %6d  mean %+6.2f  p05 %+6.2f  p50 %+6.2f  p95 %+6.2f  p99 %+6.2f  max %+6.2f ps" \
      $kind $n $mean [lindex $gaps [expr {int(0.05 * $n)}]] [lindex $gaps [expr {int(0.5 * $n)}]] \
      [lindex $gaps [expr {int(0.95 * $n)}]] [lindex $gaps [expr {int(0.99 * $n)}]] [lindex $gaps end]]
  }
}
