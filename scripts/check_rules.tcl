set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set design [expr {[info exists ::env(FC_DESIGN)] ? $::env(FC_DESIGN) :
    "$root/build/flow/results/asap7/fc_tx_crypt/base/6_final.odb"}]
set failures 0

# REPORTING
set report_lines {}
proc item {name ok detail} {
    global failures report_lines
    set line [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    lappend report_lines $line
    if {!$ok} { incr failures }
}

# RULE REPORT
# With FC_REPORT set, the items also go to that file under a header naming the database, as the
# hand-off's rule report
proc finish {} {
    global failures report_lines design
    set verdict [expr {$failures ? "check_rules: $failures items failed" : "check_rules: all items passed"}]
    puts $verdict
    if {[info exists ::env(FC_REPORT)] && $::env(FC_REPORT) ne ""} {
        set handle [open $::env(FC_REPORT) w]
        puts $handle "Manufacturability rules, measured by scripts/check_rules.tcl on [file tail $design]"
        puts $handle "rule_m7_tracks: no shape of any net on the one-wire strip of every fifth M7 track"
        puts $handle "rule_clock_layers: non-leaf core_clk nets on M6 and M7, apart from 2.0 um of pin access along the wire"
        puts $handle "rule_padding: one free site beside every cell of five or more signal pins"
        puts $handle ""
        puts $handle [join $report_lines \n]
        puts $handle $verdict
        close $handle
    }
    exit [expr {$failures ? 1 : 0}]
}

proc some {names {count 4}} {
    set shown [lrange $names 0 [expr {$count - 1}]]
    return [expr {[llength $names] > $count ? "[join $shown {; }] and [expr {[llength $names] - $count}] more" : [join $shown {; }]}]
}

# INPUTS
foreach path [list $design "$root/flow/plan.tcl"] {
    if {![file readable $path]} {
        item inputs 0 "missing $path"
        finish
    }
}
foreach lib [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $flow_home/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $design
source $root/flow/plan.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
    item inputs 0 "no block in $design"
    finish
}
set tech [ord::get_db_tech]
item inputs 1 $design

proc at {x y} {
    return [format "(%.3f %.3f)" [fc::um $x] [fc::um $y]]
}

# RULE 1: RESERVED M7 TRACKS
# The reserved tracks are found as m7_reserve.tcl finds them. A shape counts when it overlaps
# the one-wire-wide strip centred on such a track.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne "M7"} continue
    set index 0
    foreach x [$grid getGridX] {
        if {$index % $fc::reserved_m7_period == $fc::reserved_m7_index} {
            lappend reserved $x
        }
        incr index
    }
}
set reserved [lsort -integer -unique $reserved]

# The reserved track under an M7 box from x1 to x2, or an empty string
proc reserved_track {x1 x2} {
    global reserved half_width
    set index [lsearch -sorted -integer -bisect $reserved [expr {$x2 + $half_width - 1}]]
    if {$index < 0} {
        return ""
    }
    set x [lindex $reserved $index]
    return [expr {$x + $half_width > $x1 ? $x : ""}]
}

set track_hits {}
proc track_hit {what x} {
    lappend ::track_hits "$what on the track at x = [format %.3f [fc::um $x]]"
}

# The M7 boxes of a via placed at x, y
proc via_boxes {via x y} {
    global via_spans
    if {![info exists via_spans($via)]} {
        set via_spans($via) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "M7"} {
                lappend via_spans($via) [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [lmap span $via_spans($via) {list [expr {$x + [lindex $span 0]}] [expr {$x + [lindex $span 1]}]}]
}

proc via_of {object} {
    set via [$object getTechVia]
    if {$via ne "NULL"} {
        return $via
    }
    if {[catch {$object getBlockVia} via]} {
        set via [$object getVia]
    }
    return $via
}

# Signal and clock wires
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $wire_path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [via_of $shape]
                set point [$path_shape cget -point]
                foreach box [via_boxes $via [$point getX] [$point getY]] {
                    set x [reserved_track {*}$box]
                    if {$x ne ""} {
                        track_hit "[$net getName] via [$via getName]" $x
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "M7"} {
                set x [reserved_track [$shape xMin] [$shape xMax]]
                if {$x ne ""} {
                    track_hit "[$net getName] wire" $x
                }
            }
        }
    }
}

# Supply wires and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [via_of $box]
                lassign [$box getViaXY] via_x via_y
                foreach span [via_boxes $via $via_x $via_y] {
                    set x [reserved_track {*}$span]
                    if {$x ne ""} {
                        track_hit "[$net getName] via [$via getName] at [at $via_x $via_y]" $x
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "M7"} {
                set x [reserved_track [$box xMin] [$box xMax]]
                if {$x ne ""} {
                    track_hit "[$net getName] strap" $x
                }
            }
        }
    }
}

# Block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            set x [reserved_track [$box xMin] [$box xMax]]
            if {$x ne ""} {
                track_hit "pin [$bterm getName]" $x
            }
        }
    }
}

# A master's box placed by the instance's orientation, x span (placed_box) and y span (placed_y)
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    switch [$inst getOrient] {
        R0 { set corners [list $x1 $y1 $x2 $y2] }
        R180 { set corners [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        MX { set corners [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MY { set corners [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        R90 { set corners [list [expr {$height - $y2}] $x1 [expr {$height - $y1}] $x2] }
        R270 { set corners [list $y1 [expr {$width - $x2}] $y2 [expr {$width - $x1}]] }
        MXR90 { set corners [list $y1 $x1 $y2 $x2] }
        MYR90 { set corners [list [expr {$height - $y2}] [expr {$width - $x2}] [expr {$height - $y1}] [expr {$width - $x1}]] }
    }
    set origin [[$inst getBBox] xMin]
    return [list [expr {$origin + [lindex $corners 0]}] [expr {$origin + [lindex $corners 2]}]]
}

proc placed_y {inst box} {
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set x1 [$box xMin]
    set x2 [$box xMax]
    switch [$inst getOrient] {
        R0 - MY { set span [list $y1 $y2] }
        R180 - MX { set span [list [expr {$height - $y2}] [expr {$height - $y1}]] }
        R90 - MXR90 { set span [list $x1 $x2] }
        R270 - MYR90 { set span [list [expr {$width - $x2}] [expr {$width - $x1}]] }
    }
    set origin [[$inst getBBox] yMin]
    return [list [expr {$origin + [lindex $span 0]}] [expr {$origin + [lindex $span 1]}]]
}

# Instance pins
set m7_pins {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
                        dict lappend m7_pins [$master getName] [list [$mterm getName] $box]
                    }
                }
            }
        }
    }
}
if {[dict size $m7_pins]} {
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $m7_pins $name]} continue
        foreach entry [dict get $m7_pins $name] {
            lassign $entry pin box
            set x [reserved_track {*}[placed_box $inst $box]]
            if {$x ne ""} {
                track_hit "pin [$inst getName]/$pin" $x
            }
        }
    }
}

if {![llength $reserved]} {
    item rule_m7_tracks 0 "no reserved M7 track found: the block has no M7 track grid"
} else {
    item rule_m7_tracks [expr {![llength $track_hits]}] [expr {[llength $track_hits] ?
        "[llength $track_hits] violations on [llength $reserved] reserved tracks: [some $track_hits]" :
        "0 violations, [llength $reserved] reserved tracks clear"}]
}

# RULE 2: CLOCK LAYERS
# The tree is traced from core_clk through every cell that passes the clock on (a combinational
# arc from the loaded pin, as in buffers, inverters and clock gates) to a loaded output. A net is
# a non-leaf net when one of its loads is such a cell. The tree builder's dummy loads (inverters
# hung on a leaf net for capacitance, with nothing on their output) pass no clock on: the net
# that carries them is a leaf net, as the one beside it without them.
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

set clock_net [$block findNet core_clk]
set tree_nets {}
set trunk {}
set queue [expr {$clock_net eq "NULL" ? {} : [list $clock_net]}]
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

# With FC_TRUNK_LIST set, the trunk nets as this rule finds them go to that file, one name a
# line, in the order found; the flow's trunk route (flow/trunk.sh) routes exactly these nets
if {[info exists ::env(FC_TRUNK_LIST)] && $::env(FC_TRUNK_LIST) ne ""} {
    set handle [open $::env(FC_TRUNK_LIST) w]
    foreach name [dict keys $trunk] {
        puts $handle $name
    }
    close $handle
}

# Graph of one wire: nodes are layer and point, edges are segments (with their length) and vias.
# Pin access is the wire on M1 to M5 within pin_access of a pin, measured along the wire over the
# lower layers (vias count no length). Lower wire farther than that from every pin is an offence,
# whether or not it reaches M6 or M7.
set pin_access [fc::dbu 2.0]
set upper_layers {M6 M7}

proc wire_graph {wire} {
    global wire_path path_shape paths
    set edges {}
    $paths begin $wire
    while {[$paths getNextPath $wire_path]} {
        set start [$wire_path cget -point]
        set previous [list [[$wire_path cget -layer] getName] [$start getX] [$start getY]]
        while {[$paths getNextShape $path_shape]} {
            set point [$path_shape cget -point]
            set node [list [[$path_shape cget -layer] getName] [$point getX] [$point getY]]
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lappend edges [list $previous $node 0 via]
            } else {
                set length [expr {abs([lindex $node 1] - [lindex $previous 1]) + abs([lindex $node 2] - [lindex $previous 2])}]
                lappend edges [list $previous $node $length [lindex $node 0]]
            }
            set previous $node
        }
    }
    return $edges
}

# Pin nodes: graph nodes on a pin's layer inside one of the pin's boxes
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lassign [placed_box $inst $box] x1 x2
                lassign [placed_y $inst $box] y1 y2
                lappend boxes [list [[$box getTechLayer] getName] $x1 $y1 $x2 $y2]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# A via or a path may join a segment inside it rather than at its end (a T-junction: the router
# lands a pin's via stack on a track step that passes over it). The wire's paths then hold no
# common point there, so each segment is cut at every node of its own layer that lies inside it,
# and the graph joins what the layout joins.
proc split_at_nodes {edges} {
    set on_x {}
    set on_y {}
    set seen {}
    foreach edge $edges {
        foreach node [lrange $edge 0 1] {
            if {[dict exists $seen $node]} continue
            dict set seen $node 1
            lassign $node layer x y
            dict lappend on_x "$layer $x" $y
            dict lappend on_y "$layer $y" $x
        }
    }
    set result {}
    foreach edge $edges {
        lassign $edge from to length layer
        lassign $from from_layer x1 y1
        lassign $to - x2 y2
        if {$layer eq "via" || $length == 0 || ($x1 != $x2 && $y1 != $y2)} {
            lappend result $edge
            continue
        }
        # Inner points along the segment, ordered from its start
        set inner {}
        if {$x1 == $x2} {
            foreach y [dict get $on_x "$from_layer $x1"] {
                if {$y > min($y1, $y2) && $y < max($y1, $y2)} {
                    lappend inner [list [expr {abs($y - $y1)}] [list $from_layer $x1 $y]]
                }
            }
        } else {
            foreach x [dict get $on_y "$from_layer $y1"] {
                if {$x > min($x1, $x2) && $x < max($x1, $x2)} {
                    lappend inner [list [expr {abs($x - $x1)}] [list $from_layer $x $y1]]
                }
            }
        }
        set previous $from
        set walked 0
        foreach point [lsort -integer -index 0 $inner] {
            lassign $point distance node
            lappend result [list $previous $node [expr {$distance - $walked}] $layer]
            set previous $node
            set walked $distance
        }
        lappend result [list $previous $to [expr {$length - $walked}] $layer]
    }
    return $result
}

proc lower_length {net} {
    global pin_access upper_layers
    set edges [split_at_nodes [wire_graph [$net getWire]]]
    set neighbours {}
    set segments {}
    foreach edge $edges {
        lassign $edge from to length layer
        if {[lindex $from 0] in $upper_layers || [lindex $to 0] in $upper_layers} {
            if {$layer ne "via"} {
                segment_line $net $from $to ok 0
            }
            continue
        }
        dict lappend neighbours $from [list $to $length $layer]
        dict lappend neighbours $to [list $from $length $layer]
        if {$layer ne "via"} {
            lappend segments [list $from $to $length]
        }
    }

    # Distance along the lower wire from the nearest pin, from every pin node at once
    set best {}
    set open {}
    foreach node [dict keys $neighbours] {
        lassign $node layer x y
        foreach box [pin_boxes_cached $net] {
            lassign $box pin_layer x1 y1 x2 y2
            if {$layer eq $pin_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                dict set best $node 0
                lappend open [list 0 $node]
                break
            }
        }
    }
    while {[llength $open]} {
        set open [lsort -integer -index 0 $open]
        lassign [lindex $open 0] distance node
        set open [lrange $open 1 end]
        if {$distance > [dict get $best $node]} continue
        foreach next [dict get $neighbours $node] {
            lassign $next other length layer
            set total [expr {$distance + ($layer eq "via" ? 0 : $length)}]
            if {![dict exists $best $other] || $total < [dict get $best $other]} {
                dict set best $other $total
                lappend open [list $total $other]
            }
        }
    }

    # Each segment is pin access up to pin_access from either end
    set excess 0
    foreach segment $segments {
        lassign $segment from to length
        set covered 0
        foreach node [list $from $to] {
            if {[dict exists $best $node]} {
                set covered [expr {$covered + max(0, $pin_access - [dict get $best $node])}]
            }
        }
        set over [expr {max(0, $length - $covered)}]
        set excess [expr {$excess + $over}]
        # The kind of each offending segment, for the report: a dip is lower wire that no pin
        # reaches along the lower layers (the net leaves M6 or M7 and comes back), a run goes on
        # from a pin's access beyond pin_access
        if {$over > 0} {
            set kind [expr {[dict exists $best $from] || [dict exists $best $to] ? "run" : "dip"}]
            dict incr ::offence_count "$kind [lindex $from 0]"
            dict set ::offence_length "$kind [lindex $from 0]" \
                [expr {([dict exists $::offence_length "$kind [lindex $from 0]"] ?
                        [dict get $::offence_length "$kind [lindex $from 0]"] : 0) + $over}]
        }
        segment_line $net $from $to [expr {$over > 0 ? $kind : "ok"}] $over
    }
    return $excess
}

proc pin_boxes_cached {net} {
    global pin_cache
    if {![info exists pin_cache([$net getName])]} {
        set pin_cache([$net getName]) [pin_boxes $net]
    }
    return $pin_cache([$net getName])
}

# SEGMENT FILE
# With FC_SEGMENTS set, every wire segment of the trunk nets also goes to that file for the trunk
# picture, one a line: net, layer, x1 y1 x2 y2 in um, the rule's verdict (ok, dip or run) and the
# length in um beyond pin access. Vias are left out.
set segment_file ""
if {[info exists ::env(FC_SEGMENTS)] && $::env(FC_SEGMENTS) ne ""} {
    set segment_file [open $::env(FC_SEGMENTS) w]
}

proc segment_line {net from to flag over} {
    if {$::segment_file eq ""} return
    lassign $from layer x1 y1
    lassign $to - x2 y2
    puts $::segment_file [format "%s %s %.3f %.3f %.3f %.3f %s %.3f" [$net getName] $layer \
        [fc::um $x1] [fc::um $y1] [fc::um $x2] [fc::um $y2] $flag [fc::um $over]]
}

set layer_hits {}
set unrouted {}
set offence_count {}
set offence_length {}
foreach net [dict values $trunk] {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set excess [lower_length $net]
    if {$excess > 0} {
        lappend layer_hits [format "%s %.2f um on M1 to M5" [$net getName] [fc::um $excess]]
    }
}
if {$segment_file ne ""} {
    close $segment_file
}

if {![dict size $trunk]} {
    item rule_clock_layers 0 "no non-leaf core_clk net found: no clock tree in the block"
} elseif {[llength $unrouted]} {
    item rule_clock_layers 0 "[llength $unrouted] of [dict size $trunk] non-leaf core_clk nets have no wires: [some $unrouted]"
} else {
    item rule_clock_layers [expr {![llength $layer_hits]}] [expr {[llength $layer_hits] ?
        "[llength $layer_hits] of [dict size $trunk] non-leaf core_clk nets leave M6 and M7 beyond pin access: [some $layer_hits]" :
        "0 violations on [dict size $trunk] non-leaf core_clk nets"}]
    if {[llength $layer_hits]} {
        set kinds {}
        foreach key [lsort [dict keys $offence_count]] {
            lassign $key kind layer
            lappend kinds [format "%s %s on %s (%.2f um)" [dict get $offence_count $key] \
                [expr {$kind eq "dip" ? "dips" : "runs past pin access"}] $layer [fc::um [dict get $offence_length $key]]]
        }
        set line "     rule_clock_layers segments: [join $kinds {; }]"
        puts $line
        lappend report_lines $line
    }
}

# RULE 3: PADDING
# Cells of five or more signal pins, counted from the LEF pins, need one free site each side.
# Fill and decap cells (class CORE SPACER, no signal pins) may stand in the padding.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {[$master isCore] && $signals >= 5} {
            dict set padded_masters [$master getName] 1
        }
    }
}

set rows [$block getRows]
set site_width 0
set row_height 0
set row_bottom {}
foreach row $rows {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lappend row_bottom [lindex [$row getOrigin] 1]
}
set row_bottom [lsort -integer -unique $row_bottom]

set in_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach y $row_bottom {
        if {$y >= [$box yMax]} break
        if {$y + $row_height > [$box yMin]} {
            dict lappend in_row $y [list [$box xMin] [$box xMax] $inst]
        }
    }
}

set padding_hits {}
set padded_count 0
dict for {y cells} $in_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $cells $i] x1 x2 inst
        if {![dict exists $padded_masters [[$inst getMaster] getName]] || [[$inst getBBox] yMin] != $y} continue
        incr padded_count
        set neighbours {}
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            lassign [lindex $cells $j] left_x1 left_x2 left
            if {$left_x2 > $x1 - $site_width} {
                lappend neighbours "[$left getName] on the left"
            }
            if {$j < $i - 8} break
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $cells $j] right_x1 right_x2 right
            if {$right_x1 >= $x2 + $site_width} break
            lappend neighbours "[$right getName] on the right"
        }
        if {[llength $neighbours]} {
            lappend padding_hits "[$inst getName] ([[$inst getMaster] getName]) at [at $x1 $y]: [join $neighbours {, }]"
        }
    }
}

if {!$padded_count} {
    item rule_padding 0 "no placed cell with five or more signal pins"
} else {
    item rule_padding [expr {![llength $padding_hits]}] [expr {[llength $padding_hits] ?
        "[llength $padding_hits] of $padded_count padded cells lack a free site: [some $padding_hits 3]" :
        "0 violations on $padded_count cells with five or more signal pins"}]
}

finish
