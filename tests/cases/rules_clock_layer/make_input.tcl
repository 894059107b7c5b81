# CORE_CLK WITH TWO PIN STUBS, A STRAY M3 SEGMENT AND A STEP OVER A VIA STACK
# Pin access of 1 um from one flop and of 3 um from another, each up to an M6 segment, a
# separate 4 um M3 segment, and an M5 track step that a pin's via stack joins inside it.
# Against the 2 um allowance the net has 1 + 4 = 5 um too much on M1 to M5, besides whatever
# wires it already has.
read_db $::env(FC_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet core_clk]
set um [$block getDbUnitsPerMicron]

proc layer {name} {
    return [[ord::get_db_tech] findLayer $name]
}

proc via {bottom} {
    foreach via [[ord::get_db_tech] getVias] {
        if {[[$via getBottomLayer] getName] eq $bottom && [$via isDefault]} {
            return $via
        }
    }
}

# The centre of the widest M1 box of a flop's clock pin, in die coordinates
proc pin_point {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set best {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {$best eq "" || [$box getDY] * [$box getDX] > [$best getDY] * [$best getDX]} {
                set best $box
            }
        }
    }
    set x [expr {([$best xMin] + [$best xMax]) / 2}]
    set y [expr {([$best yMin] + [$best yMax]) / 2}]
    if {[$inst getOrient] in {MY R180}} {
        set x [expr {[$master getWidth] - $x}]
    }
    if {[$inst getOrient] in {MX R180}} {
        set y [expr {[$master getHeight] - $y}]
    }
    set box [$inst getBBox]
    return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}

# Two flop clock pins on the net, in name order
set pins {}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [list [[$iterm getInst] getName] $iterm]
    }
}
set pins [lsort -index 0 $pins]

set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
} else {
    $encoder append $wire
}

# Pin stubs: M1 pin, M2 run, via stack, M6 segment
foreach {pin run} [list [lindex $pins 0 1] 1.0 [lindex $pins 1 1] 3.0] {
    lassign [pin_point $pin] x y
    set x2 [expr {$x + round($run * $um)}]
    $encoder newPath [layer M1] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [via M1]
    $encoder addPoint $x2 $y
    foreach bottom {M2 M3 M4 M5} {
        $encoder addTechVia [via $bottom]
    }
    $encoder addPoint [expr {$x2 + 20 * $um}] $y
    puts "stub of $run um from [[$pin getInst] getName]/CLK"
}

# Stray M3 segment beside the first pin
lassign [pin_point [lindex $pins 0 1]] x y
$encoder newPath [layer M3] ROUTED
$encoder addPoint [expr {$x + 5 * $um}] [expr {$y + 2 * $um}]
$encoder addPoint [expr {$x + 5 * $um}] [expr {$y + 6 * $um}]
puts "stray M3 segment of 4 um on core_clk"

# Track step over the second pin's via stack: a stack from the pin straight up to M5, and an
# M6 - M5 - M6 step whose M5 segment passes over the stack's landing, 0.9 um each side of it.
# The stack joins the step inside the segment, so the step is pin access (0.9 um each way) and
# adds nothing; a check that joined segments only at their ends would count 1.8 um more.
lassign [pin_point [lindex $pins 1 1]] x y
$encoder newPath [layer M1] ROUTED
$encoder addPoint $x $y
foreach bottom {M1 M2 M3 M4} {
    $encoder addTechVia [via $bottom]
}
set reach [expr {round(0.9 * $um)}]
$encoder newPath [layer M6] ROUTED
$encoder addPoint [expr {$x - $um}] [expr {$y - $reach}]
$encoder addPoint $x [expr {$y - $reach}]
$encoder addTechVia [via M5]
$encoder addPoint $x [expr {$y + $reach}]
$encoder addTechVia [via M5]
$encoder addPoint [expr {$x + $um}] [expr {$y + $reach}]
$encoder end
puts "track step of 1.8 um on M5 over the via stack of [[[lindex $pins 1 1] getInst] getName]/CLK"

file mkdir [file dirname $::env(FC_OUTPUT)]
write_db $::env(FC_OUTPUT)
