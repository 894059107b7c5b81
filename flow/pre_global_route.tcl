source $::env(FC_FLOW)/padding.tcl

# CLOCK TRUNK LAYERS
# Core-clock nets from the root to the inputs of the last buffer level route on M6 and M7
# (the clock-layer rule of the specification). The global router gives its clock layer range
# to the non-leaf clock nets only, and the leaf nets keep the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
