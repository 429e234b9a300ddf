# Slews and slack of a sign-off run

# Take the views, constraints and variables that sign-off's own timing session of one mode and
# corner used, from the settings at the head of its script
set run_dir [file normalize $::env(SIGNOFF_RUN)]
set mode $::env(MODE)
set corner $::env(CORNER)
set session_dir $run_dir/timing/$mode/$corner
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/route.tcl

namespace eval ::so {}
set session [open $session_dir/sta.tcl]
foreach line [split [read $session] "\n"] {
  if {[regexp {^set ::so::(libs|sdc|vars|helper|root) } $line]} {
    eval $line
  }
}
close $session
foreach name {libs sdc vars helper root} {
  if {![info exists ::so::$name]} {
    error "no setting $name in $session_dir/sta.tcl"
  }
}

# Read the views, the layout and sign-off's parasitics
foreach library $::so::libs {
  read_liberty $library
}
read_db $run_dir/layout/final.odb
set spef $run_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the committed constraints from the project's root, then propagate the clocks
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach file $::so::sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Report the figures of the flow's stage reports
set worst [worst_slews [scan_enable_tree_nets scan_en] {}]
puts [format "%-22s %9s %9s %9s %9s %9s" scene clock enable signal setup hold]
puts [format "%-22s %9.4f %9.4f %9.4f %9.4f %9.4f" ${mode}_$corner [dict get $worst clock] [dict get $worst enable] \
  [dict get $worst signal] [worst_slack -max] [worst_slack -min]]
puts "worst pins: [dict get $worst clock_pin] [dict get $worst enable_pin] [dict get $worst signal_pin]"

# Give sign-off's own worst slack beside them, which the figures above must repeat
set facts [open $session_dir/sta.tsv]
foreach line [split [read $facts] "\n"] {
  if {[regexp {^worst\t(max|min)\t(\S+)} $line -> side value]} {
    puts "sign-off worst $side slack $value"
  }
}
close $facts
