# ==============================================================================
# held_route.tcl : route only the nets that a routed-database ECO changed
# ==============================================================================

# The I/O ECO on the routed base (eco/xce_eco.tcl) routes a few hundred nets among some
# 80,000 that keep their wires. Left in place, those wires made the router
# rebuild every tile of the die in each pass (34 GB and 73 minutes a pass on
# 4 threads, run 19's base), and it stopped on pins of untouched nets
# without an access point (DRT-1231, run 21). The nets that keep their
# wires are therefore held as special wiring, without guides, while the
# router runs, and get both back after.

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

# The base router's access points go first, because the router crashed
# writing its own over them. Nets named in keep (a dict) stay as they are.
# Returns what release_routed_nets needs.
proc hold_routed_nets {{keep {}}} {
  set block [ord::get_db_block]
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set path  [odb::new_dbWirePath]
  set step  [odb::new_dbWirePathShape]
  set walk  [odb::new_dbWirePathItr]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} continue
    if {[dict exists $keep [$net getName]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    foreach patch [wire_patches $wire] {
      odb::dbSBox_create $swire {*}$patch NONE
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $guides]
  }
  utl::info FLW 118 "[dict size $held] routed nets held while the router runs"
  return $held
}

proc release_routed_nets {held} {
  dict for {net entry} $held {
    lassign $entry wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested on_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $on_term
      $guide setIsJumper $jumper
    }
  }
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
