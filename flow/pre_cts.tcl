source $::env(FC_FLOW)/padding.tcl
source $::env(FC_FLOW)/plan.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The trunk is routed on M6 and M7 (about
# 12 ohm/um) and the leaves on the lower layers, so the tree is built and timed against M5's
# figures (19 ohm/um), which lie between them.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAM clock pins on the same separate tree as the clock gates. Run 6's
# trial tree clocked the macros apart from the flops, so the SRAM pins leave the clock net
# here and post_cts.tcl hangs each one on the nearest leaf net of the register tree.
set ::fc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::fc_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::fc_sram_clocks] SRAM clock pins taken off the clock net for the tree"
if {[llength $::fc_sram_clocks] != 19} {
    utl::error FLW 910 "pre_cts: expected 19 SRAM clock pins, found [llength $::fc_sram_clocks]"
}
