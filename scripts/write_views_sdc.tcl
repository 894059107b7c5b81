set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)
source $root/scripts/views_libraries.tcl

define_corners ss ff
read_corner_libraries SS ss
read_corner_libraries FF ff
read_db $::env(VIEWS_ODB)
read_spef -corner ss $out/fc_tx_crypt.spef
read_spef -corner ff $out/fc_tx_crypt.spef

# The port budgets are placed on the arrival of the built tree at SS and FF together. The
# written file holds the result and needs no other script.
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
write_sdc -no_timestamp $out/fc_tx_crypt_$mode.sdc.part

# The derates on library cells come out in no fixed order, so each run of them is sorted
set file [open $out/fc_tx_crypt_$mode.sdc.part]
set lines [split [read $file] \n]
close $file
set result {}
set derates {}
lappend lines ""
foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
        lappend derates $line
        continue
    }
    lappend result {*}[lsort $derates] $line
    set derates {}
}
set file [open $out/fc_tx_crypt_$mode.sdc w]
puts -nonewline $file [join [lrange $result 0 end-1] \n]
close $file
file delete $out/fc_tx_crypt_$mode.sdc.part
