# Paths from reset ports to APB outputs

foreach lef $::env(RESET_PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(RESET_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_PATHS_NETLIST)
link_design fpv_top

# Trace through the registers' asynchronous clear arcs, which the timer leaves out by default and
# through which a reset reaches a register's output between clock edges
set sta_preset_clear_arcs_enabled 1

set outputs [get_ports $::env(RESET_PATHS_TO)]
puts "reset-paths: [llength $outputs] outputs match $::env(RESET_PATHS_TO)"
if {![llength $outputs]} {
  puts "reset-paths: FAIL, no output to trace to"
  exit 1
}
set found 0
foreach port $::env(RESET_PATHS_FROM) {
  set input [get_ports -quiet $port]
  if {![llength $input]} {
    puts "reset-paths: FAIL, no port $port"
    exit 1
  }
  set paths [find_timing_paths -unconstrained -from $input -to $outputs -group_path_count 1000 -endpoint_path_count 1]
  set ends [lsort [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  puts "reset-paths: $port reaches [llength $ends] outputs: $ends"
  foreach path [lrange $paths 0 0] {
    foreach point [get_property $path points] {
      puts "reset-paths:   [get_full_name [get_property $point pin]]"
    }
  }
  incr found [llength $ends]
}
puts "reset-paths: [expr {$found ? "FAIL" : "PASS"}]"
exit [expr {$found ? 1 : 0}]
