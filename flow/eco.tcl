source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/padding.tcl
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
set_propagated_clock [all_clocks]

proc fc::eco_report {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $label [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    return [list $setup $hold]
}
lassign [fc::eco_report "routed block"] setup hold

# BUS DRIVERS
# The rxdma nets between the two stages are kept from repair (regions.tcl) and cross the band
# unbuffered. Run 9 left INVx1 on them, with 0.79 ns of slew at SS against 0.32 ns, so each
# weak driver of such a net is raised to INVx6.
set weak_drivers {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] || ![string match u_rxdma_pipe.stage1_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^INVx(1|2|3|4|5|p33|p67)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> - vt]} {
            lappend weak_drivers [list $inst $vt]
        }
    }
}
puts "eco: [llength $weak_drivers] weak drivers of rxdma nets between the stages"

# REPAIR ROUND
# Only a block that misses setup or hold, or has weak bus drivers, is touched. New and resized
# cells are placed with the others locked, the nets whose pins moved lose their wires, and the
# router fills them in.
if {$setup < 0 || $hold < 0 || [llength $weak_drivers]} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    foreach entry $weak_drivers {
        lassign $entry inst vt
        $inst swapMaster [[ord::get_db] findMaster INVx6_ASAP7_75t_$vt]
    }
    # A repair that stops (run 11: RSZ-0074 on a partly rebuilt global route) leaves what it
    # changed in place, and the round goes on to route it, so the figures below show the result
    if {[catch {repair_timing -setup -setup_margin 0 -verbose} message]} {
        puts "eco: setup repair stopped: $message"
    }
    unset_dont_use [get_lib_cells HB*]
    if {[catch {repair_timing -hold -hold_margin 5 -verbose} message]} {
        puts "eco: hold repair stopped: $message"
    }
    fc::eco_report "after repair, before routing"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    # The incremental router counts the untouched wires as fixed and reports overflow that the
    # detailed router clears (run 9), so congestion is allowed here
    global_route -end_incremental -allow_congestion
    # The router can stop with DRT-1231 on a pin of an untouched cell beside a new one (run 13:
    # u_rxdma_pipe.out_data[194] SE, 13 minutes in). The nets of the pins it names lose their
    # wires too, and the route is run again, three times at most.
    set log_file $::env(LOG_DIR)/5_4_eco.log
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} break
        if {$attempt == 3 || ![string match *DRT-1231* $message] || ![file readable $log_file]} {
            error $message
        }
        set handle [open $log_file]
        set pins {}
        foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
            lappend pins $pin
        }
        close $handle
        set cleared 0
        foreach pin [lsort -unique $pins] {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "eco: detailed route stopped ($message), $cleared nets of pins without access cleared, attempt [expr {$attempt + 1}]"
        if {!$cleared} {
            error $message
        }
    }

    # Run 13's second attempt routed past DRT-1231 but ended with 308 violations (147 shorts),
    # so a round that leaves any violation stops here instead of writing its database
    set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
    if {$violations} {
        error "eco: detailed route left $violations violations"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# PLAIN NAMES
# Port buffers and nets named with bare brackets, as scan_stitch.tcl once named them, do not
# survive the trip through SPEF into sign-off's netlist (run 9: scan_out_buffer\[15\]:A not
# found), so they are renamed with an underscore before anything is written
foreach inst [$block getInsts] {
    if {[regexp {^(scan_(in|out)_buffer)\[(\d+)\]$} [$inst getName] -> stem - index]} {
        $inst rename "${stem}_$index"
    }
}
foreach net [$block getNets] {
    if {[regexp {^(scan_(head|tail))\[(\d+)\]$} [$net getName] -> stem - index]} {
        $net rename "${stem}_$index"
    }
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
