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
# Each new cell goes to the weighted mean of its nets' centres, a net's centre being the mean of
# its other cells' centres and its weight 1/(pins - 1), as in a quadratic placement with star
# nets. Nets of more than fc::patch_seed_fanout pins (scan enables, shared selects) give no pull
# unless a cell has no other net. New cells join once placed, and twenty passes settle the cones.
# The first version took the plain mean of every pin on the cell's nets, so that one net of 60
# pins outweighed the register that a cone drives: run 24's patch nets came to 63.8 mm of
# half-perimeter at placement (enabled[1]'s new driver 80 um from its register), against 9.7 mm
# for the reused nets in release 1.1.
set fc::patch_seed_fanout 30
proc fc::patch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc fc::patch_seed {inst use_wide} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others {}
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lappend others $neighbour
            }
        }
        set pins [llength [$net getITerms]]
        if {![llength $others] || ($pins > $fc::patch_seed_fanout && !$use_wide)} continue
        set cx 0.0
        set cy 0.0
        foreach neighbour $others {
            lassign [fc::patch_centre $neighbour] x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set weight [expr {1.0 / max(1, $pins - 1)}]
        set sum_x [expr {$sum_x + $weight * $cx / [llength $others]}]
        set sum_y [expr {$sum_y + $weight * $cy / [llength $others]}]
        set sum_w [expr {$sum_w + $weight}]
    }
    if {$sum_w == 0.0} {
        return {}
    }
    return [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $fresh {
        set seed [fc::patch_seed $inst 0]
        if {![llength $seed] && ![$inst isPlaced]} {
            set seed [fc::patch_seed $inst 1]
        }
        if {![llength $seed]} continue
        lassign $seed x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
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
