source $::env(FC_FLOW)/padding.tcl
source $::env(FC_FLOW)/plan.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc fc::repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Nets of a clock's tree that clock registers directly, reached through buffers and inverters
# only (clock gates end the search: their branches are gated)
proc fc::free_leaf_nets {port} {
    set leaves {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[fc::repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getSigType] ni {POWER GROUND}} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[fc::is_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc fc::driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin that pre_cts.tcl took off joins the free leaf net whose driver stands nearest to it,
# so that the macros are clocked with the flops around them.
set leaves {}
foreach clock [lsort -unique [lmap entry $::fc_sram_clocks {lindex $entry 2}]] {
    dict set leaves $clock [fc::free_leaf_nets $clock]
}
foreach entry $::fc_sram_clocks {
    lassign $entry inst_name pin clock
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [dict get $leaves $clock] {
        set location [fc::driver_location $net]
        if {$location eq ""} continue
        lassign $location x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 911 "post_cts: no leaf net of $clock for $inst_name/$pin"
    }
    $iterm connect $best
    puts [format "post_cts: %s/%s on %s, driver %.1f um away" $inst_name $pin [$best getName] [fc::um $best_distance]]
}

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the flow's SDC is read again here and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(FC_FLOW)/fc_tx_crypt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK ARRIVAL
source $::env(FC_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

# REPAIR
# Setup first with the flow's cell set, then hold with the hold-delay cells (HB*) freed: the
# platform's *xp* pattern bars them, and a delay cell does the work of several buffers.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
