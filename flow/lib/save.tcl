# Write a stage

proc save_stage {name} {
  if {[info exists ::C0_RESERVE_PS] && [string compare $name 3_2] >= 0} {
    check_c0_reserve $name
  }
  check_unloaded_cells $name
  set out $::env(BUILD_DIR)/$name
  write_db $out.odb
  write_def $out.def
  puts "saved $out.odb and $out.def"
}

proc report_stage {name} {
  set out $::env(BUILD_DIR)/$name
  set block [ord::get_db_block]

  # Count cells by kind
  set cells 0
  set area 0.0
  set taps 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      incr fillers
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set flops [llength [all_registers -edge_triggered -cells]]

  # Write timing and area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out.timing.rpt
  report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 >> $out.timing.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $out.timing.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set fh [open $out.summary.rpt w]
  puts $fh [format "stage %s" $name]
  puts $fh [format "cells %d" $cells]
  puts $fh [format "flops %d" $flops]
  puts $fh [format "taps %d" $taps]
  puts $fh [format "fillers %d" $fillers]
  puts $fh [format "cell_area_um2 %.1f" $area]
  puts $fh [format "wns_ps %.1f" $wns]
  puts $fh [format "tns_ps %.1f" $tns]

  # Add each corner's worst setup and hold slack
  set slacks {}
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set setup [sta::worst_slack -max -scene $scene_name]
    set hold [sta::worst_slack -min -scene $scene_name]
    puts $fh [format "setup_wns_%s_ps %.1f" $scene_name $setup]
    puts $fh [format "hold_wns_%s_ps %.1f" $scene_name $hold]
    lappend slacks [format "%s setup %.1f hold %.1f" $scene_name $setup $hold]
  }
  close $fh

  # Add the clock tree's skew and latency once it is built
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -digits 1 > $out.clock.rpt
    report_clock_latency -digits 1 >> $out.clock.rpt
    report_clock_skew -hold -digits 1 >> $out.clock.rpt
  }
  report_design_area
  puts "[format {%s: %d cells, %d flops, %.1f um2, WNS %.1f ps, TNS %.1f ps} $name $cells $flops $area $wns $tns]"
  puts "$name: [join $slacks {, }]"
}
