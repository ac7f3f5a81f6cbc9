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
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Read constraints and wire values
read_sdc_checked $::env(SDC)
source $platform/setRC.tcl
set_dont_use $DONT_USE_CELLS

# Give the stream inputs more hold margin while hold is repaired
# At FF the layout tool's clock arrivals come out up to about 9 ps below the
# sign-off timer's, and an input's hold is timed against a reference pin on
# another branch of the tree, so the gap does not cancel as it does between
# registers. The last repair, on the routed wires, therefore asks
# PORT_HOLD_MARGIN ps more of the listed inputs, and the constraints files
# stay as the specification sets them.
proc tighten_port_hold {} {
  global PORT_HOLD_MARGIN PORT_HOLD_PORTS PORT_HOLD_CLOCK
  if {![info exists PORT_HOLD_MARGIN]} {
    return
  }
  set ports [get_ports $PORT_HOLD_PORTS]
  set_input_delay {*}[at_mean_arrival $PORT_HOLD_CLOCK] -min [expr {-$PORT_HOLD_MARGIN}] $ports
  puts "hold: [llength $ports] inputs on $PORT_HOLD_CLOCK repaired with $PORT_HOLD_MARGIN ps more hold margin"
}
