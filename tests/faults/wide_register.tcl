# deliberate test bug: forty input pins elsewhere in the design are moved onto the output of one
# selection register, which then drives more sinks than its limit.
set path [lindex $argv 0]
read_db $path
set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
  if {[string match *sel_s8_acc_i_sum* [$inst getName]]} {
    set target [[$inst findITerm QN] getNet]
    break
  }
}
if {$target eq ""} {
  error "no sel_s8_acc_i_sum register"
}
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 40 || ![string match NAND2* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect $target
  incr moved
}
write_db $path
