set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)
source $root/flow/plan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $out

# NETLISTS
# The netlist for timing leaves out fill, decap and tap cells, which have no timing view. The
# one with supplies keeps every cell, for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/fc_tx_crypt.v
write_verilog -include_pwr_gnd $out/fc_tx_crypt_pg.v

# ABSTRACT
# The tool closes the reserved tracks in either mode. With bloating it covers each occupied
# layer with one obstruction, and without it merges the M7 wires with the blockages that
# m7_reserve.tcl left on those tracks. The M7 obstruction is therefore rebuilt below.
write_abstract_lef -bloat_occupied_layers $out/abstract.lef
set file [open $out/abstract.lef]
set lines [split [read $file] \n]
close $file

proc um {dbu} {
    set text [format %.3f [fc::um $dbu]]
    return [regsub {\.?0+$} $text ""]
}

proc rect {x1 y1 x2 y2} {
    return "RECT  [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# Reserved M7 tracks, found as m7_reserve.tcl finds them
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
if {![llength $reserved]} {
    error "write_views_layout: no M7 track grid in $::env(VIEWS_ODB)"
}

# M7 obstruction
# Open slots hold one wire on each reserved track with its spacing on both sides. The pieces
# between them are wider than a wire, which would ask for the wide-metal spacing and close the
# slots again, so they are written at the wire's design rule width.
set die [$block getDieArea]
set slot [expr {$half_width + [$m7 getSpacing]}]
set m7_obstruction [list "    LAYER M7 DESIGNRULEWIDTH [um [$m7 getWidth]] ;"]
set left [$die xMin]
foreach x $reserved {
    if {$x - $slot > $left} {
        lappend m7_obstruction "     [rect $left [$die yMin] [expr {$x - $slot}] [$die yMax]]"
    }
    set left [expr {$x + $slot}]
}
if {$left < [$die xMax]} {
    lappend m7_obstruction "     [rect $left [$die yMin] [$die xMax] [$die yMax]]"
}

# Supply straps on M8
# M8 and M9 carry the supplies only (no signal routes above M7), so both are given as supply
# pins and need no obstruction.
proc m8_straps {name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lmap box [lsort -integer -index 1 $found] {string cat "        " [rect {*}$box]}]
}

# Edited abstract
set result [list "# written by make views"]
set pin ""
set in_obstruction 0
set layer ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^  END (\S+)} $line]} {
        set pin ""
    }
    if {$pin in {VDD VSS} && $line eq "    END"} {
        lappend result "      LAYER M8 ;" {*}[m8_straps $pin]
    }
    if {$line eq "  OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $line eq "  END"} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^    LAYER (\S+)} $line -> layer]} {
        if {$layer eq "M7"} {
            lappend result {*}$m7_obstruction
        }
    }
    if {$in_obstruction && $layer in {M7 M8 M9}} continue
    lappend result $line
}
if {[llength [lsearch -all -exact $result "      LAYER M8 ;"]] != 2 || [lsearch -exact $result [lindex $m7_obstruction 0]] < 0} {
    error "write_views_layout: the abstract has no supply pins or no M7 obstruction to edit"
}

set file [open $out/fc_tx_crypt.lef.part w]
puts -nonewline $file [join $result \n]
close $file
file rename -force $out/fc_tx_crypt.lef.part $out/fc_tx_crypt.lef
file delete $out/abstract.lef
puts "write_views_layout: [llength $reserved] reserved M7 tracks left open"
