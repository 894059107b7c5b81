# Parasitics of the patched block (FC_TIMING_IN, a timing round's input), in a session of their
# own, since extraction drops the router's patches from the database it works on
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FC_TIMING_IN) start.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[file rootname $::env(FC_TIMING_IN)].spef
