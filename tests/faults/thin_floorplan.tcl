# deliberate test bug: every tenth standard cell is removed from the floorplan database, so the
# starting utilization falls about five points under its target.
set path [lindex $argv 0]
read_db $path
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [incr count] % 10} {
    continue
  }
  odb::dbInst_destroy $inst
}
write_db $path
