source [file join [file dirname [info script]] kit.tcl]

set table_path [take_option -table]
if {[llength $argv] ni {1 2}} {
  error "usage: stage_slack.tcl ODB_OR_NETLIST \[SPEF\] \[-table FILE\]"
}
lassign $argv design_path spef_path
set spread_limit_ps 120.0

load_design $design_path
load_corners SS
set parasitics [load_parasitics $spef_path]
puts "parasitics: $parasitics"
set clocks [load_constraints constraints/func.sdc]
puts "clocks: $clocks"

# STAGE ENDPOINTS
# The D pin of every register named sel_s<stage>_, whatever unit it sits in.
set stages [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {(?:^|\.)sel_s([0-9]+)_[^/]*/D$} $name -> stage]} {
    dict lappend stages [scan $stage %d] $pin
  }
}
if {![dict size $stages]} {
  error "no register is named sel_s<stage>_"
}

# The RTL names the last stage, so a last stage that lost its names is missed too.
set last [tcl::mathfunc::max {*}[dict keys $stages]]
foreach source [glob -nocomplain rtl/*.sv] {
  set file [open $source]
  foreach {match stage} [regexp -all -inline {\msel_s([0-9]+)_} [read $file]] {
    set last [expr {max($last, [scan $stage %d])}]
  }
  close $file
}

# WORST SLACK BY STAGE
set failures {}
set worst_by_stage {}
set rows [list [format "%-6s %-10s %-12s %s" stage endpoints slack_ps endpoint]]
puts [lindex $rows 0]
for {set stage 1} {$stage <= $last} {incr stage} {
  if {![dict exists $stages $stage]} {
    lappend failures "stage $stage has no endpoint"
    lappend rows [format "%-6d %-10d %-12s %s" $stage 0 - "(no register named sel_s${stage}_)"]
    continue
  }
  set worst ""
  set worst_pin ""
  foreach pin [dict get $stages $stage] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e29} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set count [llength [dict get $stages $stage]]
  if {$worst eq ""} {
    lappend failures "stage $stage has no constrained endpoint"
    lappend rows [format "%-6d %-10d %-12s %s" $stage $count - "(no constrained endpoint)"]
    continue
  }
  lappend rows [format "%-6d %-10d %-12.1f %s" $stage $count $worst $worst_pin]
  puts [lindex $rows end]
  figure stage_slack_s${stage}_ps [format %.1f $worst]
  lappend worst_by_stage $worst
}

if {[llength $worst_by_stage]} {
  set spread [expr {[tcl::mathfunc::max {*}$worst_by_stage] - [tcl::mathfunc::min {*}$worst_by_stage]}]
  figure stage_count $last
  figure stage_slack_worst_ps [format %.1f [tcl::mathfunc::min {*}$worst_by_stage]]
  figure stage_slack_spread_ps [format %.1f $spread]
  if {$spread > $spread_limit_ps} {
    lappend failures [format "the stage slacks spread over %.1f ps, more than %.0f ps" $spread $spread_limit_ps]
  }
}

# TABLE FILE
if {$table_path ne ""} {
  set lines [list "design: $design_path" "parasitics: $parasitics $spef_path" "corner: SS" \
    "mode: func" "clocks: $clocks"]
  if {[llength $worst_by_stage]} {
    lappend lines [format "spread_ps: %.1f" $spread] [format "spread_limit_ps: %.0f" $spread_limit_ps]
  }
  lappend lines "verdict: [verdict $failures]" "" {*}$rows
  write_table $table_path $lines
}
finish_check $failures
