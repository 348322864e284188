# ==============================================================================
# clock_hold.tcl : clock nets held as special wiring while the router runs
# ==============================================================================

# The I/O ECO keeps the base's clock tree with its wires. The detailed
# router treats special wiring as fixed shapes and routes no special net, so
# each clock net's wire becomes special wiring for the route, shape for shape
# with the router's patches (which the path iterator skips), and gets its own
# wire and guides back after. The router's access points go first, because
# it crashed writing its own over them while nets were held.
#
# scripts/clock_hold_roundtrip.tcl holds and releases every clock net of a
# routed database with no route between, and check_eco_changes.tcl then
# compares its clock wires with the base's (make check-clock-hold).

namespace eval clock_hold {}

# Holds every clock net that has a wire. Returns a dictionary from each held
# net to its detached wire and its guides. The block's access points are
# destroyed first unless keep_access is set, for a route that reads them
# (detailed_route -no_pin_access) and writes none.
proc clock_hold::hold {block {keep_access 0}} {
  if {!$keep_access} {
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
  }
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  set walk [odb::new_dbWirePathItr]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # Patches (RECT), which the path iterator leaves out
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
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
          [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
      }
    }
    odb::delete_dbWireDecoder $decoder
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $guides]
  }
  return $held
}

# Gives each held net its special wiring up, and its wire and guides back.
proc clock_hold::release {held} {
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
