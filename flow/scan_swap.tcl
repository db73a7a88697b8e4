set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop becomes the SDFH of the same drive, with SE on scan_en. SI stays open until the chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* $name] } {
    continue
  }
  if { ![regexp {^DFFHQNx([0-9])_(.*)$} $name -> drive suffix] } {
    utl::error FLW 901 "[$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if { $twin == "NULL" } {
    utl::error FLW 902 "No SDFHx${drive}_$suffix for [$inst getName]"
  }

  # odb swaps only between masters with the same pins, so the flop is rebuilt under its own name.
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 903 "Scan swap: $swapped flops replaced by SDFH"

# CLOCK GATE TEST ENABLES
# Synthesis ties the SE pin of its own gates low. The tie goes once nothing is left on it. Gates
# whose SE comes from anything but a tie are left as they are (the RTL's coarse gates already have scan_en).
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tie ""
  if { $net != "NULL" } {
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
        set tie [$driver getInst]
      }
    }
  }
  if { $net != "NULL" && $tie == "" } {
    continue
  }
  if { $net != "NULL" } {
    $test_enable disconnect
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  incr gates
}
utl::info FLW 904 "Scan swap: $gates clock gates moved to scan_en"
