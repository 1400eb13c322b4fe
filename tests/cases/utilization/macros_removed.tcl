# The macros are taken out of the floorplan, so the core is sized for a design they are no longer in.
set removed 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] eq "BLOCK"} {
    odb::dbInst_destroy $instance
    incr removed
  }
}
puts "macros_removed.tcl: $removed macros removed"
