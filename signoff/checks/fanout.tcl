source [file join [file dirname [info script]] kit.tcl]

set table_path [take_option -table]
if {[llength $argv] != 1} {
  error "usage: fanout.tcl ODB_OR_NETLIST \[-table FILE\]"
}
set limit 32
set reported 10

load_design [lindex $argv 0]
set block [ord::get_db_block]

# Real loads behind a net: the buffers and inverters on the way are walked through, and every
# other input pin, macro pin and output port counts once.
proc sinks {net} {
  set count 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater [$inst getMaster]]} {
        incr count
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $count
}

# Flops reached from a net through buffers and inverters alone.
proc next_flops {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# EXCLUDED REGISTERS
# Both flops of every sync2 synchronizer drive one flop or a reset register by design. Synthesis
# renames the second stage, so it is found as the flop behind the first. The unit reset registers
# of ctl (u_ctl.*_rst) drive reset trees that reach every register of a unit, which the flow
# buffers like a clock.
set excluded [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ctl\.[a-z_]+_rst\$} $name]} {
    dict set excluded $inst reset
  }
  if {![regexp {(^|\.)stage1_q} $name]} {
    continue
  }
  dict set excluded $inst synchronizer
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach second [next_flops [$iterm getNet]] {
        dict set excluded $second synchronizer
      }
    }
  }
}

# REGISTERS
set results {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[dict exists $excluded $inst]} {
    continue
  }
  set worst 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {max($worst, [sinks [$iterm getNet]])}]
    }
  }
  lappend results [list $worst [$inst getName] [$master getName]]
}
if {![llength $results]} {
  error "the design has no registers"
}

set results [lsort -integer -decreasing -index 0 $results]
puts [format "%-7s %-22s %s" sinks cell register]
foreach entry [lrange $results 0 [expr {$reported - 1}]] {
  lassign $entry count name cell
  puts [format "%-7d %-22s %s" $count $cell $name]
}
set over 0
foreach entry $results {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
figure fanout_registers [llength $results]
puts "excluded: [lsort [lmap inst [dict keys $excluded] {$inst getName}]]"
figure fanout_excluded [dict size $excluded]
figure fanout_max [lindex $results 0 0]
figure fanout_over_limit $over

set failures {}
if {$over} {
  lappend failures "$over registers drive more than $limit sinks, worst [lindex $results 0 1] with [lindex $results 0 0]"
}

# TABLE FILE
# Every counted register, then the excluded ones with the reason.
if {$table_path ne ""} {
  set lines [list "design: [lindex $argv 0]" "registers: [llength $results]" "limit: $limit" \
    "over_limit: $over" "excluded: [dict size $excluded]" "verdict: [verdict $failures]" ""]
  lappend lines [format "%-7s %-22s %s" sinks cell register]
  foreach entry $results {
    lassign $entry count name cell
    lappend lines [format "%-7d %-22s %s" $count $cell $name]
  }
  set held {}
  dict for {inst reason} $excluded {
    lappend held [list $reason [[$inst getMaster] getName] [$inst getName]]
  }
  lappend lines "" [format "%-12s %-22s %s" excluded cell register]
  foreach entry [lsort -index 2 $held] {
    lappend lines [format "%-12s %-22s %s" {*}$entry]
  }
  write_table $table_path $lines
}
finish_check $failures
