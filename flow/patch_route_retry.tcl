# A further detailed-route attempt of the patch route or of the timing stage's route, from the
# database written before its first attempt (FC_RETRY_FROM) to the one that the stage writes
# (FC_RETRY_TO), with the wires of the nets that the earlier attempts listed cleared too
# (eco_route.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FC_RETRY_FROM) start.sdc
source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/padding.tcl
source $::env(FC_FLOW)/eco_route.tcl
set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/5_4_eco_clear.txt]
set names [lsort -unique [split [string trim [read $handle]] \n]]
close $handle
set trunk [fc::trunk_nets]
set cleared 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch_route_retry: net $name not found"
    }
    if {[dict exists $trunk $name]} {
        error "patch_route_retry: trunk net $name would lose its FIXED wire"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "patch_route_retry: wires of $cleared of [llength $names] listed nets cleared"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
fc::eco_route
orfs_write_db $::env(RESULTS_DIR)/$::env(FC_RETRY_TO)
