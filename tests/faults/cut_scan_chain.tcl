# deliberate test bug: the scan input of the middle flop of chain 5 is moved onto scan_en, which
# cuts the chain in two.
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
set pin [$middle findITerm SI]
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]
write_db $path
