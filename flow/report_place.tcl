# Placed timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ITP_PLACED)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Name the unit of a pin by its first level of hierarchy
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./\\]+)[./\\]} $name -> unit]} {
    return $unit
  }
  return $name
}

# Summarize setup and hold
puts "setup"
report_worst_slack -max -digits 1
report_tns -digits 1
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
puts "failing setup endpoints $failing"
puts "hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# List the worst paths with their units and logic depth
puts "worst setup paths"
puts [format "%8s %6s  %-20s %-20s %s" slack levels from to endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set levels [expr {[llength [get_property $path points]] / 2 - 1}]
  puts [format "%8.1f %6d  %-20s %-20s %s" [get_property $path slack] $levels \
    [unit_of $start] [unit_of $end] [get_full_name $end]]
}

# Print the three worst paths of each group in full
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# Estimate congestion with a global route
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
