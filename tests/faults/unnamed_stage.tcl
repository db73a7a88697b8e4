# deliberate test bug: the registers of selection stage 5 lose their stage prefix, as if synthesis
# had named them after the nets they drive.
set path [lindex $argv 0]
read_db $path
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regsub {(^|\.)sel_s5_} $name {\1stage_five_} new_name]} {
    $inst rename $new_name
    incr renamed
  }
}
if {$renamed == 0} {
  error "no register of stage 5"
}
write_db $path
