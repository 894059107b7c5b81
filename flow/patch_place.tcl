# PATCH PLACEMENT
# The patch's cells go to free sites near the cells they connect to. Every cell of the start is
# LOCKED while the detailed placer legalizes them, so that nothing of the start moves, and the
# padding of the flow (padding.tcl) holds for the new cells as for the old.
source $::env(SCRIPTS_DIR)/load.tcl
load_design patch_cones.odb start.sdc
source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/padding.tcl
set block [ord::get_db_block]

remove_fillers

set start_status {}
set fresh {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } else {
        lappend fresh $inst
    }
}
puts "patch_place: [llength $fresh] new cells, [dict size $start_status] start cells locked"

# SEED LOCATIONS
# The mean of the placed cells on the new cell's nets; new cells that feed only new cells take
# their place from those in a later pass
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $fresh {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
set unseeded [llength [lmap inst $fresh {expr {[$inst isPlaced] ? [continue] : $inst}}]]
if {$unseeded} {
    error "patch_place: $unseeded new cells have no placed neighbour"
}

# New cells keep one site from their neighbours, as the ECO round's cells do
set_placement_padding -instances [lmap inst $fresh {get_cells [$inst getName]}] -left 1 -right 1
detailed_placement
check_placement -verbose

dict for {name status} $start_status {
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
}
puts "patch_place: [llength $fresh] new cells legalized"
orfs_write_db $::env(RESULTS_DIR)/patch_place.odb
