# DRIVER DELAYS AT THE MODEL'S PINS
# Run by flow/views_liberty.tcl in OpenSTA, on the model that write_timing_model wrote. One instance
# of the model is driven at its inputs by the driving cells of func.sdc, as a top reads it, and the
# arrival at each input pin of the model is written out: the driver's delay into the pin's lumped
# capacitance, which a top adds in front of every arc that starts at that pin. The arrivals are in
# seconds, from the clock edge at a clock's own port and from an input delay of 0 elsewhere.
# Usage: sta -no_init -exit views_drive.tcl, with CORNER, RAW_LIBERTY and DRIVE_TABLE set.
# OpenSTA alone names this command suppress_msg.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source [file join [file dirname [info script]] .. signoff checks kit.tcl]

load_corners $::env(CORNER)
read_liberty $::env(RAW_LIBERTY)
set cell [lindex [get_lib_cells */sus_node] 0]

# An instance of the model, each port wired to a top port of the same name.
link_model_wrapper $cell sus_node_top [file rootname $::env(DRIVE_TABLE)].v

# func.sdc gives the clocks, driving cells and derates; its port budgets are left out, and every
# data input gets an input delay of 0 instead.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc constraints/func.sdc
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs
set_propagated_clock [all_clocks]

# A search of every path finds the arrivals. A pin held constant by case analysis has none, and is
# left out of the table.
sta::find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1
set file [open $::env(DRIVE_TABLE) w]
set pins [[sta::find_instance u_node] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::pin_direction $pin] ne "input"} {
    continue
  }
  set name [string range [get_full_name $pin] [string length u_node/] end]
  foreach edge {rise fall} {
    set start 0.0
    if {[dict exists $clock_ports $name]} {
      set start [[get_clocks [dict get $clock_ports $name]] time $edge]
    }
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
      if {$path eq "NULL"} {
        puts "note: no arrival at the model's pin $name, $edge $side"
        continue
      }
      puts $file [join [list $name $edge $side [expr {[$path arrival] - $start}]] \t]
    }
  }
}
$pins finish
close $file
