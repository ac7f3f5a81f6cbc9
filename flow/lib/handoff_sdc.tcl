# Hand-off constraints

set level $::env(DESIGN)
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

# Read the kit's slow views, then the blocks' own
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $VT_LIST {
  read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "[llength $found] Liberty files of $group $vt at SS, not one"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $MACRO_NAMES {
  read_lef $lef_dir/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
foreach block $BLOCK_NAMES {
  read_lef $::env(BUILD_ROOT)/$block/$block.lef
  read_liberty $::env(BUILD_ROOT)/$block/${block}_ss.lib
}

# Read the final netlist on its slow parasitics
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Read the mode's constraints behind the built tree
# The port budgets take the register nearest the mean clock arrival as their
# reference pin. That choice follows the timing, so the parasitics are read
# first.
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)

# Write them with every value resolved
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: $level [file tail $::env(SDC)] resolved into $::env(HANDOFF_SDC)"
