set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set design [expr {[info exists ::env(FC_DESIGN)] ? $::env(FC_DESIGN) :
    "$root/build/flow/results/asap7/fc_tx_crypt/base/6_final.odb"}]
set platform "$flow_home/platforms/asap7"
set rules "$platform/rcx_patterns.rules"
set limit 80.0                  ;# core_clk skew over all sinks, ps
set macro_count 13
set failures 0

# Sign-off's SPEF files, one a corner, replace our own extraction when both are given
set spef [dict create]
foreach {corner variable} {ss FC_SPEF_SS ff FC_SPEF_FF} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict set spef $corner $::env($variable)
    }
}

# REPORTING
proc item {name ok detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "check_skew: $failures items failed" : "check_skew: all items passed"}]
    exit [expr {$failures ? 1 : 0}]
}

proc some {names {count 4}} {
    set shown [lrange $names 0 [expr {$count - 1}]]
    return [expr {[llength $names] > $count ? "[join $shown {, }] and [expr {[llength $names] - $count}] more" : [join $shown {, }]}]
}

# INPUTS
set inputs [list $design $rules {*}[dict values $spef]]
foreach path $inputs {
    if {![file readable $path]} {
        item inputs 0 "missing $path"
        finish
    }
}
if {[dict size $spef] == 1} {
    item inputs 0 "FC_SPEF_SS and FC_SPEF_FF must be given together"
    finish
}

define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2*] {
        read_liberty -corner $corner $lib
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL" || [$block findNet core_clk] eq "NULL"} {
    item inputs 0 "no block with a core_clk net in $design"
    finish
}
item inputs 1 $design

# CLOCK TREE
# Traced from core_clk through every cell with a combinational arc from the loaded pin. A clock
# gate's clock pin is a sink of the tree above it, and a pin with a clock-to-output or a setup
# arc is a register sink (a flop, or a macro read or write clock).
proc arc_roles {iterm} {
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    set roles {}
    if {$cell eq "NULL" || $cell eq ""} {
        return $roles
    }
    foreach arcs [$cell timing_arc_sets] {
        if {[[$arcs from] name] eq [[$iterm getMTerm] getName]} {
            lappend roles [$arcs role]
        }
    }
    return $roles
}

set tree_nets {}
set sinks [dict create flop {} gate {} macro {}]
set others {}
set domain_of [dict create]
set queue [list [list [$block findNet core_clk] free]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    if {[dict exists $tree_nets [$net getName]]} continue
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set roles [arc_roles $iterm]
        if {"combinational" in $roles} {
            set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
            set below $domain
            if {![$cell is_buffer] && ![$cell is_inverter]} {
                dict lappend sinks gate $name
                dict set domain_of $name $domain
                set below [$inst getName]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $below]
                }
            }
        } elseif {"Reg Clk to Q" in $roles || "setup" in $roles} {
            dict lappend sinks [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}] $name
            dict set domain_of $name [expr {[[$inst getMaster] isBlock] ? "macro" : $domain}]
        } else {
            lappend others $name
        }
    }
}

set macros [lsort -unique [lmap name [dict get $sinks macro] {file dirname $name}]]
set counts "[llength [dict get $sinks flop]] flops, [llength [dict get $sinks gate]] clock gates, [llength [dict get $sinks macro]] clock pins of [llength $macros] macros"
set found_all [expr {[llength $macros] == $macro_count && [llength [dict get $sinks flop]] && ![llength $others]}]
item clock_sinks $found_all [expr {[llength $others] ? "[llength $others] loads are neither a register nor a tree cell: [some $others]" : \
    "$counts on [dict size $tree_nets] nets, $macro_count macros expected"}]

# PARASITICS
set unrouted {}
dict for {name net} $tree_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[info exists ::env(FC_ESTIMATE)] && $::env(FC_ESTIMATE) eq "1"} {
    # A trial figure for a tree database before routing (doc/plan.rst, clock tree): wires
    # estimated from placement, clock nets with M5's resistance as the tree was built
    source $root/flow/plan.tcl
    set_wire_rc -signal -layer M3
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    item parasitics 1 "placement estimate (FC_ESTIMATE=1), a trial figure and not a routed one"
} elseif {[dict size $spef]} {
    dict for {corner path} $spef {
        read_spef -corner $corner $path
    }
    item parasitics 1 "sign-off SPEF [dict get $spef ss] and [dict get $spef ff]"
} elseif {[llength $unrouted]} {
    item parasitics 0 "[llength $unrouted] of [dict size $tree_nets] core_clk tree nets have no wires: [some $unrouted]"
    finish
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set handle [file tempfile extracted .spef]
    close $handle
    write_spef $extracted
    foreach corner {ss ff} {
        read_spef -corner $corner $extracted
    }
    file delete $extracted
    item parasitics 1 "extracted from the block's wires with [file tail $rules]"
}

# SKEW
# The functional mode holds scan shift and test mode off, so every clock gate passes the clock.
# Each sink's figure is the late arrival of its rising clock pin, at each corner.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max
set clock [sta::find_clock core_clk]

set arrivals [dict create]
set missing {}
foreach group {flop gate macro} {
    foreach name [dict get $sinks $group] {
        set pin [get_pins $name]
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        set seen {}
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ core_clk ([v^]) \(clock prop\)} [$path tag] -> corner mark]} continue
            set edge_time [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
            dict set arrivals $corner $name [expr {([$path arrival] - $edge_time) * 1e12}]
            lappend seen $corner
        }
        $paths finish
        if {"ss" ni $seen || "ff" ni $seen} {
            lappend missing $name
        }
    }
}
if {[llength $missing]} {
    item clock_arrivals 0 "[llength $missing] sinks have no propagated core_clk arrival: [some $missing]"
}

foreach corner {ss ff} {
    if {![dict exists $arrivals $corner]} {
        item skew_$corner 0 "no core_clk arrival at the $corner corner"
        continue
    }
    set times [dict get $arrivals $corner]

    # Skew is taken over the register sinks, flops and macro clock pins. A clock gate's clock pin
    # is inside the tree, so its arrival is only shown in the spread.
    set register_times [dict create]
    foreach group {flop macro} {
        foreach name [dict get $sinks $group] {
            if {[dict exists $times $name]} {
                dict set register_times $name [dict get $times $name]
            }
        }
    }
    set order [lsort -real -stride 2 -index 1 $register_times]
    lassign [lrange $order 0 1] early_pin early
    lassign [lrange $order end-1 end] late_pin late
    set skew [expr {$late - $early}]
    set spread {}
    foreach group {flop gate macro} {
        set values [lmap name [dict get $sinks $group] {expr {[dict exists $times $name] ? [dict get $times $name] : [continue]}}]
        if {[llength $values]} {
            lappend spread [format "%s %.0f to %.0f" $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    # Arrivals by sink group: free flops, the flops below each clock gate, and macro pins
    set groups [dict create]
    dict for {name value} $register_times {
        dict lappend groups [dict get $domain_of $name] $value
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        puts [format "group %-3s %-60s %5d sinks, %6.1f to %6.1f ps, mean %6.1f" $corner $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]]
    }

    item skew_$corner [expr {$skew <= $limit}] [format "%.1f ps over %d sinks (limit %.0f ps), earliest %s %.1f, latest %s %.1f; %s" \
        $skew [dict size $register_times] $limit $early_pin $early $late_pin $late [join $spread {, }]]
}

finish
