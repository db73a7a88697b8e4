source [file join [file dirname [info script]] kit.tcl]

set script_path [info script]
set corner [take_option -corner]
if {[llength $argv] ni {3 4}} {
  error "usage: power_idle.tcl ODB STEADY_VCD IDLE_VCD \[SPEF\]"
}
lassign $argv design_path steady_path idle_path spef_path
set limit_pct 15.0
set corners {SS TT}
set annotated_min_pct 95.0
set scope power_trace_top/bench/dut

foreach path [list $steady_path $idle_path] {
  if {![file isfile $path]} {
    error "missing activity file $path, which power_trace.py writes from the workload run"
  }
}

# Standard-cell power of one window: the design's total less macros and pads, in mW.
proc window_power {name path corner} {
  global scope annotated_min_pct
  sta::redirect_string_begin
  read_vcd -scope $scope $path
  report_activity_annotation
  set report [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $report -> annotated] || ![regexp {unannotated\s+(\d+)} $report -> unannotated]} {
    error "no activity annotation read from $path"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  figure power_${name}_annotated_pct_$corner [format %.1f $share]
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
  figure power_${name}_cells_mw_$corner [format %.3f $cells]
  figure power_${name}_macros_mw_$corner [format %.3f [expr {1000.0 * $macro}]]
  return $cells
}

# ONE CORNER
# A session with -corner prints that corner's figures and leaves the verdict to the session that
# started it.
if {$corner ne ""} {
  if {$corner ni $corners} {
    error "corner $corner is not one of $corners"
  }
  load_design $design_path
  load_corners $corner
  puts "parasitics: [load_parasitics $spef_path]"
  set clocks [load_constraints constraints/func.sdc]
  puts "clocks: $clocks"
  set steady [window_power full_load $steady_path $corner]
  set idle [window_power idle $idle_path $corner]
  if {$steady <= 0} {
    error "the full-load window gives no standard-cell power"
  }
  figure power_idle_ratio_pct_$corner [format %.2f [expr {100.0 * $idle / $steady}]]

  # The clock tree carries most of the idle power, so a database without one gives no verdict.
  if {$clocks ne "propagated"} {
    error "the database has no clock tree, so the figures leave out its power"
  }
  return
}

# EACH CORNER
# Each corner is loaded in an openroad session of its own, as for power_report.tcl, because
# load_parasitics reads the SPEF once and for no corner in particular.
set failures {}
foreach corner $corners {
  catch {exec [file join [file dirname $script_path] run_tcl.sh] openroad $script_path {*}$argv \
    -corner $corner 2>@1} output
  foreach line [split $output \n] {
    if {[regexp {^CHECK FAIL [^:]*: (.*)$} $line -> reason]} {
      lappend failures "$reason ($corner)"
    } elseif {![string match "CHECK *" $line] && $line ne "child process exited abnormally"} {
      puts $line
    }
  }
  if {![regexp -line "^FIGURE power_idle_ratio_pct_$corner (\\S+)$" $output -> ratio]} {
    lappend failures "the session at $corner gave no idle ratio"
    continue
  }
  if {$ratio > $limit_pct} {
    lappend failures [format "idle power at %s is %.2f%% of full load, more than %.0f%%" $corner $ratio $limit_pct]
  }
}
finish_check $failures
