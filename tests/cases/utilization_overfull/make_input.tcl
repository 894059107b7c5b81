# Twelve more 64x256 RAMs placed on the routed block push it over the final limit
read_db $::env(FC_DESIGN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram7_64x256]
lassign [[$block getCoreArea] ll] x y
for {set index 0} {$index < 12} {incr index} {
    set inst [odb::dbInst_create $block $master "extra_ram_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
write_db $::env(FC_OUTPUT)
