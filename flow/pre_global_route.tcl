source $::env(FC_FLOW)/padding.tcl

# CLOCK TRUNK LAYERS
# Core-clock nets from the root to the inputs of the last buffer level route on M6 and M7
# (the clock-layer rule of the specification). The global router gives its clock layer range
# to the non-leaf clock nets only, and the leaf nets keep the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# CLOCK TREE RULES
# The tree's non-default rule (double spacing on the root nets) kept run 8's global routing
# from converging: it rips the rule off one net at a time, 30 iterations each. Without it the
# same tree database routed with no overflow in 11 iterations.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr stripped
    }
}
puts "pre_global_route: non-default rule taken off $stripped clock nets"
