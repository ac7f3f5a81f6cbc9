# level: tte_cluster
# expect: hold_orphan drives no timed end point

# Add a hold cell on the input net of the first repair cell
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    break
  }
}
set source [[$inst findITerm A] getNet]
set orphan [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] hold_orphan]
[$orphan findITerm A] connect $source

# Give its output a new net with no load
set dangling [odb::dbNet_create $block hold_orphan_out]
[$orphan findITerm Y] connect $dangling
puts "case: hold_orphan added on [$source getName], its output on [$dangling getName] with no load"
