source [file join [file dirname [info script]] .. signoff checks kit.tcl]

read_db $::env(FINAL)/6_final.odb

# LOGIC NETLIST
# Standard cells and SRAMs only, for timing and simulation.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[is_physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PHYSICAL NETLIST
# Every placed cell, taps, fill and decaps included, with its supply pins, for LVS.
write_verilog -include_pwr_gnd $::env(PG_NETLIST)
