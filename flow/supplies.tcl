# Cells added since the grid was built join the supplies here.
global_connect
foreach instance [[ord::get_db_block] getInsts] {
  foreach pin [$instance getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supplies.tcl: [$instance getName]/[[$pin getMTerm] getName] has no supply net"
    }
  }
}
