# level: tte_cluster
# expect: drive no load

# Hang a hold delay cell on a scan flop's output and leave its own output open
set block [ord::get_db_block]
set flop {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] case_unloaded_hold]
[$cell findITerm A] connect [[$flop findITerm QN] getNet]
[$cell findITerm Y] connect [odb::dbNet_create $block case_unloaded_hold_out]
$cell setLocation {*}[$flop getLocation]
$cell setPlacementStatus PLACED
global_connect
puts "case: [$cell getName] hangs on [[[$flop findITerm QN] getNet] getName] with no load"
