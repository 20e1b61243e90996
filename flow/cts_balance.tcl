# Clock-gate group and leaf balancing

# The tree builder balances each gated net on its own and joins the gates
# to the root tree coarsely. In run flow-15 the region table's groups, all
# of 25 flip-flops two buffers below their gate, arrived 409 to 566 ps at SS,
# and the whole clock spread over 298 ps. Early branches on short paths then
# took most of the 5,846 hold buffers. Each round below delays the gates, and
# then the leaf buffers, whose flip-flops arrive well before the target, with
# a chain of small buffers ahead of the gate's or buffer's clock input. Late
# branches are left alone, so setup paths into them lose nothing.
set balance_percentile 0.90
set balance_threshold 20.0
set ::balance_master BUFx2_ASAP7_75t_L

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Walk a clock net up to its gate, or to the root
proc balance_gate_of {net} {
  set start [$net getName]
  if {[dict exists $::balance_gate $start]} {
    return [dict get $::balance_gate $start]
  }
  set gate root
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::balance_gate $start $gate
  return $gate
}

# Return the value at a fraction of a sorted list
proc balance_percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

# Measure each flip-flop's arrival, by leaf net and by gate
proc balance_measure {} {
  set ::balance_gate [dict create]
  set leaves [dict create]
  set gates [dict create]
  set times {}
  sta::worst_slack_cmd max
  foreach pin [flop_clock_pins clk] {
    set time [clock_arrival $pin slow]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] $time
    dict lappend gates [balance_gate_of $net] $time
    lappend times $time
  }
  return [list $times $leaves $gates]
}

# Put a chain of buffers ahead of one clock input
proc balance_delay {iterm count prefix} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    add_clock_buffer ${prefix}_$::balance_count $::balance_master [$iterm getNet] [list $iterm] \
      [expr {double($x) / $::itp_micron}] [expr {double($y) / $::itp_micron}]
    incr ::balance_count
  }
}

set ::balance_count 0
set block [ord::get_db_block]
lassign [balance_measure] times leaves gates
set target [balance_percentile $times $balance_percentile]
puts [format "cts: balance target %.1f ps at slow, flip-flops %.1f to %.1f ps" \
  $target [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
# A BUFx2 adds about 20 ps at SS. Counts round down, so that no branch
# passes the target, and the second round takes the rest.
set step 22.0

# Delay the early gates, then the early leaves, in two rounds each
foreach level {gate gate leaf leaf} {
  set changed 0
  if {$level eq "gate"} {
    dict for {gate values} $gates {
      if {$gate eq "root"} {
        continue
      }
      set late [balance_percentile $values $balance_percentile]
      set gap [expr {$target - $late}]
      if {$gap <= $balance_threshold} {
        continue
      }
      set count [expr {max(1, int(($gap - $balance_threshold / 2) / $step))}]
      balance_delay [[$block findInst $gate] findITerm CLK] $count clk_balance_gate
      incr changed $count
    }
  } else {
    dict for {name values} $leaves {
      set late [tcl::mathfunc::max {*}$values]
      set gap [expr {$target - $late}]
      if {$gap <= $balance_threshold} {
        continue
      }
      set driver [[$block findNet $name] getFirstOutput]
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        continue
      }
      set count [expr {max(1, int(($gap - $balance_threshold / 2) / $step))}]
      balance_delay $input $count clk_balance_leaf
      incr changed $count
    }
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [balance_measure] times leaves gates
  puts [format "cts: balance %s round: %d buffers, flip-flops %.1f to %.1f ps at slow, %.1f at %.0f%%" \
    $level $changed [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [balance_percentile $times $balance_percentile] [expr {$balance_percentile * 100}]]
}
puts "cts: $::balance_count balance buffers"
