# DETAILED ROUTE OF THE ECO ROUND
# Shared by eco.tcl (first attempt, in the repair session) and eco_retry.tcl (each further
# attempt, in a fresh session from the database written before the first one).
#
# The router can stop with DRT-1231 on a pin of an untouched cell beside a new one (run 13:
# u_rxdma_pipe.out_data[194] SE, 13 minutes in). The nets of the pins it names are written to
# 5_4_eco_clear.txt and the attempt fails; the next one starts from 5_4_eco_grt.odb in a new
# session, clears the wires of every net listed so far and routes again. Run 13 routed again
# in the same session after the stop and was left with 308 violations, so no attempt follows
# another in one session.

proc fc::eco_route {} {
    set block [ord::get_db_block]
    set log_file $::env(FC_ECO_LOG)
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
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
