# level: tte_cluster
# expect: C0 keeps less than its B-stepping reserve

# Load the request registers of lane 0 with a slow heavy wire
# A large load on every output of the registers takes C0 below the reserve,
# as a lane placed far from its banks would.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {lane\D{0,3}0\W{0,3}u_lane\.request_bank_q} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set_load 400 [get_nets [[$iterm getNet] getName]]
    }
  }
}
