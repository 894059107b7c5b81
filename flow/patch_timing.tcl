# TIMING OF THE PATCH
# A round of it (FC_TIMING_IN to FC_TIMING_OUT, patch.sh runs up to three) times the routed
# patch on its extracted wires at both corners. Where it misses setup, hold
# or slew, repair_timing and repair_design mend it. They act only on endpoints and nets that
# miss, and the start met every target with margin (release 1.1: setup +16.8 ps, hold +7.2 ps),
# so what misses here is the patch's. New and resized cells are then placed with the rest
# locked, and the nets whose pins changed are routed again, as in the patch route.
# The repair sees no parasitics on the nets that it makes or splits (EST-0027): run 25's first
# round read +8.4 ps after its repair and -22.5 ps at sign-off once those nets were routed, on
# the enabled[] cones. The next round starts from the extracted wires of the last, and a round
# that finds nothing to repair ends the stage (patch_timing_met).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FC_TIMING_IN) start.sdc
source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/padding.tcl
source $::env(FC_FLOW)/eco_route.tcl
set block [ord::get_db_block]

read_spef $::env(RESULTS_DIR)/[file rootname $::env(FC_TIMING_IN)].spef
set ::clock_tree_built 1
read_sdc $::env(FC_FLOW)/fc_tx_crypt.sdc
set_propagated_clock [all_clocks]

proc fc::patch_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "patch_timing: %s, worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
        $label $setup $hold $slew $cap]
    return [list $setup $hold $slew $cap]
}
lassign [fc::patch_report "routed patch"] setup hold slew cap
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set handle [open $::env(RESULTS_DIR)/$::env(FC_TIMING_NETS) w]
close $handle
if {$setup >= 8 && $hold >= 5 && $slew == 0 && $cap == 0} {
    puts "patch_timing: no repair"
    orfs_write_db $::env(RESULTS_DIR)/$::env(FC_TIMING_OUT)
    close [open $::env(RESULTS_DIR)/patch_timing_met w]
    exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The repair may buffer any net and size any cell, but removes no buffer, swaps no pins and clones
# no gate, so that every start cell stays. Marking the start cells dont_touch instead stopped
# repair_design with RSZ-3006 (no buffer before a dont_touch load; run 25's trial on run 24's
# routed patch).
# The flow's cells not to use are set here, since loading a database does not set them: without
# them run 25's first timing stage buffered long patch nets with HB1xp67 delay cells (112 ps on
# the worst path into enabled[32], and 26 fF on one of them against its 23 fF limit).
# The margins are the ECO round's (eco.tcl): 8 ps of setup, 5 ps of hold, and slew 5% under
# the 320 ps limit.
set_dont_use $::env(DONT_USE_CELLS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5 -clock M6-M7
global_route -start_incremental
if {$slew || $cap} {
    repair_design -slew_margin 5 -verbose
}
if {$setup < 8} {
    repair_timing -setup -setup_margin 8 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}
unset_dont_use [get_lib_cells HB*]
if {$hold < 5} {
    repair_timing -hold -hold_margin 5 -skip_buffer_removal -verbose
}

# A start cell that the repair sized to another width would have to move: it gets its master
# back. One sized within its width (a threshold-voltage swap, say) keeps its place and the new
# size. The patch's own cells may be sized and moved.
set reverted 0
set fresh {}
set resized {}
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch_timing: the repair removed start cell $name"
    }
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {[string match patch_* $name] && [$inst getMaster] ne $master} {
        lappend fresh $inst
        puts "patch_timing: resized patch cell $name [[$inst getMaster] getName]"
        continue
    }
    if {[$inst getMaster] ne $master} {
        if {[[$inst getMaster] getWidth] != [$master getWidth]} {
            $inst swapMaster $master
            incr reverted
            puts "patch_timing: $name keeps [$master getName]"
        } else {
            lappend resized $inst
            puts "patch_timing: resized $name [[$inst getMaster] getName]"
        }
    }
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend fresh $inst
        puts "patch_timing: new [$inst getName] [[$inst getMaster] getName]"
    }
}
puts "patch_timing: $reverted start cells given their master back, [llength $resized] resized in place, [llength $fresh] new"
fc::patch_report "after repair, before routing"
if {[llength $fresh]} {
    set_placement_padding -instances [lmap inst $fresh {get_cells [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set touched {}
foreach inst [concat $fresh $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set trunk [fc::trunk_nets]
dict for {name net} $touched {
    if {[dict exists $trunk $name]} {
        error "patch_timing: trunk net $name would lose its FIXED wire"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch_timing: [llength $fresh] new and [llength $resized] resized cells, [dict size $touched] nets routed again"
set handle [open $::env(RESULTS_DIR)/$::env(FC_TIMING_NETS) w]
puts $handle [join [dict keys $touched] \n]
close $handle
global_route -end_incremental -allow_congestion
fc::eco_trunk_wired $block $trunk "after the incremental global route"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
# A further attempt starts from here (patch_route_retry.tcl)
orfs_write_db $::env(RESULTS_DIR)/patch_timing_grt.odb
fc::eco_route
orfs_write_db $::env(RESULTS_DIR)/$::env(FC_TIMING_OUT)
