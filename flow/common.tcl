# ==============================================================================
# common.tcl : libraries, threads and constraints of every stage
# ==============================================================================

set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# From the clock tree on, every stage repairs at the slow and the fast corner.
proc read_corner_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The flow times func with the ECO budgets and leaves scan enable free.
proc read_constraints {} {
  set ::xce_mode func
  set ::port_budget $::env(PORT_BUDGET)
  set ::scan_en_free 1
  read_sdc constraints/xce.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Clock gates and the buffers that drive clock nets keep PAD_CLOCK_SITES free
# sites on each side in legalization. Run 15's router left its violations
# where 58 gate copies of the rotator queue and their tree buffers stood in
# 70 um2 with registers and hold cells (62.7 um2 of cells).
# Every cell keeps PAD_SITES free sites on each side in legalization, as in
# global placement; the padding lives in the session, so each stage that
# legalizes sets it after reading its database.
# Masters that match PAD_MASTERS keep PAD_MASTER_SITES.
proc pad_cells {} {
  set_placement_padding -global -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  if {![info exists ::env(PAD_MASTERS)] || $::env(PAD_MASTERS) eq ""} return
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::env(PAD_MASTERS) {
        if {[string match $pattern [$master getName]]} { lappend names [$master getName]; break }
      }
    }
  }
  if {![llength $names]} { utl::error FLW 142 "PAD_MASTERS matches no master" }
  set_placement_padding -masters $names -left $::env(PAD_MASTER_SITES) -right $::env(PAD_MASTER_SITES)
  utl::info FLW 143 "[llength $names] masters padded by $::env(PAD_MASTER_SITES) sites"
}

proc pad_clock_cells {} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { lappend pads $inst; continue }
    if {![regexp {^BUF} $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] eq "CLOCK"} { lappend pads $inst }
  }
  # by database instance: get_cells misses names with escaped brackets
  foreach inst $pads {
    dpl::set_padding_inst $inst $::env(PAD_CLOCK_SITES) $::env(PAD_CLOCK_SITES)
  }
  utl::info FLW 80 "[llength $pads] clock gates and clock buffers padded by $::env(PAD_CLOCK_SITES) sites"
}

proc stage_report {name} {
  return $::env(BUILD_DIR)/reports/$name
}

proc write_stage {} {
  write_db $::env(STAGE_OUT)
}
