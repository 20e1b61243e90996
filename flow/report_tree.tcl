# Clock tree and timing figures

source $::env(ITP_FLOW)/clock_arrival.tcl

# Report insertion delay and skew of each clock
foreach clock {clk reg_clk} {
  set pins [flop_clock_pins $clock]
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner] least mean most
    puts [format "tree: %-7s %-4s %5d flops, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
      $clock $corner [llength $pins] $least $most $mean [expr {$most - $least}]]
  }
}

# Report the port registers' distance from their clock's mean arrival,
# which sign-off holds to 5% of the period (58.8 ps for clk), and the clock
# pin slew, which it holds to 60 ps at TT; the slowest corner is shown here
foreach clock {clk reg_clk} {
  set all_pins [flop_clock_pins $clock]
  set pins [port_register_pins $clock]
  foreach corner {slow fast} {
    set mean [lindex [arrival_spread $all_pins $corner] 1]
    lassign [arrival_spread $pins $corner] least port_mean most
    puts [format "tree: %-7s %-4s %4d port registers at %6.1f to %6.1f ps, %5.1f ps from the mean at most" \
      $clock $corner [llength $pins] $least $most [expr {max($most - $mean, $mean - $least)}]]
  }
}
lassign [clock_slew [concat [flop_clock_pins clk] [flop_clock_pins reg_clk]] 60.0] worst worst_pin over
puts [format "tree: clock pin slew at most %.1f ps at the slowest corner, %d pins over 60 ps, worst at %s" \
  $worst $over $worst_pin]

# Compare the macro branch with the flops that launch into the macros
set launch_pins [macro_launch_pins]
set macro_pins [macro_clock_pins]
foreach corner {slow fast} {
  lassign [arrival_spread $launch_pins $corner] launch_least launch_mean launch_most
  lassign [arrival_spread $macro_pins $corner] macro_least macro_mean macro_most
  puts [format "tree: macros %-4s %d pins at %6.1f to %6.1f ps, spread %5.1f; %d launching flops at %6.1f to %6.1f ps, mean %6.1f" \
    $corner [llength $macro_pins] $macro_least $macro_most [expr {$macro_most - $macro_least}] \
    [llength $launch_pins] $launch_least $launch_most $launch_mean]
  puts [format "tree: macro offset %-4s %5.1f ps ahead of the mean launching flop (%5.1f to %5.1f)" \
    $corner [expr {$launch_mean - $macro_mean}] [expr {$launch_least - $macro_mean}] [expr {$launch_most - $macro_mean}]]
}

# Count the buffers that hold repair inserted
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "tree: $hold_buffers hold buffers in the design"

# Report setup and hold slack at each corner. Each search frees the paths of
# the one before, so read them at once.
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    set worst_slack [get_property $worst slack]
    set worst_end [get_full_name [get_property $worst endpoint]]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    puts [format "timing: %-5s %-4s worst %7.1f ps, total %10.1f ps, %d failing endpoints, worst at %s" \
      $check $corner $worst_slack $total $failing $worst_end]
  }
}
