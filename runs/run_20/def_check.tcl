# write_def of the routed block as it is, before anything re-encodes its wires
read_db $::env(FC_DESIGN)
write_def $::env(FC_OUT)
