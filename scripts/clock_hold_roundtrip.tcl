# ==============================================================================
# clock_hold_roundtrip.tcl : clock nets held and released with no route between
# ==============================================================================

# Reads a routed database (CHECK_BASE), holds every clock net as the I/O ECO
# does for its route (eco/clock_hold.tcl), releases them at once and writes
# the result (CHECK_OUT), which scripts/check_eco_changes.tcl then compares
# with the base: the hold and release alone must leave every clock wire,
# patch and via as it was.

source eco/clock_hold.tcl

foreach name {CHECK_BASE CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(CHECK_BASE)]} {
  puts "FAIL inputs: CHECK_BASE names no database"
  exit 1
}

read_db $::env(CHECK_BASE)
set block [ord::get_db_block]
set held [clock_hold::hold $block]
set special 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    puts "FAIL hold: clock net [$net getName] keeps its wire while held"
    exit 1
  }
  if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} { incr special }
}
if {[dict size $held] == 0 || $special != [dict size $held]} {
  puts "FAIL hold: [dict size $held] clock nets held, $special of them special"
  exit 1
}
clock_hold::release $held
puts "clock_hold_roundtrip: [dict size $held] clock nets held and released"
write_db $::env(CHECK_OUT)
