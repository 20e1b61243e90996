# Clock tree checks on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ITP_ROUTED)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ITP_FLOW)/clock_arrival.tcl
set ::clock_tree_built 1
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics into each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ITP_SPEF)
}

set failures 0
proc report_check {ok message} {
  puts [format "  %-5s %s" [expr {$ok ? "ok" : "FAIL"}] $message]
  if {!$ok} {
    incr ::failures
  }
}

# Report insertion delay and skew of each clock's flip-flops
puts "insertion and skew"
foreach clock {clk reg_clk} {
  set pins [flop_clock_pins $clock]
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner] least mean most
    puts [format "  %-7s %-4s %5d flops, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
      $clock $corner [llength $pins] $least $most $mean [expr {$most - $least}]]
  }
}

# Report the skew of the registers that the ports reach
puts "port registers"
foreach clock {clk reg_clk} {
  set pins [port_register_pins $clock]
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner] least mean most
    puts [format "  %-7s %-4s %5d registers at %6.1f to %6.1f ps, skew %5.1f ps" \
      $clock $corner [llength $pins] $least $most [expr {$most - $least}]]
  }
}

# Hold the macro branch to the plan: macros about 50 ps ahead of the flops
# that launch into them at FF, and within 20 ps of each other
puts "macro branch"
set offset_range $::env(ITP_MACRO_OFFSET_PS)
set spread_limit $::env(ITP_MACRO_SPREAD_PS)
set launch_pins [macro_launch_pins]
set macro_pins [macro_clock_pins]
foreach corner {slow fast} {
  lassign [arrival_spread $launch_pins $corner] launch_least launch_mean launch_most
  lassign [arrival_spread $macro_pins $corner] macro_least macro_mean macro_most
  set spread [expr {$macro_most - $macro_least}]
  set offset [expr {$launch_mean - $macro_mean}]
  puts [format "  %-4s %d macro clock pins at %6.1f to %6.1f ps, %d launching flops at mean %6.1f ps" \
    $corner [llength $macro_pins] $macro_least $macro_most [llength $launch_pins] $launch_mean]
  if {$corner eq "fast"} {
    report_check [expr {$spread <= $spread_limit}] [format "macro spread at FF %.1f ps, %s ps at most" $spread $spread_limit]
    lassign $offset_range low high
    report_check [expr {$offset >= $low && $offset <= $high}] \
      [format "macro offset at FF %.1f ps, %s to %s ps wanted" $offset $low $high]
  } else {
    puts [format "  macro spread at SS %.1f ps, offset %.1f ps" $spread $offset]
  }
}

# Count the hold buffers
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "  $hold_buffers hold buffers in the design"

if {$failures} {
  puts "check_tree: FAIL, $failures problems"
  exit 1
}
puts "check_tree: PASS"
