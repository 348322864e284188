# ==============================================================================
# pin_neighbours.tcl : routed nets over the pins of cells that an ECO changed
# ==============================================================================

# The path iterator hides the router's patches (RECT in the DEF: minimum
# area and end-of-line fills at a point of the wire), so they are decoded
# here: each is the last point plus four offsets, on the decoder's current
# layer. Held without them, they were invisible to the ECO's router, which
# drew new wires against them: runs 21, 23 and 24's LVS short on M4 at
# (89.80, 102.49) um is a new wire of one rotator clock leaf against the
# patch (89.724 to 89.805 um) at the end of a held one.
proc wire_patches {wire} {
  set patches {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set last -1
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set last [$decoder getJunctionId]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {$last < 0} { utl::error FLW 131 "patch without a point on [[$wire getNet] getName]" }
      set id [$decoder getJunctionId]
      lassign [$wire getCoord $last] x y
      lassign [lmap i {0 1 2 3} { $wire getData [expr {$id + $i}] }] dx0 dy0 dx1 dy1
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $patches
}

# Routed nets, other than those of the pins themselves, whose wires or
# patches on M2, or vias down to M1 or M2, come within 50 nm of a pin of
# the given instances. The legalizer puts moved and added cells under such wires, and
# with those wires held the router left shorts at their pins (8 in the I/O
# ECO on run 19's base).
proc nets_over_pins {insts} {
  set block [ord::get_db_block]
  set margin 50
  set bins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      set pin [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $net]
      for {set bin [expr {[lindex $pin 0] / 1000}]} {$bin <= [lindex $pin 2] / 1000} {incr bin} {
        dict lappend bins $bin $pin
      }
    }
  }
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set low_layers [list [$tech findLayer M1] $m2]
  set path  [odb::new_dbWirePath]
  set step  [odb::new_dbWirePathShape]
  set walk  [odb::new_dbWirePathItr]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} continue
    set hit 0
    $walk begin $wire
    while {!$hit && [$walk getNextPath $path]} {
      while {!$hit && [$walk getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[$via getBottomLayer] ni $low_layers} continue
        } elseif {[$shape getTechLayer] ne $m2} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bin [expr {$x0 / 1000}]} {!$hit && $bin <= $x1 / 1000} {incr bin} {
          if {![dict exists $bins $bin]} continue
          foreach pin [dict get $bins $bin] {
            lassign $pin a b c d owner
            if {$owner ne $net && $x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
              set hit 1
              break
            }
          }
        }
      }
    }
    # the router's patches on M2 too, which the path iterator skips
    foreach patch [expr {$hit ? {} : [wire_patches $wire]}] {
      lassign $patch layer x0 y0 x1 y1
      if {$layer ne $m2} continue
      for {set bin [expr {$x0 / 1000}]} {!$hit && $bin <= $x1 / 1000} {incr bin} {
        if {![dict exists $bins $bin]} continue
        foreach pin [dict get $bins $bin] {
          lassign $pin a b c d owner
          if {$owner ne $net && $x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            set hit 1
            break
          }
        }
      }
      if {$hit} break
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
