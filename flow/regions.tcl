source $::env(FC_FLOW)/plan.tcl

# RXDMA STAGES
# Stage 1 takes the bus at the south edge and stage 2 drives it out at the north edge, both
# inside the band, each in an exclusive region. tapcell.tcl removes the rows between them.
# A stage is found by its wiring: stage 1 registers are fed from rxdma_in_* and stage 2
# registers drive rxdma_out_*, through at most buffers and inverters.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_iterm {inst io} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io} {
            return $iterm
        }
    }
    return NULL
}

# Repeaters between a register input and a port, or {} when no port feeds it
proc from_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    if {[llength [$net getBTerms]]} { return [list PORT] }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
            if {![is_repeater $inst]} { return {} }
            set rest [from_port [signal_iterm $inst INPUT]]
            return [expr {[llength $rest] ? [concat $rest [list $inst]] : {}}]
        }
    }
    return {}
}

# Repeaters between a register output and a port
proc to_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    if {[llength [$net getBTerms]]} { return [list PORT] }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [is_repeater $inst]} {
            set rest [to_port [signal_iterm $inst OUTPUT]]
            if {[llength $rest]} { return [concat [list $inst] $rest] }
        }
    }
    return {}
}

set stage1 {}
set stage2 {}
foreach inst [$block getInsts] {
    if {![fc::is_flop [$inst getMaster]] || ![string match *u_rxdma_pipe* [$inst getName]]} continue
    set path [from_port [$inst findITerm D]]
    if {[llength $path]} {
        lappend stage1 $inst {*}[lrange $path 1 end]
        continue
    }
    set path [to_port [signal_iterm $inst OUTPUT]]
    if {[llength $path]} {
        lappend stage2 $inst {*}[lrange $path 0 end-1]
    }
}
puts "regions: stage 1 [llength $stage1] cells, stage 2 [llength $stage2] cells"

# The bus wires between the stages cross the band unbuffered: a repeater would have no row to
# sit on there. Synthesis leaves an inverter after each stage 1 register (its flops have only
# QN), which joins stage 1, and the net from it to stage 2 is left alone by repair. The wire
# runs the height of the die, so that inverter is raised to INVx6: run 9's INVx1 gave 0.79 ns
# of slew at SS against the 0.32 ns limit.
set stage2_cells {}
foreach inst $stage2 {
    dict set stage2_cells [$inst getName] 1
}
set between {}
set kept 0
foreach inst $stage1 {
    if {![fc::is_flop [$inst getMaster]]} continue
    set iterm [signal_iterm $inst OUTPUT]
    for {set depth 0} {$depth < 4 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        set next NULL
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {![$load isInputSignal] || [$load_inst getName] eq [$inst getName]} continue
            if {[dict exists $stage2_cells [$load_inst getName]]} {
                $net setDoNotTouch 1
                set driver [$iterm getInst]
                if {[regexp {^INVx(1|2|3|4|5|p33|p67)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> - vt]} {
                    $driver swapMaster [[ord::get_db] findMaster INVx6_ASAP7_75t_$vt]
                }
                incr kept
                set next NULL
                break
            }
            if {[is_repeater $load_inst] && $load_inst ni $stage1} {
                lappend between $load_inst
                set next [signal_iterm $load_inst OUTPUT]
            }
        }
        set iterm $next
    }
}
set between [lsort -unique $between]
lappend stage1 {*}$between
puts "regions: [llength $between] repeaters between the stages join stage 1, $kept nets kept from repair"

# Each region is as tall as its cells need at fc::stage_density, counting the padding of
# every scan flop (two sites) and the port buffer that placement adds for it
proc region_height {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [fc::um [$master getWidth]]
        if {[fc::is_flop $master]} {
            set width [expr {$width + 0.108 + 0.27}]
        }
        set area [expr {$area + $width * [fc::um [$master getHeight]]}]
    }
    set row 0.27
    set band [expr {$fc::band_right - $fc::band_left}]
    return [expr {ceil($area / ($band * $fc::stage_density * $row)) * $row}]
}

# Placement keeps other cells out of an exclusive region only for the members of its group.
# The sides are drawn inward to whole sites, or cells could straddle them.
proc make_region {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set origin [[$block getCoreArea] xMin]
    set width [$site getWidth]
    set left [expr {$origin + int(ceil(double([fc::dbu $x0] - $origin) / $width)) * $width}]
    set right [expr {$origin + int(floor(double([fc::dbu $x1] - $origin) / $width)) * $width}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left [fc::dbu $y0] $right [fc::dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "regions: %s %.2f %.2f %.2f %.2f, %d cells" $name $x0 $y0 $x1 $y1 [llength $insts]]
}

set bottom [fc::um [$core yMin]]
set top [fc::um [$core yMax]]
set stage1_top [expr {$bottom + [region_height $stage1]}]
set stage2_bottom [expr {$top - [region_height $stage2]}]
make_region rxdma_stage1 $stage1 $fc::band_left $bottom $fc::band_right $stage1_top
make_region rxdma_stage2 $stage2 $fc::band_left $stage2_bottom $fc::band_right $top

