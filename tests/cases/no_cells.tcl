# ============================================================================
# no_cells.tcl
# Level stripped of its standard cells
# ============================================================================

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "case: $removed standard cells removed"
