source [file join [file dirname [info script]] kit.tcl]

if {[llength $argv] ni {1 2}} {
  error "usage: clock_tree.tcl ODB \[SPEF\]"
}
lassign $argv design_path spef_path
set corners {SS FF}
set clocks {clk ring_clk}

# CLOCK-PATH SLEW LIMIT
# No SDC of the project limits the slew on clock paths. One that starts to must come with a slew
# check at every pin of the tree, so it stops this script until then.
foreach sdc [glob -nocomplain constraints/*.sdc] {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp {set_max_transition[^\n]*-clock_path} $text]} {
    error "$sdc sets a clock-path slew limit, which this script does not measure yet"
  }
}
puts "clock-path slew: no limit in constraints/*.sdc"

load_design $design_path
set failures {}
foreach clock $clocks {
  if {![clock_tree_built $clock]} {
    lappend failures "$clock has no clock tree"
  }
}
if {[llength $failures]} {
  finish_check $failures
}

load_corners $corners
puts "parasitics: [load_parasitics $spef_path]"
puts "clocks: [load_constraints constraints/func.sdc]"

# LATENCY AND SKEW
# Rising edges at the register and macro clock pins, from the report of each corner.
set pattern {rise -> rise\s+min\s+max\s+\S+\s+\S+\s+source latency\s+\S+\s+network latency \S+\s+}
append pattern {\S+\s+network latency \S+\s+-+\s+(\S+)\s+(\S+)\s+latency\s+(\S+)\s+skew}
foreach corner $corners {
  foreach clock $clocks {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    set report [sta::redirect_string_end]
    if {![regexp $pattern $report -> latency_min latency_max skew]} {
      puts $report
      error "the latency report of $clock at $corner has no rise figures"
    }
    set name [string tolower ${clock}_$corner]
    figure ${name}_insertion_min_ps $latency_min
    figure ${name}_insertion_max_ps $latency_max
    figure ${name}_skew_ps $skew
  }
}
finish_check $failures
