# ==============================================================================
# dump_instances.tcl : every instance's master, box and class, for
#                      scripts/marker_density.py
# ==============================================================================
# Reads CHECK_DB and writes OUT (name, master, x0, y0, x1, y1 in database
# units, LEF class; tab separated) and OUT.blk (the placement blockages:
# box, maximum density, soft).

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set count 0
set file [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $file "[$inst getName]\t[$master getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$master getType]"
  incr count
}
close $file
if {$count == 0} { puts "FAIL no instance in $::env(CHECK_DB)"; exit 1 }
set file [open $::env(OUT).blk w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$blockage getMaxDensity]\t[$blockage isSoft]"
}
close $file
