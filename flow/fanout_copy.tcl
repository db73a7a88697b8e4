set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 32
set group_size 24

# Flops reached from a net through buffers and inverters alone.
proc flops_behind { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] && [[$iterm getMTerm] getName] == "D" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|INV|HB|CKINV)} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Walks the buffer and inverter tree of a net. A leaf is {x y iterm polarity flavour}, where the
# polarity counts the inverters on the way and the flavour is the threshold voltage of the last one.
proc output_tree { net } {
  set leaves {}
  set repeaters {}
  set nets {}
  set problems {}
  set pending [list [list $net 0 L]]
  while { [llength $pending] } {
    lassign [lindex $pending end] net polarity flavour
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    if { [$net isDoNotTouch] } {
      lappend problems "net [$net getName] is dont-touch"
    }
    foreach bterm [$net getBTerms] {
      lappend problems "reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV|HB|CKINV)} $master] } {
        set box [$iterm getBBox]
        lappend leaves [list [$box xCenter] [$box yCenter] $iterm $polarity $flavour]
        continue
      }
      if { [$inst isDoNotTouch] } {
        lappend problems "[$inst getName] is dont-touch"
      }
      lappend repeaters $inst
      set next_polarity $polarity
      set next_flavour $flavour
      if { [regexp {INV.*_([A-Z]+)$} $master -> vt] } {
        set next_polarity [expr { 1 - $polarity }]
        set next_flavour $vt
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] $next_polarity $next_flavour]
        }
      }
    }
  }
  return [list $leaves $repeaters $nets $problems]
}

# Recursive bisection across the longer side of the bounding box. The cut gives each side a whole
# number of groups, so a tree ends in exactly ceil(leaves / size) groups.
proc split_by_location { leaves size } {
  set count [llength $leaves]
  if { $count <= $size } {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves { lindex $leaf 0 }]
  set ys [lmap leaf $leaves { lindex $leaf 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr { 1 - $axis }] $leaves]]
  set groups [expr { ($count + $size - 1) / $size }]
  set cut [expr { $count * ($groups / 2) / $groups }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $cut - 1 }]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

proc place_at { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

proc new_inst { block master name } {
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    utl::error FLW 932 "Cannot create $name, the name is taken"
  }
  return $inst
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    utl::error FLW 933 "Cannot create net $name, the name is taken"
  }
  return $net
}

# EXCLUDED REGISTERS
# Both stages of every sync2 drive a single flop by design, and the unit resets of ctl (u_ctl.*_rst)
# drive reset trees that are buffered like a clock. Synthesis renames the second synchronizer
# stage, so it is found as the flop behind the first.
set excluded [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_ctl\.[a-z_]+_rst\$} $name] } {
    dict set excluded $inst 1
  }
  if { ![regexp {(^|\.)stage1_q} $name] } {
    continue
  }
  dict set excluded $inst 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach second [flops_behind [$iterm getNet]] {
        dict set excluded $second 1
      }
    }
  }
}

# REGISTERS OVER THE LIMIT
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  if { [dict exists $excluded $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend candidates $iterm
    }
  }
}

# COPIES
# The tree is rebuilt from its leaves. Each group hangs on its own flop, and the inverted leaves
# of a group share one inverter placed with them. SI of a copy stays open for the stitcher.
set copied 0
set copies 0
set inverters 0
set removed 0
set skipped 0
foreach output $candidates {
  set flop [$output getInst]
  lassign [output_tree [$output getNet]] leaves repeaters nets problems

  # Every flop gets one more load, its scan successor, when the chains are stitched.
  if { [llength $leaves] + 1 <= $fanout_limit } {
    continue
  }
  if { [llength $problems] } {
    utl::warn FLW 931 "[$flop getName] with [llength $leaves] sinks is not copied: [lindex $problems 0]"
    incr skipped
    continue
  }

  set number 0
  set made {}
  foreach group [split_by_location $leaves $group_size] {
    set x [expr { [tcl::mathop::+ {*}[lmap leaf $group { lindex $leaf 0 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap leaf $group { lindex $leaf 1 }]] / [llength $group] }]
    if { $number == 0 } {
      set driver $flop
      set net [$output getNet]
    } else {
      set driver [new_inst $block [$flop getMaster] "[$flop getName]_copy$number"]
      lappend made $driver
      set net [new_net $block "[$driver getName]_[[$output getMTerm] getName]"]
      [$driver findITerm [[$output getMTerm] getName]] connect $net
      place_at $driver $x $y
      incr copies
    }
    incr number

    set inverted {}
    set flavours {}
    foreach leaf $group {
      lassign $leaf leaf_x leaf_y iterm polarity flavour
      if { $polarity } {
        lappend inverted $iterm
        lappend flavours $flavour
        continue
      }
      if { [$iterm getNet] != $net } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    if { ![llength $inverted] } {
      continue
    }

    # The new inverter takes the fastest threshold voltage among those it replaces.
    foreach flavour {SL L R} {
      if { $flavour in $flavours } {
        break
      }
    }
    set inverter [new_inst $block [$db findMaster INVx2_ASAP7_75t_$flavour] "[$driver getName]_inv"]
    [$inverter findITerm A] connect $net
    set inverted_net [new_net $block "[$driver getName]_inv_Y"]
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted {
      $iterm disconnect
      $iterm connect $inverted_net
    }
    place_at $inverter $x $y
    incr inverters
  }

  # Every leaf has moved, so the old tree drives nothing.
  foreach repeater $repeaters {
    odb::dbInst_destroy $repeater
    incr removed
  }
  foreach old [lrange $nets 1 end] {
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }

  # The copies take D, CLK and SE last, because the D input of a flop can be a leaf of its own tree.
  foreach copy $made {
    foreach pin {D CLK SE} {
      set shared [[$flop findITerm $pin] getNet]
      if { $shared != "NULL" } {
        [$copy findITerm $pin] connect $shared
      }
    }
  }
  incr copied
}
utl::info FLW 934 "Fanout copies: $copied registers copied, $copies copies, $inverters inverters added,\
  $removed buffers and inverters removed, $skipped registers skipped"
