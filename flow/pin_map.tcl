# ODB is the database and DOC the reStructuredText file whose pin map section is rewritten.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc simple_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  return [concat $lines [list $rule ""]]
}

# SIGNAL PINS BY PORT
# Each pin is placed on the die edge it touches, and its position is the centre along that edge.
set ports [dict create]
set position [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        dict lappend supplies [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    error "port $name has [llength $pins] pins"
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yCenter]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yCenter]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xCenter]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xCenter]
  } else {
    error "pin of $name is on no die edge"
  }
  dict set position $name $along
  regsub {\[[0-9]+\]$} $name {} port
  set direction [string tolower [$bterm getIoType]]
  dict lappend ports [list $edge $port $direction $layer] $along
}

# Rows go by edge, north first, and by port name within an edge.
set keys {}
foreach key [dict keys $ports] {
  lappend keys [list [lsearch {north west east south} [lindex $key 0]] [lindex $key 1] $key]
}
set rows {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $keys]] {
  set key [lindex $entry 2]
  lassign $key edge port direction layer
  set along [dict get $ports $key]
  set count [llength $along]
  set from [um [tcl::mathfunc::min {*}$along]]
  set to [um [tcl::mathfunc::max {*}$along]]
  if {$count > 1} {
    set label "``$port\[[expr {$count - 1}]:0\]``"
    set span "$from to $to"
  } else {
    set label "``$port``"
    set span $from
  }
  lappend rows [list $label $direction $edge $layer $count $span]
}

# CHAIN ABUTMENT
# A node's chain_out pins meet the next node's chain_in pins only where both sit at the same height.
set pairs 0
set matched 0
set worst 0
set worst_pair ""
dict for {name along} $position {
  if {![string match chain_in_* $name]} {
    continue
  }
  if {$name eq "chain_in_credit"} {
    set partner chain_out_credit
  } else {
    set partner [string map {chain_in_ chain_out_} $name]
  }
  if {![dict exists $position $partner]} {
    error "$name has no partner $partner"
  }
  incr pairs
  set offset [expr {abs($along - [dict get $position $partner])}]
  if {$offset == 0} {
    incr matched
  }
  if {$offset > $worst} {
    set worst $offset
    set worst_pair "``$name`` and ``$partner``"
  }
}

# SUPPLY PINS
set supply_rows {}
dict for {net boxes} $supplies {
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  set xs [lsort -integer [lmap box $boxes {lindex $box 1}]]
  set widths [lsort -unique [lmap box $boxes {expr {[lindex $box 3] - [lindex $box 1]}}]]
  set pitch -
  if {[llength $xs] > 1} {
    set pitch [um [expr {[lindex $xs 1] - [lindex $xs 0]}]]
  }
  set from [um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]]
  set to [um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]]
  lappend supply_rows [list "``$net``" [join $layers ", "] [llength $boxes] \
    [join [lmap width $widths {um $width}] ", "] $pitch "[um [lindex $xs 0]] to [um [lindex $xs end]]" \
    "$from to $to"]
}

# DOCUMENT
# Only the text between the two marker comments is replaced.
set begin ".. BEGIN PIN MAP, written by flow/pin_map.tcl from the layout (make pin-map)"
set end ".. END PIN MAP"
set lines [list "" \
  "Die [um [$die xMin]] [um [$die yMin]] to [um [$die xMax]] [um [$die yMax]] um ([um [$die dx]] x [um [$die dy]] um)," \
  "core [um [$core xMin]] [um [$core yMin]] to [um [$core xMax]] [um [$core yMax]] um." ""]
lappend lines {*}[simple_table {port direction edge layer pins "position along the edge (um)"} $rows]
lappend lines "Positions are pin centres, measured from the south-west corner of the die" \
  "(y on the west and east edges, x on the north and south edges)." \
  "$matched of $pairs ``chain_in`` pins sit at the height of their ``chain_out`` partner." \
  "The largest offset is [um $worst] um ($worst_pair)." ""
lappend lines {*}[simple_table {net layer straps "width (um)" "pitch (um)" "x of the straps (um)" "y (um)"} \
  $supply_rows]

set file [open $::env(DOC)]
set text [read $file]
close $file
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "$::env(DOC) has no pin map markers"
}
set text "[string range $text 0 [expr {$first + [string length $begin] - 1}]]\n[join $lines \n]\n[string range $text $last end]"
set file [open $::env(DOC) w]
puts -nonewline $file $text
close $file
puts "pin map: [llength $rows] ports, $matched of $pairs chain pairs abut"
