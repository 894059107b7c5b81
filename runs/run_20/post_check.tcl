# Parasitics of the routed block and the DEF wiring of the trunk: are the trunk nets ordinary
# signal nets after a route that held them FIXED
set flow_home /opt/orfs/flow
foreach lib [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $flow_home/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $::env(FC_DESIGN)
read_sdc $::env(FC_SDC)
source $flow_home/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(FC_TRUNK)]]] \n]

# WIRE TYPES IN THE DATABASE
set types {}
foreach name $names {
    set decoder [odb::dbWireDecoder]
    set net [$block findNet $name]
    $decoder begin [$net getWire]
    $decoder next
    dict incr types "[$decoder getWireType] net-level [$net getWireType] sigtype [$net getSigType] special [$net isSpecial]"
}
puts "post_check: trunk wire types $types"

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules
write_spef $::env(FC_OUT).spef
read_spef $::env(FC_OUT).spef
report_parasitic_annotation

# Trunk nets in the SPEF, through its name map
set handle [open $::env(FC_OUT).spef]
set map {}
set caps {}
while {[gets $handle line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set map $index $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index cap]} {
        set name [expr {[dict exists $map $index] ? [dict get $map $index] : $index}]
        dict set caps [string map {\\ {}} $name] $cap
    }
}
close $handle
set with 0
set total 0.0
foreach name $names {
    set plain [string map {\\ {}} $name]
    if {[dict exists $caps $plain] && [dict get $caps $plain] > 0} {
        incr with
        set total [expr {$total + [dict get $caps $plain]}]
    }
}
puts [format "post_check: %d of %d trunk nets have a D_NET with capacitance in the SPEF, %.4g in all (SPEF units), %d D_NETs" \
    $with [llength $names] $total [dict size $caps]]
report_net -digits 3 clknet_0_core_clk

# DEF
write_def $::env(FC_OUT).def
