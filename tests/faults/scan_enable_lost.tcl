# deliberate test bug: the scan enable of the middle flop of chain 5 is moved onto the ch_valid
# input, which is low during shift, so that flop loads its functional input and the chain breaks.
set path [lindex $argv 0]
read_db $path
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[5]}] getNet]
set flops {}
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    break
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    lappend flops $driver
    set net [[$driver findITerm SI] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set pin [$middle findITerm SE]
$pin disconnect
$pin connect [[$block findBTerm ch_valid] getNet]
write_db $path
