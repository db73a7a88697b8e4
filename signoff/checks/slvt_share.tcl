source [file join [file dirname [info script]] kit.tcl]

if {[llength $argv] != 1} {
  error "usage: slvt_share.tcl ODB_OR_NETLIST"
}
set limit_pct 35.0

load_design [lindex $argv 0]

# Standard cells with a logic function. Macros, taps, fill and decaps are left out.
set cells 0
set slvt 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {![regexp {_ASAP7_75t_[LR]$} [$master getName]]} {
    lappend unknown [$master getName]
  }
}
if {$cells == 0} {
  error "the design has no standard cells"
}
if {[llength $unknown]} {
  error "cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
}

set share [expr {100.0 * $slvt / $cells}]
figure slvt_standard_cells $cells
figure slvt_cells $slvt
figure slvt_share_pct [format %.2f $share]

set failures {}
if {$share > $limit_pct} {
  lappend failures [format "SLVT share %.2f%% is over %.0f%%" $share $limit_pct]
}
finish_check $failures
