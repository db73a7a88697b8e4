set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc clock_source { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 920 "[[$iterm getInst] getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      utl::error FLW 921 "Clock net [$net getName] has no driver"
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set iterm [$driver findITerm CLK]
    } else {
      set inputs {}
      foreach pin [$driver getITerms] {
        if { [$pin isInputSignal] } {
          lappend inputs $pin
        }
      }
      if { [llength $inputs] != 1 } {
        utl::error FLW 922 "Clock net [$net getName] is driven by [$driver getName], which is no buffer"
      }
      set iterm [lindex $inputs 0]
    }
  }
}

proc remove_dead_driver { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if { $driver != "" } {
      if { ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]] } {
        return
      }
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc output_net { block flop } {
  set output [$flop findITerm QN]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  return [$output getNet]
}

proc second_stage { flop } {
  set pending [list [[$flop findITerm QN] getNet]]
  set found {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "D" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 924 "[$flop getName] does not drive exactly one second stage"
  }
  return [lindex $found 0]
}

# FLOPS BY DOMAIN
# The flop behind each synchronizer first stage (stage1_q) is its second stage. It is left out here
# and follows its first stage in the chain, so no chain ends on a first stage.
set domains [dict create clk {} ring_clk {}]
set first_stages {}
set second_stages {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { ![dict exists $domains $source] } {
    utl::error FLW 923 "[$inst getName] is clocked from $source"
  }
  dict lappend domains $source $inst
  if { [string match *stage1_q* [$inst getName]] } {
    set second [second_stage $inst]
    dict set first_stages $inst $second
    dict set second_stages $second $inst
  }
}
foreach domain [dict keys $domains] {
  dict set domains $domain [lmap flop [dict get $domains $domain] {
    if { [dict exists $second_stages $flop] } { continue }
    set flop
  }]
}

# ORDER BY PLACEMENT
# Chains 0 to 14 take the clk flops in strips of equal count from west to east, and chain 15 takes
# the ring_clk flops. A chain runs north along the west half of its strip and back south along the
# east half, so both ends lie near the scan pins on the south edge. Within each half the flops are
# grouped by the clock net at their CLK pin, so that consecutive flops mostly share a gated branch of
# the tree and shift paths need few hold buffers. SDFH has only QN, so the data inverts at every flop
# of a chain.
proc stitch_order { flops strips first_stages } {
  set by_x [lsort -integer -index 0 [lmap flop $flops {
    list [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] $flop [[[$flop findITerm CLK] getNet] getName]
  }]]
  set total [llength $by_x]
  set order {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set members [lrange $by_x [expr { $strip * $total / $strips }] [expr { ($strip + 1) * $total / $strips - 1 }]]
    set half [expr { [llength $members] / 2 }]
    set north [lsort -index 3 [lsort -integer -index 1 [lrange $members 0 [expr { $half - 1 }]]]]
    set south [lsort -index 3 [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    foreach entry [concat $north $south] {
      set flop [lindex $entry 2]
      lappend order $flop
      if { [dict exists $first_stages $flop] } {
        lappend order [dict get $first_stages $flop]
      }
    }
  }
  return $order
}

# CUT INTO CHAINS
proc cut_chains { order count } {
  set total [llength $order]
  set chains {}
  set start 0
  for { set chain 1 } { $chain <= $count } { incr chain } {
    set end [expr { $chain * $total / $count - 1 }]
    if { [string match *stage1_q* [[lindex $order $end] getName]] } {
      incr end
    }
    lappend chains [lrange $order $start $end]
    set start [expr { $end + 1 }]
  }
  return $chains
}

set chains [cut_chains [stitch_order [dict get $domains clk] [expr { $chain_count - 1 }] $first_stages] \
  [expr { $chain_count - 1 }]]
lappend chains [lindex [cut_chains [stitch_order [dict get $domains ring_clk] 1 $first_stages] 1] 0]
set stitched [llength [concat {*}$chains]]
set expected [expr { [llength [concat {*}[dict values $domains]]] + [dict size $second_stages] }]
if { $stitched != $expected } {
  utl::error FLW 925 "Chains hold $stitched flops of $expected"
}

# STITCH
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { [$scan_in getNet] == "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }

  set previous [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }

  # scan_out is tied low in the RTL. The tie and any buffer on the way are removed.
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $tied
  $scan_out connect $previous
  utl::info FLW 926 "Scan chain $chain: [llength $flops] flops"
}
