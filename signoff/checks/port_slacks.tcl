source [file join [file dirname [info script]] kit.tcl]

if {[llength $argv] != 4} {
  error "usage: port_slacks.tcl ODB SPEF SS|FF TABLE"
}
lassign $argv design_path spef_path corner table_path

load_design $design_path
load_corners $corner
puts "parasitics: [load_parasitics $spef_path]"
puts "clocks: [load_constraints constraints/func.sdc]"
set_cmd_units -time ps

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# REFERENCE REGISTERS
# The register that each clock's port budgets count from, with its late and early clock arrival.
set rows [list "corner\t$corner"]
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "the budgets of $clock have no reference register"
  }
  set pin [lindex $words $at+1]
  set vertex [lindex [$pin vertices] 0]
  set late [ps [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  set early [ps [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  lappend rows "reference\t$clock\t$late\t$early\t[get_full_name $pin]"
}

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each output under a port
# budget. The resets are bounded by set_max_delay instead and have no budget.
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst ""
    foreach end [sta::find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_path_delay] || [$end is_unconstrained]} {
        continue
      }
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      continue
    }
    lappend rows "slack\t$name\t$direction\t$side\t[ps [$worst slack]]\t[get_full_name [$worst pin]]"
    incr count
  }
}

figure port_slacks_${corner} $count
if {$count == 0} {
  finish_check [list "no port has a budgeted path"]
}
set table [open $table_path w]
puts $table [join $rows \n]
close $table
finish_check {}
