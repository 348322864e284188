read_db $::env(CHECK_DB)
set f [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set b [$inst getBBox]
  set m [$inst getMaster]
  puts $f "[$inst getName]\t[$m getName]\t[$b xMin]\t[$b yMin]\t[$b xMax]\t[$b yMax]\t[$m getType]"
}
close $f
set f [open $::env(OUT).blk w]
foreach b [[ord::get_db_block] getBlockages] {
  set x [$b getBBox]
  puts $f "[$x xMin]\t[$x yMin]\t[$x xMax]\t[$x yMax]\t[$b getMaxDensity]\t[$b isSoft]"
}
close $f
