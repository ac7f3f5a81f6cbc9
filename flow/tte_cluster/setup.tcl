# Cluster settings

# Inputs
set VT_LIST {LVT SLVT}
set MACRO_NAMES {fakeram7_128x64}
set BLOCK_NAMES {}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR*}

# Constraints
set ASYNC_RESET_PORTS {}

# Floorplan
set SITE asap7sc7p5t
set CORE_UTILIZATION 46
set CORE_ASPECT_RATIO 1.14
set CORE_MARGIN 2.16
set BANK_MASTER fakeram7_128x64
set BANK_PIN_HALO 3.0
set BANK_ROW_HALO 1.08
set BANK_GAP 0.096
set MIN_TAP_ROW_HEIGHT 14.0
set ECO_STRIP_WIDTH 3.0
set ECO_STRIP_GAP 0.54
set ECO_STRIP_DENSITY 50
set LANE_REQUEST_PATTERN {lane\D{0,3}(\d+)\W{0,3}u_lane\.request_}
set LANE_REQUEST_DENSITY 0.5
set TAP_CELL TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 25

# Pins
set PIN_LAYER M5
set PIN_STEP 0.384
set PIN_GAP 1.92
set PINS_WEST_OF_CLOCK {cmd_valid cmd_op* cmd_addr* cmd_data* cfg_trees* cfg_forest}
set PIN_CLOCK ck_core
set PINS_EAST_OF_CLOCK {rst credit_valid res_valid res_sum* res_credit scan_en scan_in* scan_out*}

# Power grid
set RAIL_WIDTH 0.018
set RAIL_PITCH 0.54
set M5_STRAP {0.12 0.072 5.4 1.2}
set M6_STRAP {0.288 0.096 5.4 1.5}
set SUPPLY_PIN_LAYER M6

# Scan
set SCAN_ENABLE_PORT scan_en
# Left off in the cluster, whose enable tree meets its limits and whose
# layout the B stepping's metal-only ECO starts from
set SCAN_ENABLE_REPAIR 0
set SCAN_CHAINS {
  {scan_in[0] scan_out[0] ck_core}
  {scan_in[1] scan_out[1] ck_core}
}
set SCAN_STRIP_WIDTH 6.0
# Chains step only to leaves that are no later on the tree's estimates. A
# 3 ps window of location order left 31 shift paths that reach a leaf 5 to
# 9 ps later once routed, each of which took a hold delay cell.
set SCAN_LEAF_WINDOW 0.0
set SCAN_NOT_LAST_PATTERN {\.meta\M}
set SCAN_ENABLE_MAX_LOADS 100
set SCAN_BUFFER_CELL BUFx2_ASAP7_75t_L
set SCAN_LAST_PATTERN {\$_SDFF}
set TIE_LOW_CELL TIELOx1_ASAP7_75t_L

# Placement
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4
set PLACE_DENSITY 0.70

# Spare cells, placed after global placement
set SPARE_PREFIX spare_
set SPARE_GROUP {
  inv INVx1_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L
  oa21 OA21x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  oa22 OA22x2_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  hold HB1xp67_ASAP7_75t_L
}
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_L
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_L
set SPARE_FOOTPRINT {3.4 0.54}
set SPARE_MACRO_HALO 2.0
# The control logic is the bank arbiters and the lanes' request and thread
# picker registers. Groups stay out of the lane request strip.
set SPARE_PITCH 24.0
set SPARE_DENSE_CELLS 20
set SPARE_DENSE_PATTERN {^g_bank\[\d+\]\.u_arbiter/|u_lane\.(request_|ready|current|own_next|busy)}
set SPARE_REGIONS {}

# Trial mapping of the B-stepping mask, furthest spare from its slot in um
set SPARE_TRIAL_DISTANCE 10.0

# Clock tree, slew in ps
set CTS_BUFFERS {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CTS_WIRE_LAYER M5
set CTS_MAX_SLEW 50

# Repair margins from the tree on, in ps
# The platform bars the xp67 sizes, the hold delay cells among them. They are
# freed for hold repair, where one of them replaces several buffers on the
# scan paths.
set SETUP_MARGIN 20
set HOLD_MARGIN 5

# C0 setup reserve, in ps, kept from placement on for the B-stepping mask,
# which spends it when built from spare cells
if {![info exists ::env(STEPPING)] || $::env(STEPPING) ne "b"} {
  set C0_RESERVE_PS 210
}
set HOLD_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set ROUTING_ADJUSTMENT 0.25
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Metal-only ECO routing
# New wires go on these layers only, and a held net that blocks a new pin is
# released and routed again, for at most ECO_ROUTE_ROUNDS rounds.
set ECO_MIN_ROUTING_LAYER M2
set ECO_MAX_ROUTING_LAYER M4
set ECO_ROUTE_ROUNDS 4

# A speed grade's own settings, read over these where the grade's build names
# a folder of them
if {[info exists ::env(LEVEL_SETTINGS_DIR)] && $::env(LEVEL_SETTINGS_DIR) ne ""} {
  set level_settings $::env(LEVEL_SETTINGS_DIR)/[file tail [file dirname [info script]]].tcl
  if {![file exists $level_settings]} {
    error "settings: no $level_settings"
  }
  source $level_settings
}
