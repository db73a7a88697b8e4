source [file join [file dirname [info script]] fanout_copy.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
