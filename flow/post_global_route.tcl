# CLOCK TRUNK ROUTED AGAIN
# Run 9's trunk left M6 and M7 on 520 of 572 non-leaf clock nets, although a plain global route
# of the same tree keeps them there: the incremental routes after the stage's repairs do not
# hold the clock layer range. The whole block is routed again here, after the repairs, so that
# the guides that detailed routing follows carry the range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_layers.rpt

set lower 0
set trunk 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set layers {}
    foreach guide [$net getGuides] {
        dict incr layers [[$guide getLayer] getName]
    }
    incr trunk
    if {[dict exists $layers M4] && [dict get $layers M4] > 8} {
        incr lower
    }
}
puts "post_global_route: $lower of $trunk clock nets keep more than eight M4 guide cells"
