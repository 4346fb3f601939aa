# Quadrant 3 moved 4 um south, which widens the channel between quadrants 2
# and 3 past the limit; the check must refuse it.
set inst [[ord::get_db_block] findInst u_quadrant3]
if {$inst eq "NULL"} {
    error "no u_quadrant3 to move"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 4000}]
