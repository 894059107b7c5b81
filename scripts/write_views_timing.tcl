set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]
source $root/scripts/views_libraries.tcl
read_corner_libraries $tag

# DESIGN
read_db $::env(VIEWS_ODB)
read_spef $out/fc_tx_crypt.spef

# CONSTRAINTS
# The model counts a clock port's driving cell into every arc, so the functional constraints
# are read with the driving cell on data inputs only.
set file [open $root/constraints/func.sdc]
set constraints [read $file]
close $file
if {![regsub {(set_driving_cell[^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
    error "write_views_timing: no set_driving_cell on all inputs in constraints/func.sdc"
}
set file [open $out/func_model_$corner.sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $out/func_model_$corner.sdc
report_clock_latency -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# MODEL
write_timing_model -library_name fc_tx_crypt_$corner -cell_name fc_tx_crypt $out/model_$corner.lib
set file [open $out/model_$corner.lib]
set lines [split [read $file] \n]
close $file

# The cell area becomes the outline's, as the chip floorplan counts it, where the tool gives
# the sum of the instances. The tool writes the supplies as plain inputs, and they become
# supply pins at the corner's voltage.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set supply_type {VDD primary_power VSS primary_ground}

set result [list "/* written by make views */"]
set skip ""
set edits 0
foreach line $lines {
    if {$skip ne ""} {
        if {$line eq "$skip\}"} {
            set skip ""
        }
        continue
    }
    if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)} $line -> indent voltage]} {
        lappend result $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
        incr edits
    } elseif {[regexp {^(\s*)area\s*:} $line -> indent]} {
        lappend result "${indent}area : $area;"
        incr edits
    } elseif {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent name]} {
        lappend result "${indent}pg_pin(\"$name\") \{" "$indent  voltage_name : $name;" \
            "$indent  pg_type : [dict get $supply_type $name];" "$indent\}"
        set skip $indent
        incr edits
    } else {
        lappend result $line
    }
}
if {$edits != 4} {
    error "write_views_timing: the model lacks the voltage, the area or a supply pin"
}

set file [open $out/fc_tx_crypt_$corner.lib.part w]
puts -nonewline $file [join $result \n]
close $file
file rename -force $out/fc_tx_crypt_$corner.lib.part $out/fc_tx_crypt_$corner.lib
file delete $out/model_$corner.lib
