# Stage figures

# Write utilization, cell count and slow-corner slack of the placed design
proc report_stage {name} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  estimate_parasitics -placement
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]

  set out [open $::build_dir/$name.metrics w]
  puts $out "cells $cells"
  puts $out "macros $macros"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "macro_area_um2 [format %.1f $macro_area]"
  puts $out "core_area_um2 [format %.1f $core_area]"
  puts $out "utilization_pct [format %.2f $utilization]"
  puts $out "corner $::corner"
  puts $out "wns_ns [format %.3f $wns]"
  puts $out "tns_ns [format %.3f $tns]"
  close $out
  puts "$name: $cells cells, $macros macros, utilization [format %.2f $utilization]%, WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns at the $::corner corner"

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build_dir/$name.timing.rpt
  report_design_area
}
