# DETAILED ROUTE OF THE ECO ROUND
# Shared by eco.tcl (first attempt, in the repair session) and eco_retry.tcl (each further
# attempt, in a fresh session from the database written before the first one).
#
# The router can stop with DRT-1231 on a pin of an untouched cell (run 13:
# u_rxdma_pipe.out_data[194] SE; runs 15 to 19: u_payload_pack.half_data[0] SE). The nets of
# the pins it names are written to 5_4_eco_clear.txt and the attempt fails; the next one starts
# from 5_4_eco_grt.odb in a new session, clears the wires of every net listed so far and routes
# again. Run 13 routed again in the same session after the stop and was left with 308
# violations, so no attempt follows another in one session.

# TRUNK NETS
# The trunk stage's nets (flow/trunk.sh) carry FIXED wires that the round must leave as they
# are: their wires are never cleared here, and a round that would have to clear one fails.
proc fc::trunk_nets {} {
    set path $::env(FC_TRUNK_NETS)
    if {![file readable $path]} {
        error "eco: no trunk net list $path"
    }
    set handle [open $path]
    set names {}
    foreach name [split [string trim [read $handle]] \n] {
        dict set names $name 1
    }
    close $handle
    return $names
}

# Every trunk net still has its wire, or the round stops before it routes
proc fc::eco_trunk_wired {block trunk when} {
    set lost {}
    dict for {name -} $trunk {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend lost $name
        }
    }
    if {[llength $lost]} {
        error "eco: [llength $lost] trunk nets have no wire $when, such as [lindex $lost 0]"
    }
    puts "eco: every trunk net has its wire $when ([dict size $trunk] nets)"
}

# SPLIT WIRES ON PINS
# The main route leaves a wire in two pieces where it crossed a boundary of a pass's workers
# (7 gcells wide, the grid shifted by 0 to 6 gcells from pass to pass), the second piece starting
# with no extension. A later pass whose workers have the same boundary takes such a joint on a
# pin's shape as a connection to that pin, so a worker that holds none of the pin's access points
# stops with DRT-1231 (runs 15 to 19: the joint at x 63.840 um on half_data[0] SE, whose access
# points end at 63.837 um, in the first pass). Up to run 24 only the first pass's boundaries
# (every seventh gcell line) were searched, and run 24's and run 25's patch routes stopped in the
# third pass on net8401 (value[125] SE) and then on _002109_ (ctx_word[73] SI), both split on
# lines of that pass's grid; searching every gcell line finds these two and eight more in the
# start, and none on the lines of the first pass, whose nets release 1.1's ECO round had routed
# again. The wires of such nets are cleared before the route, and their guides route them again.
proc fc::eco_split_pin_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set worker_x {}
    set worker_y {}
    foreach x [$grid getGridX] { dict set worker_x $x 1 }
    foreach y [$grid getGridY] { dict set worker_y $y 1 }
    set nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set ends {}
        set starts {}
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                dict set ends [list $x $y [$decoder getLayer]] 1
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
                if {$extension == 0 && ([dict exists $worker_x $x] || [dict exists $worker_y $y])} {
                    lappend starts [list $x $y [$decoder getLayer]]
                }
            }
        }
        # A joint is where one piece ends and the next starts; an access point that happens
        # to lie on the boundary has only the start
        set joints [lmap start $starts {expr {[dict exists $ends $start] ? $start : [continue]}}]
        if {![llength $joints]} continue
        foreach iterm [$net getITerms] {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                foreach joint $joints {
                    lassign $joint x y joint_layer
                    if {$layer eq $joint_layer && [$rect xMin] <= $x && $x <= [$rect xMax]
                        && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                        dict set nets [$net getName] [list $net $pin $x $y]
                    }
                }
            }
        }
    }
    return $nets
}

proc fc::eco_route {} {
    set block [ord::get_db_block]
    set log_file $::env(FC_ECO_LOG)
    set split [fc::eco_split_pin_nets]
    set trunk [fc::trunk_nets]
    dict for {name entry} $split {
        lassign $entry net pin x y
        if {[dict exists $trunk $name]} {
            puts [format "eco: trunk net %s split on pin %s at (%.3f %.3f), held as it is" $name $pin \
                [fc::um $x] [fc::um $y]]
            dict unset split $name
            continue
        }
        odb::dbWire_destroy [$net getWire]
        puts [format "eco: net %s split on pin %s at (%.3f %.3f), wires cleared" $name $pin \
            [fc::um $x] [fc::um $y]]
    }
    puts "eco: [dict size $split] nets split on a pin at a worker boundary"
    # The route ends before iteration 22: from iteration 23 on the router rips up wires near a
    # marker without regard to FIXED, which the trunk-held check forbids, so a route that has not
    # converged by then fails here with its violations counted instead of running to iteration 64
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 22 -verbose 1} message]} {
        # A route that leaves any violation fails the round instead of writing its database
        set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
        set violations [regexp -all {violation type:} [read $handle]]
        close $handle
        if {$violations} {
            error "eco: detailed route left $violations violations"
        }
        filler_placement $::env(FILL_CELLS)
        global_connect
        return
    }
    if {![string match *DRT-1231* $message] || ![file readable $log_file]} {
        error $message
    }
    set handle [open $log_file]
    set pins {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
        lappend pins $pin
    }
    close $handle
    set names {}
    foreach pin [lsort -unique $pins] {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
    if {![llength $names]} {
        error "eco: $message, and no net of the pins named in $log_file"
    }
    set handle [open $::env(RESULTS_DIR)/5_4_eco_clear.txt a]
    foreach name $names {
        puts $handle $name
    }
    close $handle
    error "eco: detailed route stopped ($message), [llength $names] nets of pins without access listed for the next attempt"
}

# Port buffers and nets named with bare brackets, as scan_stitch.tcl once named them, do not
# survive the trip through SPEF into sign-off's netlist (run 9: scan_out_buffer\[15\]:A not
# found), so they are renamed with an underscore before anything is written
proc fc::eco_write {} {
    set block [ord::get_db_block]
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
}
