# Every RVT cell is swapped for its SLVT twin, as a timing repair free to use SLVT would do.
set database [ord::get_db]
set swapped 0
foreach instance [[ord::get_db_block] getInsts] {
  set name [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$database findMaster $twin]
  if {$master ne "NULL" && [[$instance getMaster] getType] eq "CORE"} {
    $instance swapMaster $master
    incr swapped
  }
}
puts "rvt_to_slvt.tcl: $swapped cells swapped"
