# ABSTRACT
# write_abstract_lef gives the outline, the signal pins on M4 and M5 and the supply pins on M9, but
# its obstructions follow every shape on every layer, implants included. They are replaced below.
read_db $::env(FINAL)/6_final.odb
set abstract [file join [file dirname $::env(LEF)] work [file tail $::env(LEF)]]
file mkdir [file dirname $abstract]
write_abstract_lef $abstract

set file [open $abstract]
set lines [split [string trimright [read $file]] \n]
close $file

# PINS
# Every signal pin must reach the outline, and the supply pins must be on M9.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [format %g [expr {double([$die dx]) / $units}]]
set height [format %g [expr {double([$die dy]) / $units}]]
set pin ""
set failures {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set layers {}
    set on_edge 0
  } elseif {[regexp {^      LAYER (\S+) ;} $line -> layer]} {
    lappend layers $layer
  } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$x0 == 0 || $y0 == 0 || abs($x1 - $width) < 0.0005 || abs($y1 - $height) < 0.0005} {
      set on_edge 1
    }
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    if {$pin in {VDD VSS}} {
      if {[lsort -unique $layers] ne "M9"} {
        lappend failures "supply pin $pin is on [lsort -unique $layers]"
      }
    } elseif {!$on_edge} {
      lappend failures "pin $pin does not reach the outline"
    }
    set pin ""
  }
}
if {[llength $failures]} {
  error [join $failures \n]
}

# OBSTRUCTIONS
# The signal layers M1 to M7 are blocked over the whole outline. M8 keeps the block's own straps,
# so that the top can see them, and M9 holds only the supply pins.
set output [list "# Written by make views (flow/views_lef.tcl) from the final layout."]
set section ""
set straps {}
foreach line $lines {
  if {$line eq "  OBS"} {
    set section obs
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {$layer eq "M8" && [regexp {^\s+RECT} $line]} {
      lappend straps $line
    }
    if {$line ne "  END"} {
      continue
    }
    lappend output "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      lappend output "    LAYER $layer ;"
      lappend output "     RECT  0 0 $width $height ;"
    }
    lappend output "    LAYER M8 ;"
    lappend output {*}$straps
    set section ""
  }
  # write_abstract_lef leaves out the origin and the symmetry.
  if {[regexp {^  SIZE } $line]} {
    lappend output "  ORIGIN 0 0 ;"
    lappend output $line
    lappend output "  SYMMETRY X Y ;"
    continue
  }
  lappend output $line
}

set file [open $::env(LEF) w]
puts $file [join $output \n]
close $file
