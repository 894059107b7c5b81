set flow_home /opt/orfs/flow
foreach lib [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $flow_home/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $::env(FC_DESIGN)
set block [ord::get_db_block]

# NON-LEAF NETS AS CHECK_RULES FINDS THEM
proc passes_clock {iterm} {
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return 0
    }
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "combinational" && [[$arcs from] name] eq [[$iterm getMTerm] getName]} {
            return 1
        }
    }
    return 0
}
set tree_nets {}
set trunk {}
set queue [list [$block findNet core_clk]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree_nets [$net getName]]} continue
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![passes_clock $iterm]} continue
        set outputs {}
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
                lappend outputs [$output getNet]
            }
        }
        if {![llength $outputs]} continue
        dict set trunk [$net getName] $net
        lappend queue {*}$outputs
    }
}
set handle [open $::env(FC_OUT) w]
set pins 0
dict for {name net} $trunk {
    puts $handle $name
    incr pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
close $handle
puts "tree nets [dict size $tree_nets] trunk nets [dict size $trunk] trunk pins $pins"
set types {}
dict for {name net} $trunk { dict incr types [$net getSigType] }
puts "sig types $types"
