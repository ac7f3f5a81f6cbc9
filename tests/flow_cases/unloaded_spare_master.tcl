# level: tte_cluster
# expect: drive no load

# Add an unloaded buffer that carries a spare group's name but a master that
# no group holds
set block [ord::get_db_block]
set spare [$block findInst spare_g000_buf4]
if {$spare eq "NULL"} {
  error "case: no spare group g000"
}
set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] spare_g000_buf12]
$cell setOrient [$spare getOrient]
$cell setLocation {*}[$spare getLocation]
$cell setPlacementStatus PLACED
global_connect
puts "case: [$cell getName] stands beside [$spare getName] with no load"
