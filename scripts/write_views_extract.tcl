read_db $::env(VIEWS_ODB)

# The platform's rules hold one process corner, so one SPEF serves SS and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS_OUT)/fc_tx_crypt.spef.part
