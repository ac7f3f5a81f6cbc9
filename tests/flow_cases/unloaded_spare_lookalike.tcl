# level: lazulite_tte
# expect: drive no load

# Hang a hold delay cell named like a live register beside the stream input's
# spare word, whose name holds the spare prefix but not at its start
set block [ord::get_db_block]
set flop [$block findInst {u_stream_in.spare_valid$_DFF_P_}]
if {$flop eq "NULL"} {
  error "case: no register u_stream_in.spare_valid"
}
set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] u_stream_in.spare_hold]
[$cell findITerm A] connect [[$flop findITerm QN] getNet]
[$cell findITerm Y] connect [odb::dbNet_create $block u_stream_in.spare_hold_out]
$cell setOrient [$flop getOrient]
$cell setLocation {*}[$flop getLocation]
$cell setPlacementStatus PLACED
global_connect
puts "case: [$cell getName] hangs on [[[$flop findITerm QN] getNet] getName] with no load"
