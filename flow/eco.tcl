# ECO STAGE, FIRST SESSION: STRUCTURAL REPAIRS AND ROUTING
# Reads the routed layout of the base variant with the sign-off parasitics of that layout, splits
# the clock leaves and data nets whose loads are over the slew limit, routes the changed nets again
# and writes the routed layout (6_1_route.odb) and its extracted parasitics. flow/eco_swap.tcl then
# repairs setup on that layout by Vt swaps, which need no routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIGN-OFF PARASITICS
# The SDC is read after them, because the port budgets take their reference pins from the
# clock arrivals.
foreach {corner spef} {slow SS fast FF} {
  log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)/$spef.spef
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(SUS_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The kit's clock-pin slew limit, held here at the slow corner.
set ::clock_slew_limit 60

proc slow_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $::clock_slew_limit } {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_state { label } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      puts [format "%s: %s %s worst slack %.1f ps at %s" $label $corner \
        [expr { $delay eq "max" ? "setup" : "hold" }] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  puts [format "%s: %d clock pins over %d ps, worst %.1f ps" $label [llength [slow_clock_pins]] \
    $::clock_slew_limit $worst]
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc signal_nets_of { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc signal_net_pins { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells by row, for the neighbour search
proc index_rows { block } {
  global rows
  array unset rows
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}

# Cells within three microns of a cell, in its own row and in the rows above and below, whose pin
# access the router may take again once the cell is placed. With the same row only, the release
# run's ECO route stopped at a flop's pin in the next row (DRT-1231).
proc neighbours { block inst } {
  global rows
  set box [$inst getBBox]
  set reach [expr { 3 * [$block getDbUnitsPerMicron] }]
  set height [expr { [$box yMax] - [$box yMin] }]
  set found {}
  foreach y [list [expr { [$box yMin] - $height }] [$box yMin] [$box yMax]] {
    if { ![info exists rows($y)] } {
      continue
    }
    foreach entry $rows($y) {
      lassign $entry x_min x_max other
      if { $other ne $inst && $x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach } {
        lappend found $other
      }
    }
  }
  return $found
}

proc destroy_wires { block names } {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

report_state "before"

log_cmd remove_fillers

# STARTING POINT
set start_nets [signal_net_pins $block]
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_location([$inst getName]) [$inst getLocation]
}
log_cmd global_route -start_incremental

# SPLITTING A NET
# A net whose far loads are over the slew limit is split in two: a copy of its driver, with the same
# inputs, takes the half of the loads along the net's longer axis that holds the last one, and each
# driver is placed at the middle of its own loads. Both halves keep one stage of delay from the
# driver's inputs, so a clock leaf keeps its insertion delay.
set split_index 0

proc middle { loads master } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [list \
    [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2 }]]
}

proc split_net { block name } {
  global split_index
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { $driver eq "" || [[$driver getMaster] isSequential] || [llength $loads] < 2 } {
    puts "Net $name is not split: it has no combinational driver or fewer than two loads."
    return {}
  }
  set master [$driver getMaster]
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -integer -index $axis $loads]
  set half [expr { [llength $loads] / 2 }]
  set kept [lrange $loads 0 [expr { $half - 1 }]]
  set moved [lrange $loads $half end]

  set copy [odb::dbInst_create $block $master "eco_split_$split_index"]
  set copy_net [odb::dbNet_create $block "eco_split_net_$split_index"]
  incr split_index
  $copy_net setSigType [$net getSigType]
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if { [$iterm isInputSignal] && $input_net ne "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
    }
  }
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $driver setLocation {*}[middle $kept $master]
  $copy setLocation {*}[middle $moved $master]
  $copy setPlacementStatus PLACED
  puts "Net $name ([llength $loads] loads, [$master getName]): [llength $moved] loads move to\
    [$copy getName] at [$copy getLocation], [$driver getName] moves to [$driver getLocation]"
  return [list [$driver getName] [$copy getName]]
}

# CLOCK SLEW LEFTOVERS
# Moving a leaf buffer to the middle of its sinks gained nothing in the release run (the legalizer
# found no room there), and the worst leaf spans 63 um with 24 sinks, so such a leaf is split.
set slow_leaves {}
foreach pin [slow_clock_pins] {
  dict incr slow_leaves [get_full_name [get_net -of_objects $pin]]
}
set clock_moves {}
dict for {name count} $slow_leaves {
  puts "Clock net $name: $count pins over $::clock_slew_limit ps."
  lappend clock_moves {*}[split_net $block $name]
}

# DATA SLEW LEFTOVERS
# The nets whose loads report_check_types names over the Liberty slew limit, with the sign-off
# parasitics, are split the same way. In the release layout that is one 60-load net that runs 66 um
# from its buffer.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
    dict incr slow_nets [get_full_name [get_net -of_objects [get_pin $pin]]]
  }
}
set data_moves {}
dict for {name count} $slow_nets {
  puts "Net $name: $count pins over the slew limit."
  lappend data_moves {*}[split_net $block $name]
}

# The resizer is not used here. With parasitics read from SPEF, this OpenROAD gives it no
# parasitics source (EST-0027), so it timed the changed nets with wire load models: in the release
# run it saw -2.9 ps where the sign-off parasitics gave -30.3 ps, and its repairs gained 11 ps.
# Setup is repaired after routing by flow/eco_swap.tcl, with parasitics extracted from the routes.
report_state "split, new nets unrouted"

# CHANGED CELLS
set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_master($name)] } {
    lappend new_cells $name
  } elseif { $start_master($name) ne [[$inst getMaster] getName] } {
    lappend resized_cells $name
  }
}
set removed_cells {}
foreach name [array names start_master] {
  if { [$block findInst $name] eq "NULL" } {
    lappend removed_cells $name
  }
}

# LEGALIZE THE CHANGED CELLS
# Unchanged cells are locked, so that only new, resized and moved cells are placed.
set movable [concat $new_cells $resized_cells $clock_moves $data_moves]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists start_location($name)] && $start_location($name) ne [$inst getLocation] } {
    lappend moved_cells $name
  }
}

index_rows $block
puts "ECO cells: [llength $new_cells] new, [llength $resized_cells] resized,\
  [llength $moved_cells] moved, [llength $removed_cells] removed"
foreach name [lsort $new_cells] {
  set inst [$block findInst $name]
  puts "  new      $name [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach name [lsort $resized_cells] {
  puts "  resized  $name $start_master($name) to [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $moved_cells] {
  puts "  moved    $name from $start_location($name) to [[$block findInst $name] getLocation]"
}
foreach name [lsort $removed_cells] {
  puts "  removed  $name $start_master($name)"
}

# NETS TO ROUTE AGAIN
# A net is rerouted when its pins changed, or when a cell on it was resized or moved. The router
# takes new access points for cells that gain a neighbour, and a wire that still ends on the old
# one stops it with DRT-1231, so the nets of the changed cells' row neighbours are rerouted too.
set touched {}
dict for {name pins} [signal_net_pins $block] {
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins } {
    dict set touched $name 1
  }
}
foreach name [concat $new_cells $resized_cells $moved_cells] {
  set inst [$block findInst $name]
  foreach net [signal_nets_of $inst] {
    dict set touched $net 1
  }
  foreach other [neighbours $block $inst] {
    foreach net [signal_nets_of $other] {
      dict set touched $net 1
    }
  }
}
puts "ECO nets rerouted: [dict size $touched]"
destroy_wires $block [dict keys $touched]
log_cmd global_route -end_incremental

# DETAILED ROUTE
# A pin that still has no access point is named by DRT-1231. The nets of its cell and of that
# cell's neighbours are then rerouted as well, at most three times.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { $attempt == 3 || [llength $pins] == 0 } {
    error $message
  }
  set nets {}
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      error "DRT-1231 names $pin, whose cell is not in the layout"
    }
    foreach cell [concat [list $inst] [neighbours $block $inst]] {
      lappend nets {*}[signal_nets_of $cell]
    }
  }
  set nets [lsort -unique $nets]
  puts "Detailed route attempt $attempt stopped at [expr { [llength $pins] / 2 }] pins without\
    access point, so [llength $nets] more nets are rerouted."
  log_cmd global_route -start_incremental
  destroy_wires $block $nets
  log_cmd global_route -end_incremental
}

# ANTENNAS
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

log_cmd write_db $::env(RESULTS_DIR)/6_1_route.odb

# EXTRACTION
# Extraction rewrites the wires of the database, and a layout written after it lost via end caps
# (17,979 V1 enclosure and 6,000 corner spacing errors at sign-off), so it runs only after the
# routed layout is written. The kit has one set of extraction rules, so both corners read the same
# SPEF. flow/eco_swap.tcl times the routed layout with it.
set spef $::env(RESULTS_DIR)/6_1_route.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef
}
report_state "after"
