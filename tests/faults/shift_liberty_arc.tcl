# deliberate test bug: the setup time of chain_in_valid in the model is 50 ps short, which would hide
# a 50 ps setup miss at that port from the top.
set path [lindex $argv 0]
set file [open $path]
set lines [split [read $file] \n]
close $file

set pin ""
set type ""
set shifted 0
set output {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  if {$pin eq "chain_in_valid" && $type eq "setup_rising"
      && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line $head[format %.5f [expr {$value - 50.0}]]$tail
    incr shifted
  }
  lappend output $line
}
if {$shifted != 2} {
  error "found $shifted setup values of chain_in_valid in $path, expected 2"
}

set file [open $path w]
puts -nonewline $file [join $output \n]
close $file
