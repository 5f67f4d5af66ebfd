# fails: partition_rows
set inst [[ord::get_db_block] findInst u_partition_3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr { $x + 6000 }] $y
$inst setPlacementStatus FIRM
