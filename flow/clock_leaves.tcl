# ==============================================================================
# clock_leaves.tcl : clock leaves split where their registers lie too far apart
# ==============================================================================

# Sign-off of run 15 read 84.3 ps of clock-pin slew at TT against 60 ps, on
# 152 pins, 133 of them in the arbiter's FIFOs: a BUFx12 leaf below a clock
# gate copy drove 16 registers over 96 um of wire on M2 to M4, 24 fF, and its
# slew rose from 34 ps at the buffer to 88 ps at the far register, with 28 ps
# of wire delay. The tree builder clusters by count and diameter only, so such
# a leaf is split here: while the slow corner's estimate at a leaf's worst
# register exceeds the target, its registers are halved along the wider side
# of their bounding box, and a copy of the leaf buffer, fed from the same net,
# drives the far half from its centre.

namespace eval clock_leaves {}

# Worst slew at the clock pins of each leaf net, in ps, by net; a leaf net
# is driven by a buffer and has only register clock pins as loads.
proc clock_leaves::leaf_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set slew [get_property $pin slew_max]
    set name [$net getName]
    if {![dict exists $slews $name] || $slew > [lindex [dict get $slews $name] 1]} {
      dict set slews $name [list $net $slew]
    }
  }
  set leaves {}
  dict for {name entry} $slews {
    lassign $entry net slew
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[$iterm getInst] getMaster] eq "NULL" ||
          [[[$iterm getInst] getMaster] isBlock]} { set registers 0; break }
      if {[regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set registers 0; break }
    }
    if {$registers} { dict set leaves $name [list $net [$driver getInst] $slew] }
  }
  return $leaves
}

proc clock_leaves::split {net buffer serial} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} { return 0 }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  # the half farther from the buffer moves to the copy
  set low  [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set buffer_xy [lindex [$buffer getLocation] [expr {$index - 1}]]
  set low_mean  [expr {[tcl::mathop::+ {*}[lmap sink $low  { lindex $sink $index }]] / [llength $low]}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high { lindex $sink $index }]] / [llength $high]}]
  set far [expr {abs($high_mean - $buffer_xy) > abs($low_mean - $buffer_xy) ? $high : $low}]

  set name clock_leaf_split_$serial
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $output
  set sx 0
  set sy 0
  foreach sink $far {
    lassign $sink iterm x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $output
  }
  set width [[$buffer getMaster] getWidth]
  $copy setLocation [expr {$sx / [llength $far] - $width / 2}] [expr {$sy / [llength $far]}]
  $copy setPlacementStatus PLACED
  return 1
}

# A split taken back: the copy's loads return to the buffer's net, and the
# copy and its net are removed.
proc clock_leaves::unsplit {copy buffer} {
  set output [[$copy findITerm Y] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $output
}

# Worst slew at the slow corner's estimate over the input pins on a net, in ps
proc clock_leaves::net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 74 "no timing pin $name on [$net getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc clock_leaves::split_leaves {target passes report_file} {
  set report [open $report_file w]
  puts $report "# clock leaves over $target ps at the slow corner's estimate, split by location"
  puts $report [format "%-5s %-64s %10s %7s" pass "leaf net" "slew (ps)" sinks]
  set serial 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set leaves [leaf_slews]
    set worst 0
    set split 0
    dict for {name entry} $leaves {
      lassign $entry net buffer slew
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $target} continue
      puts $report [format "%-5d %-64s %10.1f %7d" $pass $name $slew [expr {[llength [$net getITerms]] - 1}]]
      incr split [split $net $buffer $serial]
      incr serial
    }
    utl::info FLW 70 "clock leaf pass $pass: [dict size $leaves] leaves, worst [format %.1f $worst] ps, $split split"
    puts $report "pass $pass: [dict size $leaves] leaves, worst [format %.1f $worst] ps, $split split"
    if {!$split} break
    detailed_placement
  }
  close $report
  return $serial
}

# A register whose clock pin hangs on a trunk net, among buffers and gates,
# is left out of the leaf split above. Run 39's sign-off read 76.4 ps of
# clock-pin slew at TT (limit 60) on such a register: one flop on a
# level-3 trunk of the register tree with 8 buffers and 240 um of routed
# wire over 154 um. Each such register gets a leaf buffer of its own,
# placed at the register.
proc clock_leaves::trunk_registers {cell_name report_file} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} { utl::error FLW 71 "no master $cell_name for trunk registers" }
  set report [open $report_file w]
  puts $report "# registers on clock trunks, each given a leaf buffer ($cell_name)"
  set serial 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst_master [[$iterm getInst] getMaster]
      if {[$inst_master isBlock] || [regexp {^(BUF|INV|ICG|CKINV)} [$inst_master getName]]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} continue
    foreach iterm $registers {
      set register [$iterm getInst]
      set leaf   [odb::dbInst_create $block $master trunk_leaf_$serial]
      set output [odb::dbNet_create $block trunk_leaf_${serial}_out]
      $output setSigType CLOCK
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $output
      $iterm disconnect
      $iterm connect $output
      $leaf setLocation {*}[$register getLocation]
      $leaf setPlacementStatus PLACED
      puts $report [format "%-56s %-40s %3d buffers" [$register getName] [$net getName] $buffers]
      incr serial
    }
  }
  puts $report "$serial registers given a leaf buffer"
  utl::info FLW 72 "$serial registers on clock trunks given a leaf buffer"
  close $report
  return $serial
}

# Trunks split where their loads lie too far from their buffer. The tree
# builder placed run 39's level-3 register-tree buffers in the die's centre
# column and ran each trunk to loads up to 159 um away; on one, 12 loads and
# 232 um of routed wire put the far leaves 83 ps after the buffer at SS,
# which the placement estimate saw as about 25. While a trunk (a clock net
# driven by a buffer whose loads include a buffer or a gate) reaches farther
# than reach um from its buffer, its loads are halved as a leaf's are, and
# the far half moves to a copy of the buffer at its centre.
#
# The copy's input joins the net that feeds the buffer, which gains a load
# and a wire as long as the copy's distance from that net's driver. A trunk
# whose buffer is fed by a port is not split: the port's driver (the
# constraints' driving cell) is sized for nothing, and two copies on the
# clock port's net read 382 and 368 ps of input slew at SS in sign-off,
# against the library's 320. After each pass every net that fed a split is
# timed on the placement estimate, and the pass's splits on a net whose
# worst input slew at SS exceeds slew_limit ps are taken back.
proc clock_leaves::split_trunks {reach passes slew_limit report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report "# clock trunks reaching over $reach um from their buffer, split by location;"
  puts $report "# splits taken back where the net that feeds them reads over $slew_limit ps at SS"
  puts $report [format "%-5s %-64s %10s %7s" pass "trunk net" "reach (um)" loads]
  set serial 0
  set kept 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set split 0
    set worst 0
    set copies {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
      set trunk 0
      set loads 0
      set far 0
      lassign [$buffer getLocation] bx by
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load_master [[$iterm getInst] getMaster]
        if {[$load_master isBlock] || [regexp {^(BUF|INV|ICG|CKINV)} [$load_master getName]]} { set trunk 1 }
        lassign [[$iterm getInst] getLocation] x y
        set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
        incr loads
      }
      set far [ord::dbu_to_microns $far]
      if {!$trunk || $loads < 2} continue
      set worst [expr {max($worst, $far)}]
      if {$far <= $reach} continue
      set feed [[$buffer findITerm A] getNet]
      if {[$feed getFirstOutput] eq "NULL"} {
        puts $report [format "%-5d %-64s %10.1f %7d  not split: its buffer is fed by a port" $pass [$net getName] $far $loads]
        continue
      }
      if {[split $net $buffer trunk_$serial]} {
        puts $report [format "%-5d %-64s %10.1f %7d" $pass [$net getName] $far $loads]
        dict lappend copies [$feed getName] [list clock_leaf_split_trunk_$serial [$buffer getName]]
        incr split
        incr serial
      }
    }

    # the nets that feed this pass's copies, timed with the copies
    set undone 0
    if {$split} {
      estimate_parasitics -placement
      dict for {feed_name entries} $copies {
        set slew [net_slew [$block findNet $feed_name]]
        if {$slew <= $slew_limit} continue
        foreach entry $entries {
          lassign $entry copy_name buffer_name
          unsplit [$block findInst $copy_name] [$block findInst $buffer_name]
          puts $report [format "%-5d %-64s taken back: %.1f ps at SS on %s" $pass $copy_name $slew $feed_name]
          incr undone
        }
      }
    }
    incr kept [expr {$split - $undone}]
    utl::info FLW 73 "clock trunk pass $pass: worst reach [format %.1f $worst] um, $split split, $undone taken back"
    puts $report "pass $pass: worst reach [format %.1f $worst] um, $split split, $undone taken back"
    if {$split == $undone} break
  }
  close $report
  return $kept
}
