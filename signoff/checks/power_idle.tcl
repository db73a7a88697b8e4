source [file join [file dirname [info script]] kit.tcl]

if {[llength $argv] ni {3 4}} {
  error "usage: power_idle.tcl ODB STEADY_VCD IDLE_VCD \[SPEF\]"
}
lassign $argv design_path steady_path idle_path spef_path
set limit_pct 15.0
set annotated_min_pct 95.0
set scope power_trace_top/bench/dut

foreach path [list $steady_path $idle_path] {
  if {![file isfile $path]} {
    error "missing activity file $path, which power_trace.py writes from the workload run"
  }
}

load_design $design_path
load_corners TT
puts "parasitics: [load_parasitics $spef_path]"
set clocks [load_constraints constraints/func.sdc]
puts "clocks: $clocks"

# Standard-cell power of one window: the design's total less macros and pads, in mW.
proc window_power {name path} {
  global scope annotated_min_pct
  sta::redirect_string_begin
  read_vcd -scope $scope $path
  report_activity_annotation
  set report [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $report -> annotated] || ![regexp {unannotated\s+(\d+)} $report -> unannotated]} {
    error "no activity annotation read from $path"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  figure power_${name}_annotated_pct [format %.1f $share]
  if {$share < $annotated_min_pct} {
    error [format "only %.1f%% of the pins take their activity from %s" $share $path]
  }
  # Groups of four (internal, switching, leakage, total): design, sequential, combinational,
  # clock, macro and pad.
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  set cells [expr {1000.0 * ($total - $macro - $pad)}]
  figure power_${name}_cells_mw [format %.3f $cells]
  figure power_${name}_macros_mw [format %.3f [expr {1000.0 * $macro}]]
  return $cells
}

set steady [window_power full_load $steady_path]
set idle [window_power idle $idle_path]
if {$steady <= 0} {
  error "the full-load window gives no standard-cell power"
}
set ratio [expr {100.0 * $idle / $steady}]
figure power_idle_ratio_pct [format %.2f $ratio]

# The clock tree carries most of the idle power, so a database without one gives no verdict.
set failures {}
if {$clocks ne "propagated"} {
  lappend failures "the database has no clock tree, so the figures leave out its power"
}
if {$ratio > $limit_pct} {
  lappend failures [format "idle power is %.2f%% of full load, more than %.0f%%" $ratio $limit_pct]
}
finish_check $failures
