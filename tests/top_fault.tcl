read_db $env(TOP_ODB)
set block [ord::get_db_block]

# UPPER SLICE TURNED
# u_slice2 loses its mirror, so the rule on the upper row's orientation must fail.
set inst [$block findInst u_slice2]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

write_db $env(FAULT_ODB)
