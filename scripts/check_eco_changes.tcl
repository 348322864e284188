# ==============================================================================
# check_eco_changes.tcl : ECO database against its routed base
# ==============================================================================

# At most this share of the base's instances, in percent, may be added,
# resized or moved (requirements, section 5).
set change_limit 3.0

set failures 0
set failed {}

proc fail {rule message} {
  puts "FAIL $rule: $message"
  incr ::failures
  dict incr ::failed $rule
}

proc pass {rule message} {
  if {![dict exists $::failed $rule]} { puts "PASS $rule: $message" }
}

foreach name {CHECK_DB CHECK_BASE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL inputs: $name names no database"
    exit 1
  }
}

read_db $::env(CHECK_DB)
set eco_block [ord::get_db_block]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(CHECK_BASE)
set base_block [[$base_db getChip] getBlock]

# A damaged copy for the fault target
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ------------------------------------------------------------------------------
# Instances of both databases
# ------------------------------------------------------------------------------

# Fillers are left out on both sides: the ECO removes and places them again
# around every cell that it touches, and they carry neither logic nor wells.
# Taps stay out of the base count, which is the netlist's, but a tap that is
# added, moved or removed counts as a change.
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { return filler }
  if {[$master getType] eq "CORE_WELLTAP"} { return tap }
  if {[$master isBlock]} { return sram }
  if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} { return register }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock }
  }
  return logic
}

# Master, place, orientation and the net on every clock pin
proc describe {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}

proc collect {block} {
  set found {}
  foreach inst [$block getInsts] {
    set kind [kind $inst]
    if {$kind eq "filler"} continue
    dict set found [$inst getName] [list $kind {*}[describe $inst]]
  }
  return $found
}

set base [collect $base_block]
set eco  [collect $eco_block]
if {[dict size $base] == 0 || [dict size $eco] == 0} {
  fail inputs "a database holds no instances ([dict size $base] in the base, [dict size $eco] in the ECO)"
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set counts {added 0 removed 0 resized 0 moved 0}
set base_count 0
set changes {}
dict for {name entry} $base {
  lassign $entry kind master x y orient pins
  if {$kind ne "tap"} { incr base_count }
  if {![dict exists $eco $name]} {
    dict incr counts removed
    dict set changes $name removed
    continue
  }
  lassign [dict get $eco $name] eco_kind eco_master eco_x eco_y eco_orient
  if {$eco_master ne $master} {
    dict incr counts resized
    dict set changes $name resized
  } elseif {[list $eco_x $eco_y $eco_orient] ne [list $x $y $orient]} {
    dict incr counts moved
    dict set changes $name moved
  }
}
dict for {name entry} $eco {
  if {![dict exists $base $name]} {
    dict incr counts added
    dict set changes $name added
  }
}

set changed [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$base_count ? 100.0 * $changed / $base_count : 100.0}]
puts [format "base      %6d instances (fillers and taps aside)" $base_count]
dict for {change count} $counts {
  puts [format "%-9s %6d" $change $count]
}
puts [format "changed   %6d  %.2f%% of the base, limit %.1f%%" $changed $share $change_limit]
if {$share > $change_limit} {
  fail changes [format "%d instances changed, %.2f%% of %d, over %.1f%%" $changed $share $base_count $change_limit]
}
pass changes [format "%.2f%% changed" $share]

# ------------------------------------------------------------------------------
# Clock tree, SRAMs and registers
# ------------------------------------------------------------------------------

# A clock cell, an SRAM or a register must keep its master, place and
# orientation, and each of its clock pins its net. Their other pins may be
# buffered.
set reported {clock 0 sram 0 register 0}
dict for {name entry} $base {
  set kind [lindex $entry 0]
  if {$kind ni {clock sram register}} continue
  set rule [dict get {clock clock_tree sram sram register registers} $kind]
  if {![dict exists $eco $name]} {
    fail $rule "$kind $name is removed"
    continue
  }
  lassign $entry kind master x y orient pins
  lassign [dict get $eco $name] eco_kind eco_master eco_x eco_y eco_orient eco_pins
  set differences {}
  if {$eco_master ne $master} { lappend differences "master $master is $eco_master" }
  if {[list $eco_x $eco_y] ne [list $x $y]} { lappend differences "moved from ($x, $y) to ($eco_x, $eco_y)" }
  if {$eco_orient ne $orient} { lappend differences "turned from $orient to $eco_orient" }
  dict for {mterm net} $pins {
    set now [expr {[dict exists $eco_pins $mterm] ? [dict get $eco_pins $mterm] : "no clock net"}]
    if {$now ne $net} { lappend differences "clock pin $mterm on $net, now on $now" }
  }
  if {[llength $differences]} {
    dict incr reported $kind
    if {[dict get $reported $kind] <= 10} { fail $rule "$kind $name: [join $differences {, }]" }
  }
}

dict for {name entry} $eco {
  if {[dict exists $base $name]} continue
  set kind [lindex $entry 0]
  if {$kind eq "register"} { fail registers "register $name is added" }
  if {$kind eq "sram"} { fail sram "SRAM $name is added" }
  if {$kind eq "clock"} { fail clock_tree "$name is added on a clock net" }
}

set tally {}
dict for {name entry} $base { dict incr tally [lindex $entry 0] }
pass clock_tree "[dict get $tally clock] clock cells unchanged"
pass sram "[dict get $tally sram] SRAMs unchanged"
pass registers "[dict get $tally register] registers unchanged, each on its own clock net"

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# Every clock net keeps its wires shape for shape: segments and vias from
# the path iterator, and the router's patches, which that iterator skips,
# from the wire's own encoding.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set path  [odb::new_dbWirePath]
  set step  [odb::new_dbWirePathShape]
  set walk  [odb::new_dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set last -1
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set last [$decoder getJunctionId]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lassign [$wire getCoord $last] x y
      lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] dx0 dy0 dx1 dy1
      lappend shapes [list patch [[$decoder getLayer] getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [lsort $shapes]
}

set clock_nets 0
set clock_shapes 0
set reported 0
foreach net [$base_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set name [$net getName]
  set shapes [wire_shapes $net]
  incr clock_shapes [llength $shapes]
  set eco_net [$eco_block findNet $name]
  if {$eco_net eq "NULL"} {
    set difference "is removed"
  } elseif {[llength $shapes] == 0} {
    set difference "has no wires in the base"
  } else {
    set eco_shapes [wire_shapes $eco_net]
    set lost 0
    foreach shape $shapes {
      if {$shape ni $eco_shapes} { incr lost }
    }
    set gained 0
    foreach shape $eco_shapes {
      if {$shape ni $shapes} { incr gained }
    }
    if {$lost == 0 && $gained == 0} continue
    set difference "has $lost of its [llength $shapes] shapes changed or removed and $gained new ones"
  }
  incr reported
  if {$reported <= 10} { fail clock_wires "clock net $name $difference" }
}
if {$clock_nets == 0} { fail clock_wires "the base has no clock net" }
pass clock_wires "$clock_nets clock nets keep their $clock_shapes wire shapes"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_eco_changes: $failures failures"
  exit 1
}
puts "check_eco_changes: all rules met"
