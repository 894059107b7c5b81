# Parasitics of the patched block, in a session of their own, since extraction drops the
# router's patches from the database it works on
source $::env(SCRIPTS_DIR)/load.tcl
load_design patch_route.odb start.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/patch_route.spef
