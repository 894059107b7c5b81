source $::env(FC_FLOW)/plan.tcl
source $::env(FC_FLOW)/m7_reserve.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps as the kit's stock grid, then M7, M8 and M9 up to the
# block's power pins on M9. M7 straps are one wire wide and sit on the second (VSS) and third
# (VDD) track of every fourth group of five, clear of the reserved fifth one. A strap's offset
# counts from the core's west edge to its centre line.
# Pitches are set by the static drop at the FIFO banks on the east edge (doc/plan.rst, power
# grid): M8 and M9 carry only supply, so their pairs repeat every 10.8 um and one pair lies over
# the east bank column; the thin M7 straps were the narrowest part of the path down to M6, so a
# pair comes every 1.28 um (M7 carried 4.3% of its capacity in signals at global routing).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set core_left [fc::um [[[ord::get_db_block] getCoreArea] xMin]]
set group [expr {0.064 * $fc::reserved_m7_period}]
set first_strap [expr {0.016 + 0.064 + ceil(($core_left - 0.016) / $group) * $group}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {4 * $group}] \
    -offset [expr {$first_strap - $core_left}]
# The M8 offset keeps every M8 pair inside the M7 straps' extent: at 2.0 the top VSS strap
# crossed the core's top edge, pdngen ended the M7 straps at it, and its V7 cuts lacked M7 end
# enclosure (run 15: V7.M7.EN.1 at y = 165.23 um). At 3.2 every V7 array has M7 beyond both
# ends (checked on run 15's floorplan with pdngen alone).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

# The deck wants 45 nm between V6 cuts and a wider pitch of V8 cuts than pdngen draws
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The SRAM supply pins are M4 bars across the macro, 0.77 um apart. The core grid's M5 straps
# (5.4 um) reach one bar column per net on an 8.4 um FIFO bank, so the macro grid adds its own
# M5 pairs every 1.08 um, joined to the bars below and to the core's M6 above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $fc::halo $fc::halo $fc::halo $fc::halo] -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
