# EXTRACTION
# The kit ships one set of extraction rules, so the slow and the fast corner read the same ones.
read_db $::env(FINAL)/6_final.odb
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
