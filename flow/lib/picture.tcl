# Layout picture

set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN)/setup.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Read the views and the stage's DEF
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
read_def $::env(STAGE_DEF)

# Save the picture beside the DEF
# PICTURE_AREA frames a part of the die, and PICTURE_CLOCK draws the clock
# nets alone among the wires.
set image [file rootname $::env(STAGE_DEF)][expr {[info exists ::env(PICTURE_SUFFIX)] ? $::env(PICTURE_SUFFIX) : ""}].png
set size [expr {[info exists ::env(PICTURE_WIDTH)] ? "-width $::env(PICTURE_WIDTH)" : "-resolution 0.08"}]
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
if {[info exists ::env(PICTURE_CLOCK)]} {
  lappend options -display_option {{Nets/Signal} false} -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Instances/Physical/Welltap} false} -display_option {{Misc/Instances/Pins} false} \
    -display_option {{Misc/Scale bar} true}
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$size {*}$options $image
puts "picture: $image"
