# Pin slew of the global route's estimate at SS and FF
#
# Detailed route raised the slew of pins over 250 ps by up to 1.39 (SS) and
# 1.47 (FF) times this estimate in run flow-14, so the pins that the
# estimate puts near the 0.32 ns limit are the ones to judge a global route
# by. The report lowers the limit to the floor below, so that the timer
# lists every pin over it, and counts the pins over each mark.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The SDC's time unit is the picosecond
set floor 150
set marks {200 218 256 300 320}
set_max_transition $floor [current_design]

foreach {scene corner} {slow SS fast FF} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene $scene -digits 2
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
      if {abs($limit - $floor) > 0.01} {
        error "report_slew: limit $limit ps on $name, not the floor of $floor ps"
      }
      lappend rows [list $name $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "report_slew: line not understood: $line"
    }
  }
  if {[llength $rows] == 0} {
    error "report_slew: no pin over $floor ps at $corner, so the report was not read"
  }
  set counts {}
  foreach mark $marks {
    set count 0
    foreach row $rows {
      if {[lindex $row 1] > $mark} {
        incr count
      }
    }
    lappend counts "over $mark: $count"
  }
  puts "slew: $corner [llength $rows] pins over $floor ps; [join $counts {, }]"
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
    lassign $row name slew
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      regsub -all {([][])} $name {\\\1} escaped
      set pin [get_pins -quiet $escaped]
    }
    if {[llength $pin] == 1} {
      set net [get_nets -of_objects $pin]
    } else {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        error "report_slew: no single pin or port named $name"
      }
      set net [get_nets -of_objects $port]
    }
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts [format "slew: %s %6.1f ps at %s, net %s with %d loads" $corner $slew $name [get_full_name $net] $loads]
  }
}
