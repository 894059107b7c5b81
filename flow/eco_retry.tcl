# A further detailed-route attempt of the ECO round, in a session of its own (eco_route.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/padding.tcl
source $::env(FC_FLOW)/eco_route.tcl
set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/5_4_eco_clear.txt]
set names [lsort -unique [split [string trim [read $handle]] \n]]
close $handle
set cleared 0
set trunk [fc::trunk_nets]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 913 "eco_retry: net $name not found"
    }
    if {[dict exists $trunk $name]} {
        utl::error FLW 914 "eco_retry: trunk net $name would lose its FIXED wire"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco_retry: wires of $cleared of [llength $names] listed nets cleared"
fc::eco_route
fc::eco_write
