# PATCH ROUTE
# Only the nets whose pins the patch changed lose their wires and are routed again, by the ECO
# round's detailed route (eco_route.tcl). The trunk's FIXED wires stay, and a patch that would
# reroute a trunk net stops here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design patch_place.odb start.sdc
source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/padding.tcl
source $::env(FC_FLOW)/eco_route.tcl
set block [ord::get_db_block]

set handle [open $::env(FC_PATCH_NETS)]
set names [lsort -unique [split [string trim [read $handle]] \n]]
close $handle
set trunk [fc::trunk_nets]
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch_route: net $name not found"
    }
    if {[dict exists $trunk $name]} {
        error "patch_route: trunk net $name has a changed pin"
    }
    lappend nets $net
}

# The global router routes again only the nets created while it runs, so each net of the patch
# is made again here: a new net takes its pins, and the old one goes. The layers are those of
# the main global route (pre_global_route.tcl).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5 -clock M6-M7
global_route -start_incremental
set cleared 0
set renewed {}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    set name [$net getName]
    set fresh [odb::dbNet_create $block "${name}__patch"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    lappend renewed $fresh
}
set nets $renewed
puts "patch_route: [llength $nets] nets to route, $cleared of them had wires"
fc::eco_trunk_wired $block $trunk "before the incremental global route ends"
global_route -end_incremental -allow_congestion
fc::eco_trunk_wired $block $trunk "after the incremental global route"
# The detailed router gets the whole signal range back, as in the main route (pre_detail_route.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
orfs_write_db $::env(RESULTS_DIR)/patch_grt.odb
fc::eco_route
orfs_write_db $::env(RESULTS_DIR)/patch_route.odb
