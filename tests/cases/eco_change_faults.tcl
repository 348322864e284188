# ==============================================================================
# eco_change_faults.tcl : damages an ECO database for the change check
# ==============================================================================

set block [ord::get_db_block]

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_buffer ""
set sram ""
set flops {}
set logic {}
set netlist 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr netlist }
  if {$clock_buffer eq "" && [string match BUF* $master] && [on_clock_net $inst]} {
    set clock_buffer $inst
  } elseif {$sram eq "" && [[$inst getMaster] isBlock]} {
    set sram $inst
  } elseif {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] getType] eq "CORE" && ![on_clock_net $inst]} {
    lappend logic $inst
  }
}

# A clock buffer and an SRAM one site to the east
foreach inst [list $clock_buffer $sram] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site}] $y
}

# A register removed
odb::dbInst_destroy [lindex $flops 0]

# A register clocked from another leaf
set clock_pin [[lindex $flops 1] findITerm CLK]
foreach flop [lrange $flops 2 end] {
  set other [[$flop findITerm CLK] getNet]
  if {$other ne [$clock_pin getNet]} break
}
$clock_pin disconnect
$clock_pin connect $other

# Four percent of the cells one site to the east
foreach inst [lrange $logic 0 [expr {int(0.04 * $netlist)}]] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site}] $y
}

# A clock net without its wires
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
