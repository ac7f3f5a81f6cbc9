# Synthesis script

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)
puts "synth: $top into $out"

# Read libraries, LVT first so that it gives the registers
read_liberty {*}$env(SYNTH_LIBS)

# Bar cells that the flow must not place
# Clock gates are not inferred, so they appear only where the RTL places one.
set_dont_use $env(SYNTH_DONT_USE)

# Read wire figures
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# Read the design
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)
set_reset_inputs $env(SYNTH_RESETS)

# Keep the modules that an ECO cuts into, with the ports of the RTL
if {$env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -ports {*}$env(SYNTH_KEEP)
}

# Keep every register of the RTL
# The sign-off rtl check pairs registers by name, and equivalence is checked
# on stored values, so registers are neither merged nor inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Time ports and registers from one clock edge
# The port budgets count from the mean register arrival once the tree is
# built, so no tree latency is estimated in front of the registers here.
set_clock_latency 0 [all_clocks]

# Synthesize
synthesize -stages $out/1_synth.stages
report_results > $out/1_synth.results.rpt
report_estimate -path_count 4 > $out/1_synth.estimate.rpt
report_checks -path_count 10 > $out/1_synth.paths.rpt
report_cell_usage > $out/1_synth.usage.rpt
report_self_check > $out/1_synth.self_check.rpt

# Write netlist, register record and reference
write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers.tsv
write_reference -findings $out/1_synth.ref.findings $out/1_synth.ref.v

# Count cells by kind and threshold voltage
array set count {all 0 logic 0 buffer 0 inverter 0 tie 0 register 0 clock_gate 0 macro 0 lvt 0 slvt 0 rvt 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(all)
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
    incr count(macro)
    continue
  }
  switch -glob -- $master {
    *_75t_L { incr count(lvt) }
    *_75t_SL { incr count(slvt) }
    *_75t_R { incr count(rvt) }
  }
  if {[string match TIE* $master]} {
    incr count(tie)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffer)
  } else {
    incr count(logic)
    if {[get_property $cell is_inverter]} { incr count(inverter) }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr count(register) }
    if {[string match ICG* $master]} { incr count(clock_gate) }
  }
}
set standard [expr {$count(all) - $count(macro)}]
set slvt_share [expr {$standard ? 100.0 * $count(slvt) / $standard : 0.0}]
set slack [worst_slack -max]

set report [open $out/1_synth.cells.rpt w]
puts $report "level $top"
puts $report [format "%-28s %8s" "cells, all" $count(all)]
puts $report [format "%-28s %8s" "logic cells" $count(logic)]
puts $report [format "%-28s %8s" "  registers" $count(register)]
puts $report [format "%-28s %8s" "  clock gates" $count(clock_gate)]
puts $report [format "%-28s %8s" "  inverters" $count(inverter)]
puts $report [format "%-28s %8s" "buffers" $count(buffer)]
puts $report [format "%-28s %8s" "tie cells" $count(tie)]
puts $report [format "%-28s %8s" "macros and blocks" $count(macro)]
puts $report [format "%-28s %8s" "LVT" $count(lvt)]
puts $report [format "%-28s %8s" "SLVT" $count(slvt)]
puts $report [format "%-28s %8s" "RVT" $count(rvt)]
puts $report [format "%-28s %7.1f%%" "SLVT share of cells" $slvt_share]
puts $report [format "%-28s %8.1f" "worst setup slack, ps" $slack]
close $report
puts "synth: $count(all) cells, $count(logic) logic, SLVT [format %.1f $slvt_share]%, worst slack [format %.1f $slack] ps"
