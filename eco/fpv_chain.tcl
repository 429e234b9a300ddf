# Chain partition functional ECO on the Release 1.1 routed database

source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/fpv_chain/settings.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/report.tcl

read_memories $bank_master
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] common.tcl]

# Start from the released routes
global_route -start_incremental

# Skip flag: a strobe missed in the flush cycle sets it. The flush clears the flag through the
# register's next-state logic, so that logic gives 0 whenever the flush is high, and OR-ing in
# flush AND miss gives the patched function. The flush register drives eight loads already, so a
# copy of its output with room for one more is taken.
set skip u_timeline.skip\$_DFFE_PP0P_
set skip_next [eco_pin_net $skip D]
set flush [eco_copy_with_room [eco_pin_net u_queue.flush\$_DFF_PP0_ Q] $clock_fanout]
set miss [eco_pin_net u_timeline.missed\$_DFF_PP0_ D]
if {[eco_loads $skip_next] ne [list $skip/D]} {
  error "eco: the skip flag's next state [$skip_next getName] has other loads: [eco_loads $skip_next]"
}
set skip_flush [eco_add_cell eco_skip_flush sg13g2_a21o_1 [list A1 $flush A2 $miss B1 $skip_next] X]
eco_reconnect $skip D $skip_flush

# Segment report: beat 0 waits for no abort in this cycle or the one before. The timer's decode
# of the report cycle is one net, NOT(scheduled AND timer == 223), and every use of the start goes
# through it. It is found as the OR4 gate that reads timer bit 5, the only bit that is 0 at 223.
set timer5 [eco_pin_net u_report.timer\[5\]\$_DFFE_PP0P_ Q]
set start_n {}
foreach iterm [$timer5 getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_or4_* [[$inst getMaster] getName]]} {
    lappend start_n [[$inst findITerm X] getNet]
  }
}
if {[llength $start_n] != 1} {
  error "eco: expected one OR4 decode of the report cycle on timer bit 5, found [llength $start_n]"
}
set start_n [lindex $start_n 0]
set cone [lsort [string map {\\ {}} [eco_cone_registers $start_n 3]]]
set expected [list u_report.scheduled\$_DFFE_PP0P_]
foreach bit {0 1 2 3 4 5 6 7} {
  lappend expected u_report.timer\[$bit\]\$_DFFE_PP0P_
}
if {$cone ne [lsort $expected]} {
  error "eco: the decode [$start_n getName] reads $cone"
}
puts "eco: report start decode [$start_n getName], [llength [eco_loads $start_n]] loads"

# The abort is decided late in the cycle. So the withheld start takes the abort from ahead of its
# buffers and ANDs it with the segment's live flag itself, which gives the cancel register's next
# state two gates nearer the report. The decode and the registered cancel go in through an OR2.
set cancel [eco_pin_net u_timeline.cancel\$_DFF_PP0_ Q]
set abort_now [eco_copy_with_room [eco_unbuffered [eco_pin_net u_timeline.abort\$_DFF_PP0_ D]] $clock_fanout]
set segment_live [eco_copy_with_room [eco_pin_net u_timeline.segment_live\$_DFFE_PP0P_ Q] $clock_fanout]
set start_cancelled_n [eco_add_cell eco_report_cancelled sg13g2_or2_1 [list A $start_n B $cancel] X]
set start_held_n [eco_add_cell eco_report_withhold sg13g2_a21o_2 \
  [list A1 $abort_now A2 $segment_live B1 $start_cancelled_n] X]
eco_move_loads $start_n $start_held_n [list eco_report_cancelled]

# Place, check fanout, route, repair the ECO's own nets and time
eco_place $eco_cells
eco_check_fanout $clock_fanout
eco_route $build_dir/eco_drc.rpt
extract_routed
eco_repair $eco_hold_margin $hold_cell $build_dir/eco_drc.rpt
eco_report_paths
report_stage eco extracted
puts "eco: cells added $eco_cells"
puts "eco: nets touched [llength $eco_touched]: $eco_touched"
save_stage eco
