# KIT FILES
if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_flavours {L R SL}
set kit_srams {fakeram_256x64 fakeram7_256x32}

proc kit_libraries {corner} {
  global kit_dir kit_flavours kit_srams
  set files {}
  foreach flavour $kit_flavours {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  # The SRAM models have only a typical view, which stands in at every corner.
  foreach sram $kit_srams {
    lappend files $kit_dir/lib/NLDM/$sram.lib
  }
  return $files
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
}

# DESIGN
# A database is read as it is. A netlist is linked against the kit's LEF views.
proc load_design {path} {
  global kit_dir kit_flavours kit_srams
  require_file $path
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  # The sites repeat in every flavour's LEF, and a netlist read without Liberty warns for each cell.
  suppress_message ODB 227
  suppress_message ODB 394
  suppress_message ORD 2011
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $kit_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram $kit_srams {
    read_lef $kit_dir/lef/$sram.lef
  }
  read_verilog $path
  link_design sus_node
}

proc load_corners {corners} {
  # The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips. Some
  # FF and SS views of the XOR, XNOR and half-adder cells split their arcs differently, and the
  # SRAM view is read once for both corners.
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  if {[llength $corners] == 1} {
    foreach file [kit_libraries [lindex $corners 0]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# PARASITICS
# Extracted parasitics come as a SPEF file. Without one they are estimated from placement, and a
# netlist is timed without wires.
proc load_parasitics {spef} {
  global kit_dir
  if {$spef ne ""} {
    require_file $spef
    read_spef $spef
    return extracted
  }
  set block [ord::get_db_block]
  if {[[$block getCoreArea] dx] == 0} {
    return none
  }
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
  return estimated
}

# CLOCK TREE
# A tree is taken as built when every load of the clock port is a buffer or an inverter.
proc clock_tree_built {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set loads 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_repeater [[$iterm getInst] getMaster]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# CONSTRAINTS
# The SDC ties port budgets to the mean clock arrival, which needs the tree flag before it is read.
proc load_constraints {sdc} {
  require_file $sdc
  set built [expr {[clock_tree_built clk] && [clock_tree_built ring_clk]}]
  set ::clock_tree_built $built
  read_sdc $sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  return [expr {$built ? "propagated" : "ideal"}]
}

# CELL CLASSES
proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNATIE ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match TAPCELL* [$master getName]]}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# OPTIONS
# An option is taken out of argv with its value, so the positional arguments keep their places.
proc take_option {option} {
  global argv
  set index [lsearch -exact $argv $option]
  if {$index < 0} {
    return ""
  }
  set value [lindex $argv [expr {$index + 1}]]
  if {$value eq ""} {
    error "$option needs a value"
  }
  set argv [lreplace $argv $index [expr {$index + 1}]]
  return $value
}

# MODEL WRAPPER
# Reads a netlist around one instance u_node of a Liberty model's cell, each port wired to a top port
# of the same name, and links it as the module top. Used with OpenSTA alone.
proc link_model_wrapper {cell top path} {
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set file [open $path w]
  puts $file "module $top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  [get_name $cell] u_node ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  read_verilog $path
  link_design $top
}

# TABLE FILES
proc write_table {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

proc verdict {failures} {
  if {[llength $failures]} {
    return "fail: [join $failures {, }]"
  }
  return pass
}

# RESULT LINES
proc figure {name value} {
  puts "FIGURE $name $value"
}

proc finish_check {failures} {
  global check_name
  if {[llength $failures]} {
    puts "CHECK FAIL $check_name: [join $failures {, }]"
    error "check failed"
  }
  puts "CHECK PASS $check_name"
}
