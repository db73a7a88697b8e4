# deliberate test bug: two of every five standard cells are swapped to their SLVT twin.
set path [lindex $argv 0]
read_db $path
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] || [incr count] % 5 > 1} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $path
