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

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pins, a twin of the nearest leaf
# buffer of the ungated register tree and fed from the same net, so that the macro is clocked
# with the flops around it. Hung straight on a leaf net, as first tried, the FIFO banks loaded
# three leaf buffers with four pins 20 to 44 um away and came 60 ps after the flops.
set leaves {}
foreach clock [lsort -unique [lmap entry $::fc_sram_clocks {lindex $entry 2}]] {
    dict set leaves $clock [fc::free_leaf_nets $clock]
}
set pins_of {}
foreach entry $::fc_sram_clocks {
    lassign $entry inst_name pin clock
    dict lappend pins_of [list $inst_name $clock] $pin
}
set index 0
dict for {key pins} $pins_of {
    lassign $key inst_name clock
    set macro [$block findInst $inst_name]
    set iterms [lmap pin $pins {$macro findITerm $pin}]
    set box [[lindex $iterms 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach net [dict get $leaves $clock] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$iterm getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq "" || ![fc::repeater $best]} {
        utl::error FLW 911 "post_cts: no leaf buffer of $clock for $inst_name"
    }

    set feed ""
    foreach iterm [$best getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            set feed [$iterm getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm connect $feed
        } else {
            $iterm connect $net
        }
    }
    foreach iterm $iterms {
        $iterm connect $net
    }

    # Beside the pin edge, outside the macro and its halo; legalization finds the site
    set macro_box [$macro getBBox]
    set side [expr {$px - [$macro_box xMin] < [$macro_box xMax] - $px ? -1 : 1}]
    set x [expr {$side < 0 ? [$macro_box xMin] - [fc::dbu 3.0] : [$macro_box xMax] + [fc::dbu 3.0]}]
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s on clkbuf_sram_%d, twin of %s %.1f um away" $inst_name $index [$best getName] [fc::um $best_distance]]
    incr index
}
global_connect
detailed_placement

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
