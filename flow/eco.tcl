source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/padding.tcl
source $::env(FC_FLOW)/eco_route.tcl
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
# Port budgets count from the register nearest the mean clock arrival. 5_route.sdc names the
# one chosen on the tree's estimate after clock tree synthesis; sign-off chooses again on the
# extracted block, and run 17's input paths into rxdma stage 1 read 18.1 ps here against
# +6.3 ps there. The flow's SDC is read again on these parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(FC_FLOW)/fc_tx_crypt.sdc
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

# SLEW ON THE ROUTED WIRES
# The flow repairs slew on the global route's estimate with a 20% margin, and the routed wires
# still came out over at SS: run 17's sign-off had 23 pins over 0.32 ns (16 SE pins of the
# stage-1 scan-enable net inside its region at up to 0.3346 ns behind a BUFx5; 5 bus pins
# behind INVx6 RVT drivers, up to 0.3266 ns; one AO21x1 driving a 65 um net, 0.328 ns). This extraction gives the same slews as
# sign-off's to 0.01 ps on those pins. Each driver of a pin over fc::eco_slew_target steps up
# its ladder (the same cell in LVT, then larger LVT sizes; SLVT cells larger SLVT sizes) until
# the pin is under it, judged on these parasitics. The steps are applied in the round below.
namespace eval fc {
    variable eco_slew_target 305.0   ;# ps at SS: 15 ps under the libraries' 320 ps
}

proc fc::eco_ladder {master_name} {
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\w+?)_ASAP7_75t_(R|L|SL)$} $master_name -> base size vt]
        || [string match HB* $base]} {
        return {}
    }
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set target_vt [expr {$vt eq "SL" ? "SL" : "L"}]
    set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
    set sizes {}
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${base}x\\w+?_ASAP7_75t_${target_vt}\$" $name]} continue
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
            set banned 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} { set banned 1 }
            }
            if {$banned} continue
            if {[$candidate getWidth] < [$master getWidth]} continue
            if {$name eq $master_name} continue
            lappend sizes [list [$candidate getWidth] $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -unique $sizes]] {lindex $entry 1}]
}

proc fc::eco_slew_pins {limit} {
    # report_check_types -verbose gives each pin as 'Pin NAME ^ (corner C)' and then 'slew VALUE'
    set path $::env(REPORTS_DIR)/5_4_eco_slew.rpt
    report_check_types -max_slew -max_count 2000 -verbose > $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^max slew} $text]} {
        error "eco: no max slew section in $path"
    }
    set found {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^Pin (\S+) } $line -> pin]} continue
        if {[regexp {^slew\s+([-0-9.]+)} $line -> slew]} {
            if {$pin eq ""} { error "eco: a slew line without its pin in $path" }
            if {$slew > $limit && ![dict exists $found $pin]} { dict set found $pin $slew }
            set pin ""
        }
    }
    return $found
}

set slew_steps {}
set slew_over [fc::eco_slew_pins $fc::eco_slew_target]
puts "eco: [dict size $slew_over] pins over $fc::eco_slew_target ps on the routed wires"
dict for {pin slew} $slew_over {
    set sta_pin [get_pins $pin]
    set net [get_nets -of_objects $sta_pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set inst_name [get_full_name $cell]
    if {[dict exists $slew_steps $inst_name]} continue
    set original [get_property $cell ref_name]
    set chosen $original
    foreach step [fc::eco_ladder $original] {
        replace_cell $cell $step
        set chosen $step
        if {[get_property $sta_pin slew_max] <= $fc::eco_slew_target} break
    }
    set after [get_property $sta_pin slew_max]
    puts [format "eco: slew %s %.1f ps, driver %s %s -> %s, %.1f ps" $pin $slew $inst_name $original $chosen $after]
    if {$chosen ne $original} {
        dict set slew_steps $inst_name [list $original $chosen]
    }
}
# The steps are taken back here and applied inside the round, after the incremental global
# route has started, so that the moved pins are routed again
dict for {inst_name entry} $slew_steps {
    replace_cell [get_cells $inst_name] [lindex $entry 0]
}
puts "eco: [dict size $slew_steps] drivers step up for slew"

# PORT REGISTERS' CLOCK
# Sign-off holds the clock arrival at each register on a port path within 50 ps of the mean
# arrival at its clock's registers (port budgets count from that mean). Run 17's latest were
# rxdma stage-1 flops, 53.7 ps after the mean at SS: their leaf buffers sit in the stage-1 region at the south edge, 70 um
# below the level-4 buffer that drives them (clkbuf_4_14__f, BUFx8 LVT at mid-die), and its
# routed net reached them with 104 ps of slew. Above the core_clk port registers later than
# the mean by fc::eco_port_late, leaf buffers and the buffers that drive them take the SLVT
# flavour of the same cell: the layout is the same, so no wire moves. A swap stays only if
# the latest port register comes closer to the mean at SS; the round's setup and hold repair
# follows. The port registers here are those joined to a core_clk port through buffers and
# inverters only, so all are on port paths; the mean is over every flop's clock pin.
namespace eval fc {
    variable eco_port_late 40.0     ;# ps after the mean at SS late: candidates
    variable eco_port_target 50.0   ;# ps after the mean at SS late: enough (sign-off, which
                                    ;# counts midway between early and late, read 53.7 ps
                                    ;# where this reads 61.1 on run 17's block)
}

proc fc::eco_port_net {net io} {
    # The port reached from a net through buffers and inverters, or {}
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        if {$io eq "INPUT" && [$iterm isOutputSignal]} {
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { return [fc::eco_port_net [$other getNet] INPUT] }
            }
        }
        if {$io eq "OUTPUT" && [$iterm isInputSignal]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set port [fc::eco_port_net [$other getNet] OUTPUT]
                    if {$port ne ""} { return $port }
                }
            }
        }
    }
    return {}
}

proc fc::eco_port_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![fc::is_flop [$inst getMaster]]} continue
        set port [fc::eco_port_net [[$inst findITerm D] getNet] INPUT]
        if {$port eq ""} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set port [fc::eco_port_net [$iterm getNet] OUTPUT] }
            }
        }
        if {$port eq "" || [string match ahb_* $port] || [string match scan_* $port]} continue
        lappend pins [get_pins [$inst getName]/CLK]
    }
    return $pins
}

# The latest port register's arrival after the mean arrival at all flops' clock pins, both at
# SS late (the round's slow corner), and the port registers later than fc::eco_port_late
proc fc::eco_port_lateness {clock_pins} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[fc::is_flop [$inst getMaster]]} {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    set latest -1e9
    set late {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival - $mean)}]
        if {$arrival - $mean > $fc::eco_port_late} { lappend late $pin }
    }
    return [list $mean $latest $late]
}

proc fc::eco_clock_driver {iterm} {
    # The buffer that drives the net of a clock input pin, or NULL
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
            return [$other getInst]
        }
    }
    return NULL
}

set clock_swaps {}
set port_pins [fc::eco_port_clock_pins]
lassign [fc::eco_port_lateness $port_pins] mean latest late
puts [format "eco: %d core_clk port registers, mean flop clock arrival %.1f ps, latest port register %.1f ps after it at SS, %d later than %.0f ps" \
    [llength $port_pins] $mean $latest [llength $late] $fc::eco_port_late]
# Candidates: the leaf buffer of each late register and the buffer above it, those above the
# most late registers first. One at a time, until the latest is within fc::eco_port_target:
# each swap takes as much from the setup slack of the input paths into those registers.
set below {}
foreach pin $late {
    set leaf [fc::eco_clock_driver [sta::sta_to_db_pin $pin]]
    if {$leaf eq "NULL"} continue
    set above [fc::eco_clock_driver [lindex [lmap i [$leaf getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0]]
    foreach inst [list $leaf $above] {
        if {$inst ne "NULL" && [regexp {^BUF\w+_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
            dict incr below [$inst getName]
        }
    }
}
set candidates {}
foreach {name count} $below { lappend candidates [list $name $count] }
set candidates [lmap entry [lsort -integer -decreasing -index 1 [lsort -index 0 $candidates]] {lindex $entry 0}]
set now $latest
foreach inst_name $candidates {
    if {$now <= $fc::eco_port_target} break
    set cell [get_cells $inst_name]
    set original [get_property $cell ref_name]
    set swapped [regsub {_ASAP7_75t_(R|L)$} $original {_ASAP7_75t_SL}]
    replace_cell $cell $swapped
    lassign [fc::eco_port_lateness $port_pins] - next -
    if {$next < $now} {
        dict set clock_swaps $inst_name [list $original $swapped]
        puts [format "eco: clock buffer %s %s -> %s, latest port register %.1f -> %.1f ps after the mean" \
            $inst_name $original $swapped $now $next]
        set now $next
    } else {
        replace_cell $cell $original
    }
}
puts [format "eco: %d clock buffers above the late port registers to SLVT, latest port register %.1f -> %.1f ps after the mean at SS" \
    [dict size $clock_swaps] $latest $now]

# CORE-CLOCK SKEW
# The specification bounds core-clock skew to 80 ps. Run 17's block read 98.7 ps at SS in
# scripts/check_skew.tcl (65.7 ps at FF): AES round units 0, 2 and 3 were the earliest sinks
# (their gated trees, from 266 ps) and the rxdma stage-1 flops the latest (to 365 ps), around a
# bulk about 70 ps wide. Leaf buffers, and the buffers above them, change flavour one at a time
# here, like the port-register step: the buffer above the latest sink to the next faster
# flavour, or that above the earliest to the next slower one, whichever extreme lies farther
# from the mean, while the spread shrinks. A swap that does not shrink it is taken back, and the
# step stops at fc::eco_skew_target or after fc::eco_skew_swaps swaps. The figure is the late
# arrival at SS with the SDC's derates, over flop and macro clock pins of core_clk; on run 17's
# block it read 107.1 ps where check_skew.tcl, without derates, read 98.7 ps.
namespace eval fc {
    variable eco_skew_target 72.0   ;# ps at SS late: check_skew.tcl read 0.92 times this figure on run 17
    variable eco_skew_swaps 60
}

proc fc::eco_core_sinks {} {
    set pins {}
    set core [get_clocks core_clk]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set pin_name [expr {[fc::is_flop $master] ? "CLK" : ([$master isBlock] ? "clk" : "")}]
        if {$pin_name eq ""} continue
        set pin [get_pins -quiet [$inst getName]/$pin_name]
        if {[llength $pin] != 1} continue
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_property $c full_name}] core_clk] < 0} continue
        lappend pins $pin
    }
    return $pins
}

# {earliest-pin latest-pin spread mean}
proc fc::eco_skew {pins} {
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        if {$arrival < $low} { set low $arrival; set early $pin }
        if {$arrival > $high} { set high $arrival; set late $pin }
    }
    return [list $early $late [expr {$high - $low}] [expr {$sum / [llength $pins]}] $low $high]
}

proc fc::eco_flavour_step {master_name direction} {
    # The next faster (SL before L before R) or slower flavour of a buffer, or ""
    if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} $master_name -> stem vt]} { return "" }
    set order {R L SL}
    set next [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$next < 0 || $next >= [llength $order]} { return "" }
    return ${stem}_ASAP7_75t_[lindex $order $next]
}

set skew_swaps {}
set sink_pins [fc::eco_core_sinks]
lassign [fc::eco_skew $sink_pins] early late spread mean low high
set skew_before $spread
puts [format "eco: core_clk skew %.1f ps at SS late over %d sinks (%s %.1f to %s %.1f ps)" \
    $spread [llength $sink_pins] [get_full_name $early] $low [get_full_name $late] $high]
set tried {}
while {$spread > $fc::eco_skew_target && [dict size $skew_swaps] < $fc::eco_skew_swaps} {
    # The extreme farther from the mean first, then the other one
    set sides [list [list $late faster] [list $early slower]]
    if {$high - $mean < $mean - $low} {
        set sides [lreverse $sides]
    }
    set done 0
    foreach side $sides {
        lassign $side pin direction
        # The buffers above the pin, nearest first
        set chain {}
        set inst [fc::eco_clock_driver [sta::sta_to_db_pin $pin]]
        while {$inst ne "NULL" && [llength $chain] < 3} {
            lappend chain $inst
            set inst [fc::eco_clock_driver [lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0]]
        }
        foreach inst $chain {
            set name [$inst getName]
            if {[dict exists $tried $name,$direction]} continue
            dict set tried $name,$direction 1
            set original [[$inst getMaster] getName]
            set swapped [fc::eco_flavour_step $original $direction]
            if {$swapped eq ""} continue
            set cell [get_cells $name]
            replace_cell $cell $swapped
            lassign [fc::eco_skew $sink_pins] new_early new_late new_spread new_mean new_low new_high
            if {$new_spread < $spread} {
                set first [expr {[dict exists $skew_swaps $name] ? [lindex [dict get $skew_swaps $name] 0] : $original}]
                dict set skew_swaps $name [list $first $swapped]
                puts [format "eco: clock buffer %s %s -> %s, skew %.1f -> %.1f ps" $name $original $swapped $spread $new_spread]
                lassign [list $new_early $new_late $new_spread $new_mean $new_low $new_high] early late spread mean low high
                set done 1
                break
            }
            replace_cell $cell $original
        }
        if {$done} break
    }
    if {!$done} break
}
puts [format "eco: %d clock buffers change flavour for skew, %.1f -> %.1f ps at SS late" [dict size $skew_swaps] $skew_before $spread]
# The port registers' latest arrival after these swaps, which the step above bounded
lassign [fc::eco_port_lateness $port_pins] - latest_after -
puts [format "eco: latest port register %.1f ps after the mean at SS late" $latest_after]
dict for {inst_name entry} $skew_swaps {
    replace_cell [get_cells $inst_name] [lindex $entry 0]
}
dict for {inst_name entry} $clock_swaps {
    replace_cell [get_cells $inst_name] [lindex $entry 0]
}

# REPAIR ROUND
# Only a block that misses setup or hold, or has weak bus drivers, slew steps or clock swaps,
# is touched. New and resized cells are placed with the others locked, the nets whose pins moved lose their wires, and the
# router fills them in.
if {$setup < 0 || $hold < 0 || [llength $weak_drivers] || [dict size $slew_steps] || [dict size $clock_swaps]
    || [dict size $skew_swaps]} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    # A swap between flavours of one cell (the same layout) is made before the incremental global
    # route starts: the global router marks every net of a cell swapped while it runs as changed,
    # and the nets' wires are lost. Run 22's round swapped 26 clock buffers in flavour after the
    # start, and the 36 trunk nets on them lost their FIXED wires (the trunk comparison after the
    # round then failed on 34 of them). Other swaps change the cell's size and go after the start,
    # so that their nets are routed again.
    set flavour_swaps {}
    set size_swaps {}
    dict for {inst_name entry} [dict merge $slew_steps $clock_swaps $skew_swaps] {
        lassign $entry original swapped
        if {[regsub {_ASAP7_75t_(SL|L|R)$} $original {}] eq [regsub {_ASAP7_75t_(SL|L|R)$} $swapped {}]} {
            dict set flavour_swaps $inst_name $swapped
        } else {
            dict set size_swaps $inst_name $swapped
        }
    }
    dict for {inst_name swapped} $flavour_swaps {
        [sta::sta_to_db_inst [get_cells $inst_name]] swapMaster [[ord::get_db] findMaster $swapped]
    }
    puts "eco: [dict size $flavour_swaps] swaps in flavour before the incremental global route, [dict size $size_swaps] in size after its start"
    global_route -start_incremental
    foreach entry $weak_drivers {
        lassign $entry inst vt
        $inst swapMaster [[ord::get_db] findMaster INVx6_ASAP7_75t_$vt]
    }
    dict for {inst_name swapped} $size_swaps {
        [sta::sta_to_db_inst [get_cells $inst_name]] swapMaster [[ord::get_db] findMaster $swapped]
    }
    fc::eco_report "after the slew and clock steps"
    # A repair that stops (run 11: RSZ-0074 on a partly rebuilt global route) leaves what it
    # changed in place, and the round goes on to route it, so the figures below show the result
    # A margin of 8 ps: run 17's block read 6.8 ps here and 6.3 ps at sign-off on the same path
    if {[catch {repair_timing -setup -setup_margin 8 -verbose} message]} {
        puts "eco: setup repair stopped: $message"
    }
    unset_dont_use [get_lib_cells HB*]
    if {[catch {repair_timing -hold -hold_margin 5 -verbose} message]} {
        puts "eco: hold repair stopped: $message"
    }
    fc::eco_report "after repair, before routing"
    # A cell that changed only its threshold flavour keeps its place (the flavours share one
    # layout), so that its wires stay: the clock buffers above the late port registers
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [regsub {_ASAP7_75t_(SL|L|R)$} [lindex [dict get $before $name] 0] {}]
               eq [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]} {
            $inst setPlacementStatus LOCKED
        }
    }
    # New and resized cells keep one site from their neighbours. The rxdma stage registers go
    # unpadded (padding.tcl), and run 13's round put a cell against one of them, whose SE pin
    # then had no access point in the detailed route (DRT-1231). Group members stay unpadded,
    # since the detailed placer crashes on padded members.
    set fresh {}
    set counts {new 0 resized 0 other 0}
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL"} {
            lappend fresh $cell
            set name [$inst getName]
            if {![dict exists $before $name]} {
                dict incr counts new
            } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                dict incr counts resized
            } else {
                dict incr counts other
            }
        }
    }
    puts "eco: unlocked cells outside the stage regions: $counts"
    if {[llength $fresh]} {
        set_placement_padding -instances $fresh -left 1 -right 1
    }
    puts "eco: [llength $fresh] new or resized cells padded by one site"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    # A cell that only changed its threshold flavour in place keeps its wires: the flavours of a
    # cell share one layout. Run 13's round cleared every net of such cells, clock leaf nets of
    # resized flops among them, and the router then tore up untouched neighbours (308 violations).
    set touched {}
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] old_master old_location
            if {$old_master eq $master && $old_location eq [$inst getLocation]} continue
            if {$old_location eq [$inst getLocation]
                && [regsub {_ASAP7_75t_(SL|L|R)$} $old_master {}] eq [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]} {
                incr kept
                continue
            }
        }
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
            error "eco: trunk net $name would lose its FIXED wire (a cell on it moved or changed size)"
        }
    }
    fc::eco_trunk_wired $block $trunk "before the incremental global route ends"
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets rerouted, $kept cells changed only in flavour kept their wires"
    # The incremental router counts the untouched wires as fixed and reports overflow that the
    # detailed router clears (run 9), so congestion is allowed here
    global_route -end_incremental -allow_congestion
    fc::eco_trunk_wired $block $trunk "after the incremental global route"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
    fc::eco_route
}

fc::eco_write
