# Stage figures

# Write utilization, cell counts, hold-cell share and slack at each scene of the session. Hold
# cells are the delay cells and the buffers that hold repair names hold*.
proc report_stage {name {parasitics placement}} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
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
      if {[string match sg13g2_dlygate* [$master getName]] || [string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }

  set out [open $::build_dir/$name.metrics w]
  puts $out "cells $cells"
  puts $out "macros $macros"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "macro_area_um2 [format %.1f $macro_area]"
  puts $out "core_area_um2 [format %.1f $core_area]"
  puts $out "utilization_pct [format %.2f $utilization]"
  puts $out "hold_cell_area_pct [format %.3f [expr {100.0 * $hold_area / $cell_area}]]"
  puts $out "parasitics $parasitics"
  set line "$name: $cells cells, $macros macros, utilization [format %.2f $utilization]%,\
    hold cells [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of cell area"
  foreach corner $::scenes {
    set scene {}
    if {[llength $::scenes] > 1} {
      set scene [list -corner $corner]
    }
    set wns [worst_slack -max {*}$scene]
    set tns [total_negative_slack -max {*}$scene]
    set hold_wns [worst_slack -min {*}$scene]
    set hold_tns [total_negative_slack -min {*}$scene]
    foreach {key value} [list wns $wns tns $tns hold_wns $hold_wns hold_tns $hold_tns] {
      puts $out "${key}_${corner}_ns [format %.3f $value]"
    }
    append line "\n  $corner: WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns,\
      hold WNS [format %.3f $hold_wns] ns, hold TNS [format %.3f $hold_tns] ns"
  }
  close $out
  puts $line

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build_dir/$name.timing.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::build_dir/$name.hold.rpt
  report_design_area
}
