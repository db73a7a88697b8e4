source [file join [file dirname [info script]] kit.tcl]

if {[llength $argv] ni {3 4}} {
  error "usage: utilization.tcl START_ODB TARGET_PCT TOLERANCE_POINTS \[FINAL_ODB\]"
}
lassign $argv start_path target tolerance final_path
if {![string is double -strict $target] || ![string is double -strict $tolerance]} {
  error "target $target and tolerance $tolerance must be numbers"
}

# Cells and macros over the core. Taps, fill and decaps are left out, so the start and the
# final layout are measured alike.
proc utilization {path} {
  require_file $path
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  if {$core_area <= 0} {
    error "$path has no core area"
  }
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} {
      continue
    }
    set area [expr {$area + [$master getWidth] / $units * [$master getHeight] / $units}]
    incr cells
  }
  if {$cells == 0} {
    error "$path has no cells"
  }
  return [list [expr {100.0 * $area / $core_area}] $core_area $cells]
}

set failures {}

# START
lassign [utilization $start_path] start_pct start_core start_cells
figure utilization_core_um2 [format %.1f $start_core]
figure utilization_start_cells $start_cells
figure start_utilization_pct [format %.2f $start_pct]
if {abs($start_pct - $target) > $tolerance} {
  lappend failures [format "starting utilization %.2f%% is not within %s points of %s%%" $start_pct $tolerance $target]
}

# FINAL
if {$final_path ne ""} {
  lassign [utilization $final_path] final_pct final_core final_cells
  if {abs($final_core - $start_core) > 0.01} {
    lappend failures [format "the final core (%.1f um2) differs from the start (%.1f um2)" $final_core $start_core]
  }
  figure utilization_final_cells $final_cells
  figure final_utilization_pct [format %.2f $final_pct]
}

finish_check $failures
