# scan_replace fails on this kit, so every DFFHQN is rebuilt as its SDFH twin with the same name and
# nets. SDFH has only QN, as DFFHQN does, so the function is unchanged while scan_en is low. This runs
# in a session without constraints, because OpenSTA drops the destroyed pins from any exception that
# names them and leaves the rest of the exception standing.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
      error "scan_replace.tcl: [$instance getName] is a $master, which has no scan twin"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  set name [$instance getName]
  set replacement [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$instance findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$replacement findITerm $pin] connect $net
    }
  }
  [$replacement findITerm SE] connect $scan_enable
  odb::dbInst_destroy $instance
  $replacement rename $name
  incr swapped
}
puts "scan_replace.tcl: $swapped registers now SDFH"

write_db $::env(SCAN_DB)
