# ODB is the database and PICTURE the PNG to write. The drawing runs inside gui::show, which needs
# QT_QPA_PLATFORM=offscreen on a machine without a display.
read_db $::env(ODB)
set block [ord::get_db_block]
set units {chw gram chain tail sel ring ctl}

# UNIT OF EVERY CELL
# Registers keep the name of their unit, but synthesis numbers the logic cells. A logic or buffer
# cell is therefore given the unit of the nearest named register it drives, found by walking back
# from the registers. Clock nets are not walked, so the clock tree keeps no unit.
set unit_of [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^u_([a-z]+)[./]} [$inst getName] -> unit] && $unit in $units} {
    dict set unit_of $inst $unit
    lappend pending $inst
  }
}
set named [llength $pending]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set inst [lindex $pending $index]
  set unit [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {![dict exists $unit_of $source] && ![[$source getMaster] isBlock]} {
        dict set unit_of $source $unit
        lappend pending $source
      }
    }
  }
}
puts "cells by unit: $named named, [expr {[dict size $unit_of] - $named}] by the registers they drive"

# SRAMS, PIN GROUPS AND UNIT CENTRES
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 10} {
  error "expected ten SRAMs, found [llength $srams]"
}

set die [$block getDieArea]
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict lappend spans west [expr {[$box yCenter] / double($dbu)}]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend spans east [expr {[$box yCenter] / double($dbu)}]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend spans north [expr {[$box xCenter] / double($dbu)}]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend spans south [expr {[$box xCenter] / double($dbu)}]
  } else {
    error "pin [$bterm getName] is on no edge"
  }
}
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

set centres [dict create]
foreach unit $units {
  dict set centres $unit {0.0 0.0 0}
}
dict for {inst unit} $unit_of {
  set box [$inst getBBox]
  lassign [dict get $centres $unit] x y count
  dict set centres $unit [list [expr {$x + [$box xMin] + [$box xMax]}] [expr {$y + [$box yMin] + [$box yMax]}] \
    [incr count]]
}

# DRAWING
# Highlight groups 0 to 6 colour the units and group 7 fills the SRAMs. A ruler along each edge
# spans its pins. Unit names go at the centre of their cells, moved down where two would overlap.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  dict for {inst unit} $unit_of {
    gui::highlight_inst [$inst getName] [lsearch $units $unit]
  }
  foreach inst $srams {
    gui::highlight_inst [$inst getName] 7
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 9 [string range [lindex [split [$inst getName] ./] 0] 2 end]
  }

  set placed {}
  dict for {unit centre} $centres {
    lassign $centre x y count
    set x [expr {$x / 2.0 / $count / $dbu}]
    set y [expr {$y / 2.0 / $count / $dbu}]
    foreach other $placed {
      if {abs($x - [lindex $other 0]) < 20 && abs($y - [lindex $other 1]) < 6} {
        set y [expr {[lindex $other 1] - 7}]
      }
    }
    lappend placed [list $x $y]
    add_label -position [list $x $y] -color white -size 14 $unit
  }

  foreach {edge text} {west chain_in north ch south "res, ring, scan, clocks, resets" east chain_out} {
    set along [dict get $spans $edge]
    set from [tcl::mathfunc::min {*}$along]
    set to [tcl::mathfunc::max {*}$along]
    set label "$text ([llength $along])"
    switch $edge {
      west {gui::add_ruler -6 $from -6 $to $label "" 0}
      east {gui::add_ruler [expr {$width + 6}] $from [expr {$width + 6}] $to $label "" 0}
      north {gui::add_ruler $from [expr {$height + 3}] $to [expr {$height + 3}] $label "" 0}
      south {gui::add_ruler $from -3 $to -3 $label "" 0}
    }
  }
  gui::clear_selections
  save_image -area [list -20 -10 [expr {$width + 20}] [expr {$height + 10}]] -width 520 $::env(PICTURE)
} false
