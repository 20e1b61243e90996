# Macro clock branch and repair after the tree

source $::env(ITP_FLOW)/clock_arrival.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Keep the tree alone for comparison
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Insert a clock buffer at a point in microns between a net and some of its
# loads. The database is edited directly, because the resizer's own
# insert_buffer refuses nets whose parasitics are out of date.
proc add_clock_buffer {name master_name driver_net loads x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Clone the leaf buffers whose flip-flops spread too far. Global route takes
# the clock nets that reach flip-flops over the signal layers, and in run
# flow-9 the router ran leaf nets of 33 to 78 um over M2 and M3: the far
# flip-flops saw up to 107 ps of clock slew at TT against 60 ps. The tree's
# small gated domains end in leaf nets of up to 19 flip-flops over 40 to
# 58 um, which its sink clustering leaves alone. Each such net's loads are
# halved along the longer side of their box until each group fits in the
# limit, and each group past the first gets a copy of the leaf buffer, fed
# from the same net, at the group's centre. A copy adds no stage, so the
# flip-flops keep their place in the tree's balance. A net that reaches
# both flip-flops and buffers gives its flip-flops to copies of its buffer,
# since any flip-flop load makes global route take the whole net over the
# signal layers.
set ::leaf_limit 20.0
set ::leaf_clones 0
set ::leaf_nets 0
proc load_box {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs [expr {$x / $::itp_micron}]
    lappend ys [expr {$y / $::itp_micron}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc leaf_groups {loads limit} {
  lassign [load_box $loads] x0 y0 x1 y1
  if {$x1 - $x0 + $y1 - $y0 <= $limit || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend keyed [list $x $y $load]
  }
  set keyed [lsort -integer -index $axis $keyed]
  set middle [expr {[llength $keyed] / 2}]
  return [concat [leaf_groups [lmap item [lrange $keyed 0 [expr {$middle - 1}]] {lindex $item 2}] $limit] \
    [leaf_groups [lmap item [lrange $keyed $middle end] {lindex $item 2}] $limit]]
}
proc is_leaf_load {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {[string match ICG* $name] || [string match BUF* $name]} {
    return 0
  }
  # The tree's dummy loads are inverters with a free output
  if {[string match INV* $name]} {
    return [expr {[[[$iterm getInst] findITerm Y] getNet] eq "NULL"}]
  }
  return 1
}
set ::itp_micron [expr {double($micron)}]
set leaf_candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] < 2} {
    continue
  }
  foreach load $loads {
    if {[is_leaf_load $load]} {
      lappend leaf_candidates $net
      break
    }
  }
}
# Drive each group of a buffer's loads from a copy of the buffer at the
# group's centre, the first group from the buffer itself
proc clone_groups {buffer groups prefix} {
  set input_net [[$buffer findITerm A] getNet]
  set first 1
  set copies 0
  foreach group $groups {
    lassign [load_box $group] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$first} {
      $buffer setLocation [expr {int($x * $::itp_micron)}] [expr {int($y * $::itp_micron)}]
      set first 0
      continue
    }
    add_clock_buffer ${prefix}_$::clone_count [[$buffer getMaster] getName] $input_net $group $x $y
    incr ::clone_count
    incr copies
  }
  return $copies
}
set ::clone_count 0
set ::mixed_nets 0
set ::leaf_moves 0
foreach net $leaf_candidates {
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set leaf_loads {}
  set other_loads {}
  foreach load $loads {
    if {[is_leaf_load $load]} {
      lappend leaf_loads $load
    } else {
      lappend other_loads $load
    }
  }
  if {[llength $other_loads] == 0} {
    set groups [leaf_groups $loads $::leaf_limit]
    if {[llength $groups] < 2} {
      # A leaf that needs no copy still goes to its flip-flops when the
      # tree left it more than half the limit away: in run flow-21 one
      # BUFx12 sat 23 um west of its 13 flip-flops, detailed route took
      # the net over 15 fF of wire, and the flip-flops saw 78.1 ps of clock
      # slew at TT against 60 ps
      lassign [load_box $loads] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($driver_x / $::itp_micron - $x) + abs($driver_y / $::itp_micron - $y) > $::leaf_limit / 2} {
        [$driver getInst] setLocation [expr {int($x * $::itp_micron)}] [expr {int($y * $::itp_micron)}]
        incr ::leaf_moves
      }
      continue
    }
    incr ::leaf_nets
    incr ::leaf_clones [clone_groups [$driver getInst] $groups clk_leaf_clone]
  } else {
    # Move the flip-flops of a net that also drives buffers onto copies of
    # its buffer, so that the net itself reaches only buffers
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    foreach group [leaf_groups $leaf_loads $::leaf_limit] {
      lassign [load_box $group] x0 y0 x1 y1
      add_clock_buffer clk_leaf_clone_$::clone_count [[$buffer getMaster] getName] $input_net $group \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
      incr ::clone_count
      incr ::leaf_clones
    }
    incr ::mixed_nets
  }
}
puts "cts: $::leaf_clones copies of $::leaf_nets leaf buffers whose loads spread over $::leaf_limit um and of $::mixed_nets buffers that drive both"
puts "cts: $::leaf_moves leaf buffers moved to the middle of their flip-flops"

# Repeat the clock nets that span too far for one driver. The tree builder
# left one level of each checkpoint entry's gated clock driving 12 to 20
# leaf buffers over up to 220 um, and run flow-8 had 0.31 ns of slew at those
# leaves and up to 206 ps at the flip-flops against the 60 ps limit. Each
# such net with three loads or more is cut in two along the longer side of
# its box, and each half gets a buffer at most half the span limit from the
# driver, until every net fits. The tree's two-load trunks are left alone.
set ::span_limit 80.0
set ::split_count 0
proc clock_span {x y loads} {
  set xs [list $x]
  set ys [list $y]
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    lappend xs [expr {$load_x / $::itp_micron}]
    lappend ys [expr {$load_y / $::itp_micron}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_clock_net {net x y loads} {
  if {[clock_span $x $y $loads] <= $::span_limit} {
    return
  }

  # Halve the loads along the longer side of their box
  set keyed {}
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    lappend keyed [list [expr {$load_x / $::itp_micron}] [expr {$load_y / $::itp_micron}] $load]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -real -index $axis $keyed]
  set halves [list $keyed]
  if {[llength $keyed] > 1} {
    set middle [expr {[llength $keyed] / 2}]
    set halves [list [lrange $keyed 0 [expr {$middle - 1}]] [lrange $keyed $middle end]]
  }

  # Drive each half from a buffer toward its centre
  foreach half $halves {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap item $half {lindex $item 0}]] / [llength $half]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap item $half {lindex $item 1}]] / [llength $half]}]
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    set reach [expr {$distance > $::span_limit / 2 ? $::span_limit / 2 / $distance : 1.0}]
    set buffer_x [expr {$x + ($centre_x - $x) * $reach}]
    set buffer_y [expr {$y + ($centre_y - $y) * $reach}]
    set half_loads [lmap item $half {lindex $item 2}]
    set half_net [add_clock_buffer clk_split_$::split_count BUFx12_ASAP7_75t_L $net $half_loads $buffer_x $buffer_y]
    incr ::split_count
    split_clock_net $half_net $buffer_x $buffer_y $half_loads
  }
}
set ::itp_micron [expr {double($micron)}]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] < 3} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  split_clock_net $net [expr {$x / $::itp_micron}] [expr {$y / $::itp_micron}] $loads
}
puts "cts: $::split_count buffers split the clock nets longer than $::span_limit um"

# Balance the gates and leaves before the macro branch is timed against them
if {[info exists ::env(ITP_CTS_BALANCE)] && $::env(ITP_CTS_BALANCE)} {
  source $::env(ITP_FLOW)/cts_balance.tcl
}

# Collect the macro clock pins, which the tree left unconnected
set macro_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
      lappend macro_iterms $iterm
    }
  }
}
puts "cts: [llength $macro_iterms] macro clock pins for the branch"

# Place the branch root just inside the core above the clock port
set clock_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set root_y [expr {[$core_box yMin] / double($micron) + 4.0}]
set root_net [add_clock_buffer clk_macro_root BUFx12_ASAP7_75t_L $clock_net {} $root_x $root_y]

# Drive each macro field from a buffer at the middle of its pins, and each
# pin from a leaf 3 um outside the pin edge, clear of the 2 um halo
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
foreach field {west east} {
  set field_insts {}
  set field_x 0.0
  set field_y 0.0
  foreach iterm $macro_iterms {
    lassign [$iterm getAvgXY] found x y
    if {($field eq "west") == ($x < $die_middle)} {
      set field_x [expr {$field_x + $x}]
      set field_y [expr {$field_y + $y}]
      dict lappend field_insts [$iterm getInst] $iterm
    }
  }
  set count [tcl::mathop::+ {*}[lmap {inst iterms} $field_insts {llength $iterms}]]
  set field_x [expr {$field_x / $count / $micron}]
  set field_y [expr {$field_y / $count / $micron}]

  # Split the trunk from the root with a repeater, because about 190 um of
  # unbuffered wire cost 78 ps at the fast corner. The repeater stands at
  # the field's x, 10 um above the root and below the feet of the macro
  # columns (23 um), so that the root's wire runs along the bottom of the
  # core and the repeater's straight up to the field, and neither crosses a
  # macro column, over which only M6 runs across. In run flow-22 the
  # repeater stood halfway, the east one's wire crossed the column west of
  # the field on M6 after the first global route, and the stage's repairs
  # sent it round the column's foot: 230.8 um for 103.8 um, and the east
  # field about 85 ps late at FF.
  set trunk_net [add_clock_buffer clk_macro_${field}_trunk BUFx12_ASAP7_75t_L $root_net {} \
    $field_x [expr {$root_y + 10.0}]]
  set field_net [add_clock_buffer clk_macro_$field BUFx12_ASAP7_75t_L $trunk_net {} $field_x $field_y]
  dict for {inst iterms} $field_insts {
    set path {}
    foreach part [split [$inst getName] .] {
      if {[regexp {^u_(.+)$} $part -> word] && $word ni {sram regfile}} {
        lappend path $word
      }
    }

    # Give each pin its own leaf, so that the two-pin register files load
    # their leaves like the single-pin RAMs
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set box [$inst getBBox]
      set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
      set name clk_macro_[join $path _]
      if {[llength $iterms] > 1} {
        append name _[[$iterm getMTerm] getName]
      }
      add_clock_buffer $name BUFx4_ASAP7_75t_L $field_net [list $iterm] \
        [expr {$pin_x / double($micron) + 3.0 * $side}] [expr {$pin_y / double($micron)}]
    }
  }
}
set macro_pins [macro_clock_pins]

# Legalize the branch and time it with the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaves. The field buffers reach their leaves over wires of
# different lengths, and the two fields sit at different distances from
# the root, which left the macros 21.3 ps apart at the fast corner after
# global route in run flow-6 against the plan's 20 ps. Each round slows
# the leaves that arrive more than 4 ps before the latest macro: a smaller
# leaf first, then one more buffer in series ahead of the smallest.
set leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set trims 0
for {set round 0} {$round < 10} {incr round} {
  lassign [arrival_spread $macro_pins fast] earliest mean latest
  puts [format "cts: macro spread at fast %.1f ps in balancing round %d" [expr {$latest - $earliest}] $round]
  if {$latest - $earliest <= 8.0} {
    break
  }
  set changed 0
  foreach pin $macro_pins {
    set lag [expr {$latest - [clock_arrival $pin fast]}]
    if {$lag <= 4.0} {
      continue
    }
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set size [lsearch -exact $leaf_sizes [[$leaf getMaster] getName]]
    if {$size > 0} {
      $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size - 1}]]]
    } elseif {$lag > 8.0} {
      set input [$leaf findITerm A]
      lassign [$leaf getLocation] x y
      add_clock_buffer clk_macro_trim_$trims BUFx2_ASAP7_75t_L [$input getNet] [list $input] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]
      incr trims
    } else {
      continue
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $trims trim buffers on the macro leaves"

# Delay the branch root until the macros lead the flops that launch into
# them by about 50 ps at the fast corner. The offset is what keeps the
# macros' 50 ps hold time without a delay chain on each of their inputs.
set launch_pins [macro_launch_pins]
set target 50.0
set pad 0
set head [$block findInst clk_macro_root]
while 1 {
  set macro_mean [lindex [arrival_spread $macro_pins fast] 1]
  set launch_mean [lindex [arrival_spread $launch_pins fast] 1]
  set offset [expr {$launch_mean - $macro_mean}]
  puts [format "cts: macro offset at fast %.1f ps with %d delay buffers" $offset $pad]
  if {$offset <= $target + 5.0 || $pad >= 40} {
    break
  }

  # Add about one buffer for each 12 ps still to cover
  set count [expr {max(1, int(($offset - $target) / 12.0))}]
  for {set index 0} {$index < $count} {incr index} {
    add_clock_buffer clk_macro_delay_$pad BUFx4_ASAP7_75t_L $clock_net [list [$head findITerm A]] $root_x $root_y
    set head [$block findInst clk_macro_delay_$pad]
    incr pad
  }
  estimate_parasitics -placement
}
if {$offset < $target - 20.0 || $offset > $target + 20.0} {
  error [format "cts: macro offset %.1f ps is too far from %.0f ps" $offset $target]
}
detailed_placement
estimate_parasitics -placement

# Align the register port's tree with the core tree. In shift mode both
# clock ports carry one tester clock, and reg_clk's own short tree (about
# 60 ps at SS) launched 0.33 ns ahead of the clk flip-flops that take its
# data: run flow-8 missed shift-mode hold by 333 ps on 102 endpoints and
# output hold on reg_rdata by 249 ps. A chain of buffers at the reg_clk
# root brings its mean register arrival to within 10 ps of clk's at the
# slow corner. Functional mode loses nothing: the crossings are bounded
# with -ignore_clock_latency, and the reg_* budgets follow the mean arrival.
set reg_port_net [$block findNet reg_clk]
set reg_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set reg_x [expr {[$core_box xMin] / double($micron) + 4.0}]
set reg_y [expr {([$reg_box yMin] + [$reg_box yMax]) / 2.0 / $micron}]
set core_pins [flop_clock_pins clk]
set reg_pins [flop_clock_pins reg_clk]
set reg_delays 0
set step 0.0
while 1 {
  set core_mean [lindex [arrival_spread $core_pins slow] 1]
  set reg_mean [lindex [arrival_spread $reg_pins slow] 1]
  set lag [expr {$core_mean - $reg_mean}]
  puts [format "cts: reg_clk %.1f ps ahead of clk at slow with %d delay buffers" $lag $reg_delays]
  if {$lag <= 10.0 || $reg_delays >= 40} {
    break
  }

  # One buffer first, to measure its delay, then as many as the rest needs
  set count 1
  if {$step > 0.0} {
    set count [expr {max(1, int(($lag - 5.0) / $step))}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set loads [$reg_port_net getITerms]
    add_clock_buffer reg_clk_delay_$reg_delays BUFx4_ASAP7_75t_L $reg_port_net $loads $reg_x $reg_y
    incr reg_delays
  }
  estimate_parasitics -placement
  if {$step == 0.0} {
    set step [expr {$lag - ($core_mean - [lindex [arrival_spread $reg_pins slow] 1])}]
    if {$step <= 1.0} {
      error [format "cts: a reg_clk delay buffer adds only %.1f ps" $step]
    }
  }
}
if {$lag > 25.0 || $lag < -25.0} {
  error [format "cts: reg_clk is %.1f ps off clk at slow after alignment" $lag]
}
detailed_placement
estimate_parasitics -placement

# Bring the port registers near the mean clock arrival, which sign-off
# holds them to within 5% of the period (58.8 ps) at every corner. In run
# flow-10 two of them were 84.0 ps late at SS after route, and 55.0 ps at
# global route; in a trial of this flow the lookup's port registers sat
# three split buffers deep and 42 ps late on placement estimates, and the
# result's output registers 41 ps early. The registers are those that
# sign-off counts, chain ends on the scan ports included. Each round takes the port
# registers more than 25 ps late off their leaf, in groups by leaf, onto a
# copy of the leaf's own driver, one stage nearer the root; and gives those
# more than 25 ps early a BUFx4 of their own after their leaf.
set clk_pins [flop_clock_pins clk]
set port_pins [port_register_pins clk]
set lifted 0
set delayed 0
for {set round 0} {$round < 4} {incr round} {
  set mean [lindex [arrival_spread $clk_pins slow] 1]
  set late {}
  set early {}
  foreach pin $port_pins {
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    if {abs($offset) <= 25.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$offset > 0} {
      dict lappend late [$net getName] $iterm
    } else {
      dict lappend early [$net getName] $iterm
    }
  }
  puts [format "cts: port registers round %d: mean %.1f ps at slow, %d leaves late, %d early" \
    $round $mean [dict size $late] [dict size $early]]
  if {[dict size $late] + [dict size $early] == 0} {
    break
  }
  set changed 0
  dict for {name iterms} $late {
    set leaf [[[$block findNet $name] getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set parent_net [[$leaf findITerm A] getNet]
    set parent [$parent_net getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set parent [$parent getInst]
    foreach group [leaf_groups $iterms $::leaf_limit] {
      lassign [load_box $group] x0 y0 x1 y1
      add_clock_buffer clk_port_lift_$lifted [[$parent getMaster] getName] [[$parent findITerm A] getNet] $group \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
      incr lifted
      incr changed
    }
  }
  dict for {name iterms} $early {
    set net [$block findNet $name]
    foreach group [leaf_groups $iterms $::leaf_limit] {
      lassign [load_box $group] x0 y0 x1 y1
      add_clock_buffer clk_port_delay_$delayed BUFx4_ASAP7_75t_L $net $group \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
      incr delayed
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $lifted port register groups moved a stage nearer the root, $delayed delayed"

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(ITP_ROOT)/constraints/itp.func.sdc
puts "cts: before repair"
source $::env(ITP_FLOW)/report_tree.tcl

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "cts: after repair"
source $::env(ITP_FLOW)/report_tree.tcl
report_clock_latency -clocks clk -scenes fast
report_clock_latency -clocks clk -scenes slow
report_clock_latency -clocks reg_clk -scenes fast
report_clock_latency -clocks reg_clk -scenes slow
