# Top settings

# Inputs
set VT_LIST {LVT SLVT}
set MACRO_NAMES {fakeram7_64x256 fakeram7_128x64}
set BLOCK_NAMES {tte_cluster}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR*}

# Constraints
set ASYNC_RESET_PORTS {rst_core_n rst_reg_n}

# Floorplan
set SITE asap7sc7p5t
set TOP_UTILIZATION 45
# Keep the released die, a top region 96.282 um wide, so that the block's
# outline and pins stay as chip integration placed them. The utilization
# follows from the cells.
set REGION_WIDTH 96.282
set CORE_MARGIN 2.16
set BAND_HEIGHT 12.42
set CHANNEL_WIDTH 10.08
set SAMPLE_BUFFER_MASTER fakeram7_64x256
set RESULT_QUEUE_MASTER fakeram7_128x64
set SRAM_PIN_HALO 3.0
set SRAM_ROW_HALO 1.08
set BAND_STAGE_PATTERN {^u_band(\d+)\.}
set BAND_REGION_SHARE 0.6
set MODULE_ROUNDS 4
set MODULE_MAX_PINS 32
set FENCE_GROWTH 1.15
set RESULT_PATH_MODULE u_result_path
set RESULT_PATH_DENSITY 0.55
set TAG_FIFO_MODULE u_tag_fifo
set TAG_FIFO_DENSITY 0.6
set TAP_CELL TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 25

# Pins
# Each stream sits at the end of the edge nearest its SRAM: m_axis south of the
# clock, beside the result queue, and s_axis at the north end, at the sample
# buffer. The register port takes the middle.
set PIN_LAYER M4
set PIN_STEP 0.384
set PIN_GAP 1.92
set PINS_NORTH_OF_CLOCK {ck_reg rst_reg_n reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack reg_err s_axis_tready s_axis_tlast s_axis_tvalid s_axis_tdata*}
set PIN_CLOCK ck_core
set PINS_SOUTH_OF_CLOCK {rst_core_n scan_en scan_mode scan_in* scan_out* m_axis_tready m_axis_tlast m_axis_tvalid m_axis_tdata*}

# Power grid
set RAIL_WIDTH 0.018
set RAIL_PITCH 0.54
set M5_STRAP {0.12 0.072 5.4 1.2}
set M6_STRAP {0.288 0.096 5.4 1.5}
set M7_STRAP {0.544 0.384}
# The M7 pitch and offset come from the placed clusters, this many pairs to
# the cluster pitch.
set M7_PAIRS_PER_CLUSTER 10
set M8_STRAP {1.6 1.2 21.6 4.0}
set M9_STRAP {1.6 1.2 21.6 4.0}
set SUPPLY_PIN_LAYER M9

# Scan
set SCAN_ENABLE_PORT scan_en
# Repair the enable's tree at global route with the enable free
set SCAN_ENABLE_REPAIR 1
set SCAN_CHAINS {
  {scan_in[0] scan_out[0] ck_core scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1] ck_core scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2] ck_reg}
}
set SCAN_STRIP_WIDTH 6.0
# Chains step only to leaves that are no later on the tree's estimates
set SCAN_LEAF_WINDOW 0.0
set SCAN_NOT_LAST_PATTERN {\.meta\M}
set SCAN_ENABLE_MAX_LOADS 100
set SCAN_BUFFER_CELL BUFx2_ASAP7_75t_L
# A chain ends on a register that its synchronous reset sets, so that the
# scan output is known after reset. Synthesis folds resets that come through
# the reset flops into the data logic, so these are named from the RTL.
set SCAN_LAST_PATTERN {\.(cmd_valid_out|res_valid_out|credit_valid_out|res_credit_out|cluster_reset|top_reset|pointer|credit|in_flight|read_request|sending|main_valid|spare_valid|ready|expect_header|state|sample_open|node_open|pending|reading|sum_valid|pair_valid|total_valid|result_write|armed|serve|core_ack|errors|samples|results|dropped|request|core_request|reg_ack|reg_err|settle)(\[\d+\])?\$_}
set TIE_LOW_CELL TIELOx1_ASAP7_75t_L

# Placement
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set PLACE_DENSITY 0.60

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
# The control logic is the dispatcher, node loader, result path, register
# block and band stages. Groups may join the fences of the level's logic.
set SPARE_PITCH 24.0
set SPARE_DENSE_CELLS 100
set SPARE_DENSE_PATTERN {^u_(dispatcher|node_loader|result_path|reg_core|reg_front|band\d+)[./]}
set SPARE_REGIONS {*}

# Clock tree, slew in ps
set CTS_BUFFERS {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CTS_WIRE_LAYER M5
set CTS_MAX_SLEW 50

# Cluster clock pin balance at FF, in ps
# The delay buffers are SLVT, as the tree is, so that the balance made at FF
# scales with the tree to SS.
set BOUNDARY_DELAY_BUFFERS {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set BOUNDARY_TARGET 7.0
set BOUNDARY_TOLERANCE 2.0
set BOUNDARY_MAX_BUFFERS 6
# Each pin's own target, measured on the routed wires of a build
source [file join [file dirname [info script]] boundary_targets.tcl]

# Repair margins from the tree on, in ps
# The hold delay cells are freed as in the cluster. The hold margin also
# covers the sign-off timer's extraction, which times the inputs up to 4 ps
# worse than the flow's.
set SETUP_MARGIN 20
set HOLD_MARGIN 5
set HOLD_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set ROUTING_ADJUSTMENT 0.25
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A speed grade's own settings, read over these where the grade's build names
# a folder of them
if {[info exists ::env(LEVEL_SETTINGS_DIR)] && $::env(LEVEL_SETTINGS_DIR) ne ""} {
  set level_settings $::env(LEVEL_SETTINGS_DIR)/[file tail [file dirname [info script]]].tcl
  if {![file exists $level_settings]} {
    error "settings: no $level_settings"
  }
  source $level_settings
}
