# Trunk-only detailed route: every other signal net removed, M2 to M5 blocked outside small
# windows around the trunk pins. Windows per layer, in um: FC_WIN = {layer dx dy ...}.
read_db $::env(FC_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set names [split [string trim [read [open $::env(FC_TRUNK)]]] \n]
set trunk {}
foreach name $names {
    dict set trunk $name [$block findNet $name]
}
puts "trunk nets [dict size $trunk]"

# M6 AND M7 GUIDES ONE ROUTING CELL WIDER
set grid [$block getGCellGrid]
set cell_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set cell_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set added 0
dict for {name net} $trunk {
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
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# OBSTRUCTIONS OUTSIDE THE WINDOWS
set mine {}
set keep_boxes {}
foreach {layer dx dy} $::env(FC_WIN) {
    set grow_x [expr {round($dx * 1000)}]
    set grow_y [expr {round($dy * 1000)}]
    set windows [lmap pin $pins {
        lassign $pin x1 y1 x2 y2
        list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]
    }]
    lappend keep_boxes {*}$windows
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
set margin [expr {[info exists ::env(FC_MARGIN)] ? $::env(FC_MARGIN) : 2000}]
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
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(FC_OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

foreach obstruction $mine {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(FC_OUTPUT).odb
