# Read kit and design

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read technology and cell views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $VT_LIST {
  read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $MACRO_NAMES {
  read_lef $lef_dir/$macro.lef
}
foreach block $BLOCK_NAMES {
  read_lef $::env(BUILD_ROOT)/$block/$block.lef
}

# Read timing views of the chosen corner
set date_of {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt $VT_LIST {
  foreach {group date} $date_of {
    set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {[file exists $name.gz]} {
      read_liberty $name.gz
    } else {
      read_liberty $name
    }
  }
}
foreach macro $MACRO_NAMES {
  read_liberty $lib_dir/$macro.lib
}
foreach block $BLOCK_NAMES {
  read_liberty $::env(BUILD_ROOT)/$block/${block}_[string tolower $corner].lib
}

# Read the netlist or the previous stage
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Read constraints and wire values
read_sdc_checked $::env(SDC)
source $platform/setRC.tcl
set_dont_use $DONT_USE_CELLS
