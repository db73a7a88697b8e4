source [file join [file dirname [info script]] .. signoff checks kit.tcl]

set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set work [file join [file dirname $liberty] work]
file mkdir $work
set raw_liberty [file join $work [file tail $liberty]]

# DESIGN
load_design $::env(FINAL)/6_final.odb
load_corners $corner
read_spef $::env(SPEF)

# CONSTRAINTS
# func.sdc is read without its driving cells, and its loads are held back until the model is
# written. write_timing_model would count the driving cell of the clock port into every arc. It sets
# loads aside, but a load that the timer has once seen stays in the reduced parasitics of the port
# nets, and every output table would count it twice. The port budgets are read before the clocks
# propagate, so they carry no reference pin and can be replaced below.
rename set_driving_cell sdc_set_driving_cell
set held_drives {}
proc set_driving_cell {args} {
  lappend ::held_drives $args
}
rename set_load sdc_set_load
set held_loads {}
proc set_load {args} {
  lappend ::held_loads $args
}
set ::clock_tree_built 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name sus_node_$corner -cell_name sus_node $raw_liberty

set file [open $raw_liberty]
set lines [split [read $file] \n]
close $file

# ARCS OF THE MODEL
# {pin {type clock ...}} for every timing group that write_timing_model wrote. A clock-tree group has
# no related pin and belongs to the clock of its own pin.
set arcs {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock $pin
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    continue
  }
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin $type $clock
  }
}

proc ps {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

# DRIVING CELLS
# The values are measured with the driving cells of func.sdc, as sign-off times the block: the slow
# edge of the clock port's driver slows the first clock buffer, by about 11 ps at SS. Measured with
# an ideal edge, as write_timing_model does, the clock-to-output arcs came out that much early
# against flat timing. The top adds its own driver's delay at each pin, so that delay is taken out
# of every value that starts at a port. The model thus holds the block at the port slews of
# func.sdc's driving cells; a top that drives a port with a sharper edge gets the block's paths from
# that port up to that much earlier than the model says.
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
foreach arguments $held_drives {
  set_driving_cell {*}$arguments
}

# The driver's delay into each input pin of the model, as a top computes it: flow/views_drive.tcl
# times the model just written, driven by the driving cells of func.sdc. In flat timing the same
# driver sees the port's wire inside the block as well; that wire's share stays in the arcs.
set drive_table [file join $work drive_$corner.tsv]
file delete $drive_table
exec env CORNER=$corner RAW_LIBERTY=$raw_liberty DRIVE_TABLE=$drive_table \
  sta -no_init -exit [file join [file dirname [info script]] views_drive.tcl] >@ stdout 2>@ stderr
set drives {}
set file [open $drive_table]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name edge side delay
  dict set drives $name $edge $side $delay
}
close $file
if {![dict size $drives]} {
  error "$drive_table holds no driver delays"
}

# The driver's delay into a port, for one edge at the port and one side; a clock's own port when a
# clock is named.
proc port_delay {name edge side {clock ""}} {
  if {$clock ne ""} {
    set name [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  }
  if {![dict exists $::drives $name $edge $side]} {
    error "no driver delay for port $name"
  }
  return [dict get $::drives $name $edge $side]
}

# The path end of least slack among the checks of one clock.
proc worst_end {clock args} {
  set worst ""
  foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[get_name [$end target_clk]] ne $clock || [$end is_path_delay]} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# SETUP AND HOLD WITH DERATES
# write_timing_model sets the derates aside while it measures. Every setup and hold value is measured
# again here with the 5% derates of func.sdc, as data delay against the clock latency of the register
# plus its check, from an input delay of 0 on the port's own clock.
set margins {}
dict for {pin groups} $arcs {
  foreach {type clock} $groups {
    if {$type eq "setup_rising"} {
      set_input_delay 0 -clock $clock [get_ports $pin]
    }
  }
}
dict for {pin groups} $arcs {
  foreach {type clock} $groups {
    if {$type ni {setup_rising hold_rising}} {
      continue
    }
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    foreach edge {rise fall} {
      set end [worst_end $clock -${edge}_from [get_ports $pin] -path_delay $side]
      if {$end eq ""} {
        continue
      }
      set capture [expr {$side eq "max" ? "min" : "max"}]
      set data [expr {[$end data_arrival_time] - [port_delay $pin $edge $side]}]
      set latency [expr {[$end target_clk_delay] - [port_delay {} rise $capture $clock]}]
      if {$side eq "max"} {
        set margin [expr {$data - $latency + [$end margin]}]
      } else {
        set margin [expr {$latency - $data + [$end margin]}]
      }
      dict set margins $pin $type $edge [ps $margin]
    }
  }
}

# CLOCK TO OUTPUT WITH DERATES
# The held loads go on now, and the parasitics are read again so that the port nets see them. A
# Liberty arc holds one delay table. The slow view takes the late arrivals at the port, for setup at
# the top, and the fast view the early ones, for hold at the top.
rename set_load {}
rename sdc_set_load set_load
foreach arguments $held_loads {
  set_load {*}$arguments
}
read_spef $::env(SPEF)

set output_side [dict get {SS max FF min} $corner]
set arrivals {}
dict for {pin groups} $arcs {
  foreach {type clock} $groups {
    if {$type ne "rising_edge"} {
      continue
    }
    foreach edge {rise fall} {
      set end [worst_end $clock -${edge}_to [get_ports $pin] -path_delay $output_side]
      if {$end eq ""} {
        error "no path from $clock to $pin"
      }
      dict set arrivals $pin $edge \
        [ps [expr {[$end data_arrival_time] - [port_delay {} rise $output_side $clock]}]]
    }
  }
}

# CLOCK TREE WITH DERATES
# The earliest and the latest arrival of each clock edge at its registers and SRAMs.
set tree {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
          continue
        }
        set latency [ps [expr {[$path arrival] - [$clock time $edge] \
          - [port_delay {} $edge $side $name]}]]
        if {![dict exists $tree $name $edge $side]
            || ($side eq "min" && $latency < [dict get $tree $name $edge $side])
            || ($side eq "max" && $latency > [dict get $tree $name $edge $side])} {
          dict set tree $name $edge $side $latency
        }
      }
    }
  }
}

# REWRITE
# Every timing group comes back with the measured values. An output table keeps the slope that
# write_timing_model gave it and is moved to the measured arrival at the port's load of func.sdc. That
# point is the pin's own capacitance plus the port load, as the top will count it.
proc table_at {index values load} {
  set points [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  set last [expr {[llength $points] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $points $i+1]} {
      break
    }
  }
  lassign [lrange $points $i $i+1] x0 x1
  lassign [lrange $delays $i $i+1] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc shifted_values {values shift} {
  set shifted {}
  foreach value [split [string map {" " ""} $values] ,] {
    lappend shifted [format %.5f [expr {$value + $shift}]]
  }
  return [join $shifted ,]
}

# The values of one table, from its measured figures.
proc measured {type pin clock edge index values load} {
  global margins arrivals tree notes
  switch $type {
    setup_rising - hold_rising {
      if {![dict exists $margins $pin $type $edge]} {
        dict set notes $pin "$type left as write_timing_model gave it"
        return $values
      }
      return [dict get $margins $pin $type $edge]
    }
    rising_edge {
      set port_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]
      set at [table_at $index $values [expr {$load + $port_load}]]
      return [shifted_values $values [expr {[dict get $arrivals $pin $edge] - $at}]]
    }
    min_clock_tree_path {
      return [dict get $tree $clock $edge min]
    }
    max_clock_tree_path {
      return [dict get $tree $clock $edge max]
    }
  }
  error "no measured values for $type at $pin"
}

proc rewrite_group {pin load group} {
  set clock $pin
  foreach line $group {
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
  }
  set written {}
  set edge ""
  set index ""
  foreach line $group {
    regexp {^\s*(?:cell_)?(rise|fall)(?:_constraint)?\(} $line -> edge
    if {[regexp {_transition\(} $line]} {
      set edge ""
    }
    regexp {^\s*index_1\("([^"]+)"\)} $line -> index
    if {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set line $head[measured $type $pin $clock $edge $index $values $load]$tail
    }
    lappend written $line
  }
  return $written
}

set notes {}
set output [list "/* Written by make views (flow/views_liberty.tcl) from the final layout at $corner. */"]
set group {}
set depth 0
set supply ""
foreach line $lines {
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth == 0} {
      lappend output {*}[rewrite_group $pin $load $group]
    }
    continue
  }
  if {$supply ne ""} {
    if {[regexp {^\s*\}} $line]} {
      lappend output "$indent  pg_type : [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}];"
      lappend output "$indent  voltage_name : \"$supply\";"
      lappend output $line
      set supply ""
    }
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  # The supply ports come out as signal inputs.
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{} $line -> indent supply]} {
    lappend output "${indent}pg_pin(\"$supply\") \{"
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> load
  # write_timing_model ends the area attribute without a semicolon.
  if {[regexp {^(\s*area\s*:\s*[0-9.]+)\s*$} $line -> area]} {
    set line "$area ;"
  }
  lappend output $line
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
    lappend output "  voltage_map (VDD, $voltage);"
    lappend output "  voltage_map (VSS, 0);"
  }
}

dict for {pin note} $notes {
  puts "note: $pin: $note"
}
set file [open $liberty w]
puts -nonewline $file [join $output \n]
close $file
