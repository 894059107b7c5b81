# LIBRARIES
# The platform's NLDM sets of a corner (SS or FF) for the three flavours, as the flow reads them.
# The macros have a typical view only, which every corner reads.
proc read_corner_libraries {tag {corner ""}} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach flavour {L R SL} {
        foreach name {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            read_liberty {*}$option $library/asap7sc7p5t_[string map [list % ${flavour}VT_${tag}_nldm] $name]
        }
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
        read_liberty {*}$option $library/$macro.lib
    }
}
