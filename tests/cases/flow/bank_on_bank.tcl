# level: tte_cluster
# expect: overlaps

# Move the second bank onto the first
set banks [insts_by_index $BANK_MASTER bank]
lassign [[lindex $banks 0] getLocation] x y
set moved [lindex $banks 1]
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus FIRM
puts "case: [$moved getName] moved onto [[lindex $banks 0] getName]"
