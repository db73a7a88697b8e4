source [file join [file dirname [info script]] kit.tcl]

set table_path [take_option -table]
if {[llength $argv] != 5 || $table_path eq ""} {
  error "usage: power_report.tcl ODB STEADY_VCD IDLE_VCD SPEF TT|SS -table FILE"
}
lassign $argv design_path steady_path idle_path spef_path corner
set annotated_min_pct 95.0
set scope power_trace_top/bench/dut

if {$corner ni {TT SS}} {
  error "corner $corner is neither TT nor SS"
}
foreach path [list $steady_path $idle_path] {
  if {![file isfile $path]} {
    error "missing activity file $path, which power_trace.py writes from the workload run"
  }
}

load_design $design_path
load_corners $corner
set parasitics [load_parasitics $spef_path]
puts "parasitics: $parasitics"
set clocks [load_constraints constraints/func.sdc]
puts "clocks: $clocks"
if {$clocks ne "propagated"} {
  error "the database has no clock tree, so the figures would leave out its power"
}

# One window's power by group, in mW: logic, registers, clock tree, SRAMs, standard-cell leakage.
proc window_power {name path} {
  global scope annotated_min_pct
  sta::redirect_string_begin
  read_vcd -scope $scope $path
  report_activity_annotation
  set report [sta::redirect_string_end]
  # A second read_vcd keeps the activity of the first on every pin that it leaves out, so the share
  # counts the pins that this file annotated, not the annotation in force.
  if {![regexp {Annotated (\d+) pin activities} $report -> annotated] || ![regexp {vcd\s+(\d+)} $report -> in_force]
      || ![regexp {unannotated\s+(\d+)} $report -> unannotated]} {
    error "no activity annotation read from $path"
  }
  set share [expr {100.0 * $annotated / max(1, $in_force + $unannotated)}]
  figure power_${name}_annotated_pct [format %.1f $share]
  if {$share < $annotated_min_pct} {
    error [format "only %.1f%% of the pins take their activity from %s" $share $path]
  }

  # Groups of four (internal, switching, leakage, total): design, sequential, combinational,
  # clock, macro and pad.
  set groups [lmap value [sta::design_power [sta::cmd_scene]] {expr {1000.0 * $value}}]
  set registers [lindex $groups 7]
  set logic [lindex $groups 11]
  set clock_tree [lindex $groups 15]
  set srams [lindex $groups 19]
  set leakage [expr {[lindex $groups 6] + [lindex $groups 10] + [lindex $groups 14]}]
  return [list $share $logic $registers $clock_tree $srams $leakage]
}

set windows [dict create]
dict set windows full_load [window_power full_load $steady_path]
dict set windows idle [window_power idle $idle_path]

# POWER TABLE
# The SRAM models have a typical view only, so SRAM figures are given at TT alone and marked as
# estimates.
set header [format "%-10s %9s %12s %13s %15s %15s %12s %9s" window logic_mw registers_mw \
  clock_tree_mw std_cells_mw std_leakage_mw srams_est_mw total_mw]
set rows [list $header]
set cells [dict create]
dict for {name figures} $windows {
  lassign $figures share logic registers clock_tree srams leakage
  set standard [expr {$logic + $registers + $clock_tree}]
  dict set cells $name $standard
  if {$corner eq "TT"} {
    set sram_column [format %.3f $srams]
    set total_column [format %.3f [expr {$standard + $srams}]]
  } else {
    set sram_column -
    set total_column -
  }
  lappend rows [format "%-10s %9.3f %12.3f %13.3f %15.3f %15.3f %12s %9s" $name $logic $registers \
    $clock_tree $standard $leakage $sram_column $total_column]
  figure power_${corner}_${name}_std_cells_mw [format %.3f $standard]
  figure power_${corner}_${name}_clock_tree_mw [format %.3f $clock_tree]
  if {$corner eq "TT"} {
    figure power_${corner}_${name}_srams_mw [format %.3f $srams]
  }
}
if {[dict get $cells full_load] <= 0} {
  error "the full-load window gives no standard-cell power"
}
set idle_share [expr {100.0 * [dict get $cells idle] / [dict get $cells full_load]}]
figure power_${corner}_idle_share_pct [format %.2f $idle_share]

set lines [list "design: $design_path" "parasitics: $parasitics $spef_path" "corner: $corner" \
  "mode: func" "clocks: $clocks" \
  [format "activity: full_load %s (%.1f%% of pins annotated), idle %s (%.1f%%)" \
    $steady_path [lindex [dict get $windows full_load] 0] $idle_path [lindex [dict get $windows idle] 0]] \
  [format "idle_share_pct: %.2f" $idle_share] ""]
lappend lines {*}$rows
write_table $table_path $lines
finish_check {}
