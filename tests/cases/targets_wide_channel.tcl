# The lower west bank moved 5 um south, short of the migration partition's
# top edge, so that its channel to the bank above passes 10 um
set bank [[block] findInst u_bank0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - [um 5.0]}]
$bank setPlacementStatus FIRM
puts "Moved u_bank0 5 um south"
