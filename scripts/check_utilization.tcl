set root [file normalize [file join [file dirname [info script]] ..]]
set results "$root/build/flow/results/asap7/fc_tx_crypt/base"
set design [expr {[info exists ::env(FC_DESIGN)] ? $::env(FC_DESIGN) : "$results/6_final.odb"}]
set netlist [expr {[info exists ::env(FC_SYNTH)] && $::env(FC_SYNTH) ne "" ? $::env(FC_SYNTH) : "$results/1_2_yosys.v"}]
set final_limit 70.0            ;# percent of the core, cells and macros, fill and decap left out
set failures 0

# REPORTING
proc item {name ok detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "check_utilization: $failures items failed" : "check_utilization: all items passed"}]
    exit [expr {$failures ? 1 : 0}]
}

# INPUTS
foreach path [list $design $netlist "$root/flow/plan.tcl"] {
    if {![file readable $path]} {
        item inputs 0 "missing $path"
        finish
    }
}
read_db $design
source $root/flow/plan.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
    item inputs 0 "no block in $design"
    finish
}
item inputs 1 "$design and $netlist"
set core [$block getCoreArea]
set core_area [expr {[fc::um [$core dx]] * [fc::um [$core dy]]}]

proc master_area {master} {
    return [expr {[fc::um [$master getWidth]] * [fc::um [$master getHeight]]}]
}

# SYNTHESIZED NETLIST
# Every line that opens an instance of a library master counts that master once. Flops count
# at the size of their scan twin, as the outline was sized (flow/core_area.tcl).
set areas {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set areas [$master getName] [master_area $master]
    }
}
set area 0.0
set instances 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> name] && [dict exists $areas $name]} {
        regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} name
        set area [expr {$area + [dict get $areas $name]}]
        incr instances
    }
}
close $handle
if {!$instances} {
    item utilization_synth 0 "no library cell found in $netlist"
} else {
    set share [expr {100.0 * $area / $core_area}]
    set target [expr {100.0 * $fc::utilization}]
    item utilization_synth [expr {abs($share - $target) <= 1.0}] [format "%.1f%% (%d cells and macros, %.0f um2) of the %.1f x %.1f um core, target %.0f%% +- 1" \
        $share $instances $area [fc::um [$core dx]] [fc::um [$core dy]] $target]
}

# FINAL LAYOUT
set area 0.0
set instances 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set area [expr {$area + [master_area [$inst getMaster]]}]
    incr instances
}
set share [expr {100.0 * $area / $core_area}]
item utilization_final [expr {$instances && $share <= $final_limit}] [format "%.1f%% (%d placed cells and macros, %.0f um2), limit %.0f%%" \
    $share $instances $area $final_limit]
finish
