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

global_route -start_incremental
set cleared 0
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "patch_route: [llength $nets] nets to route, $cleared of them had wires"
fc::eco_trunk_wired $block $trunk "before the incremental global route ends"
global_route -end_incremental -allow_congestion
fc::eco_trunk_wired $block $trunk "after the incremental global route"
orfs_write_db $::env(RESULTS_DIR)/patch_grt.odb
fc::eco_route
orfs_write_db $::env(RESULTS_DIR)/patch_route.odb
