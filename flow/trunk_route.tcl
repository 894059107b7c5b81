# TRUNK ROUTE, ONE PASS (doc/plan.rst, "Trunk route")
# The core_clk trunk nets routed alone on a copy of the global-routed block: every other signal
# net is removed, as are the cells more than FC_MARGIN (um) from a pin window, the M6 and M7
# guides are widened by one routing cell, and M2 to M5 are obstructed outside the pin windows,
# so that a net leaves M6 and M7 only at its own pins. Called by flow/trunk.sh.
#   FC_INPUT    database (the global-routed block, or an earlier pass's trunk-only block)
#   FC_TRUNK    trunk net names, one a line
#   FC_ONLY     optional: the nets this pass routes; every other trunk net keeps its wire as it
#               is in FC_INPUT and stays only where it comes within FC_NEAR (um) of these
#   FC_WIN      windows per layer around each pin box, {layer dx dy ...} in um; M5's window
#               is the pin's column (below), dx unused
#   FC_EXTRA    optional file of further obstructions: layer x1 y1 x2 y2 in database units
#   FC_OUTPUT   output stem: .odb, .drc.rpt and .windows (net pin layer x1 y1 x2 y2 a line)
read_db $::env(FC_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
proc env_um {name default} {
    return [expr {round(1000 * ([info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default))}]
}
set names [split [string trim [read [open $::env(FC_TRUNK)]]] \n]
set trunk {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "trunk_route: net $name not in $::env(FC_INPUT)"
    }
    dict set trunk $name $net
}
set routed $trunk
if {[info exists ::env(FC_ONLY)] && $::env(FC_ONLY) ne ""} {
    set routed {}
    foreach name [split [string trim [read [open $::env(FC_ONLY)]]] \n] {
        dict set routed $name [dict get $trunk $name]
        set net [dict get $trunk $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "trunk nets [dict size $trunk], routed in this pass [dict size $routed]"

# NETS HELD FROM AN EARLIER PASS
# Only the held wires near the nets of this pass matter to it; the others are removed from the
# copy, which keeps the pass short. Their wires in the block are taken from the earlier pass.
if {[dict size $routed] < [dict size $trunk]} {
    set near [env_um FC_NEAR 5.0]
    set areas {}
    dict for {name net} $routed {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend areas [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
        }
    }
    set dropped 0
    dict for {name net} $trunk {
        if {[dict exists $routed $name]} continue
        # The held net's extent: its guides, which hold its wire, and its pins
        set boxes [lmap guide [$net getGuides] {$guide getBox}]
        lappend boxes [$net getTermBBox]
        set close 0
        foreach box $boxes {
            foreach area $areas {
                lassign $area x1 y1 x2 y2
                if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                    set close 1
                    break
                }
            }
            if {$close} break
        }
        if {!$close} {
            dict unset trunk $name
            incr dropped
        }
    }
    puts "held nets kept near this pass [expr {[dict size $trunk] - [dict size $routed]}], removed $dropped"
}

# M6 AND M7 GUIDES ONE ROUTING CELL WIDER
# The global router's trunk guides can lie under the M6 supply pair (0.672 um against routing
# cells of 0.57 um), which leaves the detailed router no free M6 row in them
set grid [$block getGCellGrid]
set cell_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set cell_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set added 0
dict for {name net} $routed {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        if {$layer eq "M6"} {
            set rect [odb::new_Rect [$box xMin] [expr {max([$die yMin], [$box yMin] - $cell_y)}] \
                [$box xMax] [expr {min([$die yMax], [$box yMax] + $cell_y)}]]
        } elseif {$layer eq "M7"} {
            set rect [odb::new_Rect [expr {max([$die xMin], [$box xMin] - $cell_x)}] [$box yMin] \
                [expr {min([$die xMax], [$box xMax] + $cell_x)}] [$box yMax]]
        } else continue
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect 0
        incr added
    }
}
puts "guides added $added"

# PIN BOXES
set pins {}
dict for {name net} $trunk {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list $name [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "trunk pins [llength $pins]"

# Die minus the union of the windows, as rectangles in horizontal slabs
proc outside {windows die} {
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        lappend edges [expr {max($y1, [$die yMin])}] [expr {min($y2, [$die yMax])}]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    for {set i 1} {$i < [llength $edges]} {incr i} {
        set low [lindex $edges [expr {$i - 1}]]
        set high [lindex $edges $i]
        set spans {}
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {$y1 <= $low && $y2 >= $high} {
                lappend spans [list $x1 $x2]
            }
        }
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span a b
            if {$a > $x} {
                lappend rects [list $x $low $a $high]
            }
            set x [expr {max($x, $b)}]
        }
        if {$x < [$die xMax]} {
            lappend rects [list $x $low [$die xMax] $high]
        }
    }

    # Rectangles of one x span in touching slabs become one
    set open {}
    set merged {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set key "$x1 $x2"
        if {[dict exists $open $key] && [lindex [dict get $open $key] 3] == $y1} {
            dict set open $key [lreplace [dict get $open $key] 3 3 $y2]
        } else {
            if {[dict exists $open $key]} {
                lappend merged [dict get $open $key]
            }
            dict set open $key $rect
        }
    }
    return [concat $merged [dict values $open]]
}

# M5 COLUMNS
# On M5 a pin's window is one track, FC_WIN's dy beyond the pin box up and down: the M5 track
# nearest the pin's centre, within FC_COLUMN_REACH (um) of it, whose wire keeps FC_STRAP_GAP (um)
# from every M5 supply strap and whose column no earlier pin's column of overlapping height holds
# within five tracks. An M6 track step on M5 can then only be made on the pin's
# own via stack, where it is pin access.
set m5 [$tech findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_tracks [lsort -integer -unique [$m5_grid getGridX]]
set straps {}
set strap_bins {}
set taken_bins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            for {set b [expr {([$box xMin] - 1000) / 2000}]} {$b <= ([$box xMax] + 1000) / 2000} {incr b} {
                dict lappend strap_bins $b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lappend straps 1
        }
    }
}
puts "M5 supply boxes [llength $straps]"
set reach [env_um FC_COLUMN_REACH 0.6]
set strap_gap [env_um FC_STRAP_GAP 0.1]
set column_dy 800
foreach {layer dx dy} $::env(FC_WIN) {
    if {$layer eq "M5"} {
        set column_dy [expr {round($dy * 1000)}]
    }
}
# Half the window: the wire's 12 nm and the 72 nm that M5 keeps from a shape 25 nm wide or more
# (the obstruction), so that a wire on a neighbouring track (48 nm away) is too close to it.
# Columns of overlapping height keep five tracks (240 nm) apart, so that the obstruction between
# two windows is at least 72 nm wide and keeps that spacing too.
set column_half 84
set column_apart 240
set taken {}
set columns {}
set no_column 0
foreach pin $pins {
    lassign $pin - - x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2}]
    set wy1 [expr {$y1 - $column_dy}]
    set wy2 [expr {$y2 + $column_dy}]
    set candidates {}
    foreach x $m5_tracks {
        if {$x < $cx - $reach} continue
        if {$x > $cx + $reach} break
        lappend candidates [list [expr {abs($x - $cx)}] $x]
    }
    set chosen ""
    set fallback ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set x [lindex $candidate 1]
        set free 1
        set bin [expr {$x / 2000}]
        foreach strap [expr {[dict exists $strap_bins $bin] ? [dict get $strap_bins $bin] : {}}] {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sy2 < $wy1 - $strap_gap || $sy1 > $wy2 + $strap_gap} continue
            if {$x + 12 + $strap_gap > $sx1 && $x - 12 - $strap_gap < $sx2} {
                set free 0
                break
            }
        }
        if {!$free} continue
        if {$fallback eq ""} {
            set fallback $x
        }
        foreach column [expr {[dict exists $taken_bins $bin] ? [dict get $taken_bins $bin] : {}}] {
            lassign $column tx ty1 ty2
            if {abs($tx - $x) < $column_apart && $ty2 > $wy1 - 200 && $ty1 < $wy2 + 200} {
                set free 0
                break
            }
        }
        if {$free} {
            set chosen $x
            break
        }
    }
    # Where every free track is held, the nearest track clear of the straps, shared with a
    # neighbour's column (a later pass obstructs what a step there uses)
    if {$chosen eq ""} {
        incr no_column
        set chosen $fallback
    }
    if {$chosen eq ""} {
        error "trunk_route: no M5 track clear of the supply straps within reach of [lindex $pin 1]"
    }
    for {set b [expr {($chosen - 1000) / 2000}]} {$b <= ($chosen + 1000) / 2000} {incr b} {
        dict lappend taken_bins $b [list $chosen $wy1 $wy2]
    }
    lappend columns [list [expr {$chosen - $column_half}] $wy1 [expr {$chosen + $column_half}] $wy2]
}
puts "M5 columns [llength $columns], without a free track $no_column"

# OBSTRUCTIONS OUTSIDE THE WINDOWS
set mine {}
set keep_boxes {}
set window_lines {}
set windows_in {}
if {[info exists ::env(FC_WINDOWS_IN)] && $::env(FC_WINDOWS_IN) ne ""} {
    foreach line [split [string trim [read [open $::env(FC_WINDOWS_IN)]]] \n] {
        lassign $line net pin layer x1 y1 x2 y2
        dict set windows_in "$net $pin $layer" [list $x1 $y1 $x2 $y2]
    }
}
foreach {layer dx dy} $::env(FC_WIN) {
    set grow_x [expr {round($dx * 1000)}]
    set grow_y [expr {round($dy * 1000)}]
    if {$layer eq "M5"} {
        set windows $columns
    } else {
        set windows [lmap pin $pins {
            lassign $pin - - x1 y1 x2 y2
            list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]
        }]
    }
    # A later pass takes the windows of the first one, so that a held wire never lies under
    # an obstruction
    if {[dict size $windows_in]} {
        set windows [lmap pin $pins window $windows {
            set key "[lindex $pin 0] [lindex $pin 1] $layer"
            expr {[dict exists $windows_in $key] ? [dict get $windows_in $key] : $window}
        }]
    }
    lappend keep_boxes {*}$windows
    foreach pin $pins window $windows {
        lappend window_lines [list [lindex $pin 0] [lindex $pin 1] $layer {*}$window]
    }
    set rects [outside $windows $die]
    foreach rect $rects {
        lappend mine [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect]
    }
    puts "obstructions on $layer: [llength $rects]"
}
if {[info exists ::env(FC_EXTRA)] && $::env(FC_EXTRA) ne ""} {
    set extra 0
    foreach line [split [string trim [read [open $::env(FC_EXTRA)]]] \n] {
        lassign $line layer x1 y1 x2 y2
        lappend mine [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
        incr extra
    }
    puts "extra obstructions $extra"
}

# OTHER SIGNAL NETS AND FAR CELLS REMOVED
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
    $net setDoNotTouch false
    odb::dbNet_destroy $net
    incr removed
}
set margin [env_um FC_MARGIN 0.5]
set bin 2000
set marked {}
foreach box $keep_boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $margin) / $bin}]} {$i <= ($x2 + $margin) / $bin} {incr i} {
        for {set j [expr {($y1 - $margin) / $bin}]} {$j <= ($y2 + $margin) / $bin} {incr j} {
            dict set marked "$i $j" 1
        }
    }
}
set gone 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$near} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            if {[dict exists $marked "$i $j"]} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
        incr gone
    }
}
puts "nets removed $removed, far cells removed $gone, cells left [llength [$block getInsts]]"

# ROUTE AS THE FLOW DOES
# At most 20 passes: the router's near-marker passes (iteration 23 on) would rip up held FIXED
# wires, and a pass that is not clean by then does not converge (run 20's trials: 4 passes)
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(FC_OUTPUT).drc.rpt -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5

foreach obstruction $mine {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(FC_OUTPUT).odb
set handle [open $::env(FC_OUTPUT).windows w]
puts $handle [join $window_lines \n]
close $handle
