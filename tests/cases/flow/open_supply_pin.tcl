# level: tte_cluster
# expect: supply fault

# Take one placed cell's VDD pin off its net
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    break
  }
}
[$inst findITerm VDD] disconnect
puts "case: [$inst getName] VDD disconnected"
