source [file join [file dirname [info script]] .. signoff checks kit.tcl]

# CONSTRAINTS AS SIGN-OFF READS THEM
# The port budgets refer to a register near the mean clock arrival, which differs by corner, so each
# mode is written once for each corner.
load_design $::env(FINAL)/6_final.odb
load_corners $::env(CORNER)
read_spef $::env(SPEF)
load_constraints constraints/$::env(MODE).sdc
write_sdc -no_timestamp -digits 3 $::env(SDC)
