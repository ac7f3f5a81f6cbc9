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

# Return the timing views of one corner
proc corner_libraries {corner} {
  global VT_LIST MACRO_NAMES BLOCK_NAMES lib_dir
  set date_of {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach vt $VT_LIST {
    foreach {group date} $date_of {
      set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      lappend files [expr {[file exists $name.gz] ? "$name.gz" : $name}]
    }
  }
  foreach macro $MACRO_NAMES {
    lappend files $lib_dir/$macro.lib
  }
  foreach block $BLOCK_NAMES {
    lappend files $::env(BUILD_ROOT)/$block/${block}_[string tolower $corner].lib
  }
  return $files
}

# Read timing views, of one corner or of each in CORNERS
# The macros have one view, which serves every corner.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
  foreach name $corners {
    foreach file [corner_libraries $name] {
      read_liberty -corner $name $file
    }
  }
} else {
  set corners [list $corner]
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# Read the netlist or the previous stage
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} elseif {[info exists ::env(STAGE_DEF)]} {
  read_def $::env(STAGE_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Read constraints and wire values
read_sdc_checked $::env(SDC)
source $platform/setRC.tcl
set_dont_use $DONT_USE_CELLS

# Read the constraints again once the wires are timed
# The port budgets take the register nearest the mean clock arrival as their
# reference pin, and that register is chosen as the constraints are read.
# Chosen before any parasitics, it follows the cell delays alone and can sit
# far from the mean once the wires count, which shifts every input and output
# of its clock by as much. Each stage that times a built tree calls this after
# its parasitics are estimated, extracted or read.
proc read_port_budgets {} {
  read_sdc_checked $::env(SDC)
}
