# deliberate test bug: one register clock pin is taken off the tree and put on the clk port's own
# net, as in a database whose tree was never built for it.
set path [lindex $argv 0]
read_db $path
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $root
    break
  }
}
write_db $path
