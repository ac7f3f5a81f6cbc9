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

# Mark the spare cells, the used ones and their nets apart from the free
set image [file rootname $::env(STAGE_DEF)].png
if {[info exists ::env(PICTURE_SPARES)]} {
  set block [ord::get_db_block]
  set counts {0 0}
  foreach inst [$block getInsts] {
    if {![string match ${SPARE_PREFIX}g* [$inst getName]] || [string match *_tie* [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    gui::highlight_inst [$inst getName] [expr {$used ? 0 : 2}]
    lset counts $used [expr {[lindex $counts $used] + 1}]
  }
  foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
      gui::highlight_net [$net getName] 1
    }
  }
  puts "picture: [lindex $counts 1] used spares, [lindex $counts 0] free"
  set image [file rootname $::env(STAGE_DEF)]_spares.png
}

# Save the picture beside the DEF
save_image -resolution 0.08 -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $image
puts "picture: $image"
