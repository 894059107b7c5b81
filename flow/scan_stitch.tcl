source $::env(FC_FLOW)/plan.tcl

# SCAN CHAINS
# Stitched by location after global placement: chains 0 to 14 take the core_clk flops, split
# into vertical strips of equal count, and chain 15 takes every hclk flop. Within a chain the
# order snakes through bands two and a half rows deep from north to south.
# SDFH has only QN, so every flop inverts: a flop at position k (1 from scan_in) holds the
# shifted bit inverted when k is even, and scan_out is scan_in delayed by the chain length,
# inverted when that length is odd. scan_chains.txt lists every chain in order.
set db [ord::get_db]
set block [ord::get_db_block]
set band [fc::dbu 0.675]

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
}

# Scan flops clocked from a clock port, through clock gates, buffers and inverters
proc clock_sinks {port} {
    set sinks {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "CLK"} {
                lappend sinks $inst
            } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[is_repeater $master]} {
                lappend pending [[output_of $inst] getNet]
            }
        }
    }
    return $sinks
}

proc snake {insts band} {
    set keyed {}
    set top [[[ord::get_db_block] getCoreArea] yMax]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {($top - $y) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A port buffer next to the pin, left for detailed placement to legalize
proc port_buffer {name input output bterm} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [input_of $buffer] connect $input
    [output_of $buffer] connect $output
    set core [$block getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [fc::dbu 1])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [fc::dbu 1])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# DOMAINS
set core_flops [clock_sinks core_clk]
set hclk_flops [clock_sinks hclk]
set unclocked 0
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all_scan
    }
}
set clocked [expr {[llength $core_flops] + [llength $hclk_flops]}]
if {$clocked != $all_scan || [llength [lsort -unique [concat $core_flops $hclk_flops]]] != $clocked} {
    utl::error FLW 902 "scan_stitch: $all_scan scan flops, $clocked reached from core_clk or hclk once"
}

# CHAINS
set core_chains [expr {$fc::scan_chains - 1}]
set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [snake [lrange $by_x $first $last] $band]
}
dict set chains $fc::hclk_chain [snake $hclk_flops $band]

# STITCH
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position instance inverted"
dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set head [odb::dbNet_create $block "scan_head_$chain"]
    port_buffer "scan_in_buffer_$chain" $net $head $scan_in

    set previous $head
    set position 1
    foreach flop $flops {
        set held [$previous isDoNotTouch]
        $previous setDoNotTouch 0
        [$flop findITerm SI] connect $previous
        $previous setDoNotTouch $held
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $previous
        }
        puts $listing "$chain $position [$flop getName] [expr {$position % 2 == 0}]"
        incr position
    }

    # scan_out is tied low in the netlist: its tie, and the port buffer if there is one,
    # give way to a buffer from the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT" && ([is_repeater [$inst getMaster]] || [string match TIE* [[$inst getMaster] getName]])} {
            set input [input_of $inst]
            if {$input ne ""} {
                set tie_net [$input getNet]
                odb::dbInst_destroy $inst
                if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                    set tie [[lindex [$tie_net getITerms] 0] getInst]
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $tie_net
                }
            } elseif {[llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    set tail [odb::dbNet_create $block "scan_tail_$chain"]
    $scan_out connect $tail
    set held [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    port_buffer "scan_out_buffer_$chain" $previous $tail $scan_out
    $previous setDoNotTouch $held
    puts "scan_stitch: chain $chain, [llength $flops] flops"
}
close $listing
