# OpenSTA alone names this command suppress_msg.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source [file join [file dirname [info script]] kit.tcl]

if {[llength $argv] != 2} {
  error "usage: liberty_harness.tcl LIBERTY TABLE"
}
lassign $argv liberty_path table_path
# The models are measured with sign-off's driving cells, and the driver's delay into each lumped pin
# is taken out of their values, so a model agrees with flat timing up to the interpolation of its
# output tables: within 0.01 ps on the release layout. Measured with an ideal edge, as before, the
# clock-to-output arcs were up to 11 ps early.
set tolerance_ps 2.0

# FLAT TIMING
require_file $table_path
set file [open $table_path]
set flat {}
set directions {}
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    corner {
      set corner [lindex $fields 1]
    }
    reference {
      lassign $fields - clock late early
      set reference($clock,max) $late
      set reference($clock,min) $early
    }
    slack {
      lassign $fields - port direction side slack
      dict set flat $port $side $slack
      dict set directions $port $direction
    }
    default {
      error "unreadable line in $table_path: $line"
    }
  }
}
close $file
if {![info exists corner] || ![dict size $flat]} {
  error "$table_path holds no port slacks"
}

# HARNESS
# One instance of the model, each port wired to a harness port of the same name.
load_corners $corner
require_file $liberty_path
read_liberty $liberty_path
set cell [get_lib_cells -quiet */sus_node]
if {[llength $cell] != 1} {
  error "$liberty_path has no cell sus_node"
}
link_model_wrapper [lindex $cell 0] sus_node_harness [file join [file dirname $table_path] harness_$corner.v]

# BUDGETS
# func.sdc drives the ports as sign-off does, but its budgets count from a register near the mean
# clock arrival, which the model cannot show. Each input and output delay is therefore moved by that
# register's flat arrival, the late one for -max and the early one for -min, as sign-off times a
# reference pin.
proc shifted {sign arguments} {
  set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
  set moved 0
  foreach side {max min} {
    set at [lsearch $arguments -$side]
    if {$at >= 0} {
      lset arguments $at+1 [expr {[lindex $arguments $at+1] + $sign * $::reference($clock,$side)}]
      incr moved
    }
  }
  if {!$moved} {
    error "a port budget of $clock has neither -max nor -min"
  }
  return $arguments
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  sdc_set_input_delay {*}[shifted 1 $args]
}
proc set_output_delay {args} {
  sdc_set_output_delay {*}[shifted -1 $args]
}
read_sdc constraints/func.sdc
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# The model carries the block's own 5% derates, so the harness takes its arcs as they stand.
set_timing_derate -early -cell_delay 1.0 $cell
set_timing_derate -late -cell_delay 1.0 $cell

# COMPARISON
# Setup and hold at the inputs are judged at both corners. Clock-to-output arcs hold the late times
# in the slow view and the early ones in the fast view, so outputs are judged for setup at SS and for
# hold at FF, and the other side is only reported.
set judged_output_side [dict get {SS max FF min} $corner]
set failures {}
set rows {}
set worst_judged 0.0
set worst_other 0.0
dict for {port sides} $flat {
  set direction [dict get $directions $port]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  dict for {side flat_slack} $sides {
    set worst ""
    foreach end [sta::find_timing_paths $through [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_path_delay] || [$end is_unconstrained]} {
        continue
      }
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
    if {$worst eq ""} {
      lappend failures "the model times no $side path at $port"
      continue
    }
    set model_slack [format %.2f [sta::time_sta_ui $worst]]
    set difference [format %.2f [expr {$model_slack - $flat_slack}]]
    set judged [expr {$direction eq "input" || $side eq $judged_output_side}]
    lappend rows [list [expr {abs($difference)}] $port $side $flat_slack $model_slack $difference $judged]
    if {$judged} {
      set worst_judged [expr {max($worst_judged, abs($difference))}]
    } else {
      set worst_other [expr {max($worst_other, abs($difference))}]
    }
  }
}

# The ten largest differences that are judged, then the five largest of the other side.
puts [format "%-22s %-5s %10s %10s %10s %s" port check flat_ps model_ps diff_ps judged]
foreach judged {1 0} count {10 5} {
  set shown 0
  foreach row [lsort -real -decreasing -index 0 $rows] {
    if {[lindex $row end] != $judged || [incr shown] > $count} {
      continue
    }
    lassign $row - port side flat_slack model_slack difference
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "%-22s %-5s %10.2f %10.2f %10.2f %s" $port $check $flat_slack $model_slack $difference [expr {$judged ? "yes" : "no"}]]
  }
}
set judged_count 0
foreach row $rows {
  lassign $row size port side - - difference judged
  if {$judged && $size > $tolerance_ps} {
    lappend failures "$port [expr {$side eq "max" ? "setup" : "hold"}] differs from flat timing by $difference ps"
  }
  incr judged_count $judged
}
set other_check [expr {$judged_output_side eq "max" ? "hold" : "setup"}]
puts "note: output $other_check at $corner is not judged, its worst difference is [format %.2f $worst_other] ps"
figure views_${corner}_judged_slacks $judged_count
figure views_${corner}_worst_difference_ps [format %.2f $worst_judged]
figure views_${corner}_output_${other_check}_difference_ps [format %.2f $worst_other]
if {[llength $failures] > 5} {
  set failures [concat [lrange $failures 0 4] [list "[expr {[llength $failures] - 5}] more, all more than $tolerance_ps ps"]]
}
finish_check $failures
