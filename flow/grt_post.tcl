# Macro branch balance after global route, then the figures
#
# The tree balances the macro clock pins on wire estimates. Global route
# then takes the field nets over the macro columns, where only M5 to M7 are
# open and the M5 straps are dense, and in run flow-9 the pins spread from
# 7.9 ps at the tree to 57.8 ps at FF after global route, and 46.7 ps after
# detailed route, against the plan's 20 ps. Here the branch is balanced
# again on the global route's parasitics, so that the detailed route, which
# follows the same guides, starts from a balanced branch.

source $::env(ITP_FLOW)/clock_arrival.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place a clock buffer between a net and some of its loads, at a point in
# database units
proc grt_clock_buffer {name master_name driver_net loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Legalize the new buffers and route their nets, then time on the new routes
proc grt_update {} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_balance.rpt
  estimate_parasitics -global_routing
}

set macro_pins [macro_clock_pins]
set launch_pins [macro_launch_pins]
puts "grt: before balancing the macro branch"
source $::env(ITP_FLOW)/report_tree.tcl

# The branch's shared nets, with their guides against the half perimeter of
# their pins, and each macro pin's arrival at FF. In run flow-22 the east
# trunk's net, 115.7 um long after the first global route, was 230.8 um
# after the stage's repairs, round the foot of the macro column, and put
# the east field about 85 ps behind the west.
proc guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set total [expr {$total + max([$box dx], [$box dy])}]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq "clk_macro_root" || [regexp {^clk_macro_(west|east)(_trunk)?$} $name]} {
    set net [[$inst findITerm Y] getNet]
    set box [$net getTermBBox]
    puts [format "grt: %s drives %.1f um of guides for %.1f um of half perimeter" $name [guide_length $net] \
      [expr {([$box dx] + [$box dy]) / double($micron)}]]
  }
}
foreach pin $macro_pins {
  puts [format "grt: macro clock pin %s at %.1f ps at FF" [get_full_name $pin] [clock_arrival $pin fast]]
}

# Slow the leaves that arrive early: each round puts BUFx2 trims ahead of
# the leaf of every macro more than 6 ps before the aim, about one for each
# 12 ps that it leads. The aim is the latest macro, but no later than
# 53.5 ps (the middle of 42 to 65 ps, below) before the mean launching
# flop: in run flow-22 the trims brought every macro to a late east field,
# 163 of them, and left the branch 45.7 ps behind its launching flops, which
# the offset steps below recovered only to -14.1 ps.
set trims 0
for {set round 0} {$round < 6} {incr round} {
  lassign [arrival_spread $macro_pins fast] earliest mean latest
  set aim [expr {min($latest, [lindex [arrival_spread $launch_pins fast] 1] - 53.5)}]
  puts [format "grt: macro spread at fast %.1f ps in balancing round %d, aim %.1f ps" [expr {$latest - $earliest}] \
    $round $aim]
  if {$aim - $earliest <= 10.0} {
    break
  }
  set lags {}
  foreach pin $macro_pins {
    set lag [expr {$aim - [clock_arrival $pin fast]}]
    if {$lag > 6.0} {
      set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
      lappend lags [list $iterm $lag]
    }
  }
  global_route -start_incremental
  foreach item $lags {
    lassign $item iterm lag
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < max(1, int($lag / 12.0))} {incr index} {
      set input [$leaf findITerm A]
      grt_clock_buffer clk_macro_grt_trim_$trims BUFx2_ASAP7_75t_L [$input getNet] [list $input] $x $y
      incr trims
    }
  }
  grt_update
}
puts "grt: $trims trim buffers on the macro leaves"

# Bring the branch back to 42 to 65 ps ahead of its launching flops. In
# run flow-11 the branch left global route 35.0 ps ahead and detailed route
# took 7 ps of that, for 28.0 ps against the 30 to 70 ps that the tree
# check wants, so the lower end is 42 ps. A late
# branch gets one more delay buffer at the root's input each step. An early
# one has a BUFx4 of the root's delay chain made a BUFx12 each step, and
# once none is left, the branch's buffers made SLVT.
set clock_net [$block findNet clk]
set root [$block findInst clk_macro_root]
set vt_step 0
for {set step 0} {$step < 10} {incr step} {
  set macro_mean [lindex [arrival_spread $macro_pins fast] 1]
  set launch_mean [lindex [arrival_spread $launch_pins fast] 1]
  set offset [expr {$launch_mean - $macro_mean}]
  puts [format "grt: macro offset at fast %.1f ps" $offset]
  if {$offset >= 42.0 && $offset <= 65.0} {
    break
  }
  if {$offset < 42.0} {
    set slow_buffer ""
    foreach inst [$block getInsts] {
      if {[string match clk_macro_*delay_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
        set slow_buffer [$inst getName]
        break
      }
    }
    if {$slow_buffer ne ""} {
      puts "grt: $slow_buffer made a BUFx12"
      global_route -start_incremental
      replace_cell [get_cells $slow_buffer] BUFx12_ASAP7_75t_L
      grt_update
      continue
    }
    # Every delay buffer is a BUFx12 already: move the branch's own buffers
    # to SLVT, first those that every macro shares (the delay chain, root,
    # trunks and fields), then each macro's leaf. In run flow-18 the four
    # upsizings gained 4.1 ps and left the branch 13.4 ps ahead. Taking a
    # buffer out of the chain, by odb or by remove_buffers, stops the
    # resizer on an inconsistent parasitics state (EST-0104, run flow-19).
    # Then each leaf's BUFx2 becomes a BUFx4, and last the trims go to
    # SLVT too, which widens the spread a little.
    set swap_class [lindex {shared leaf upsized trims} $vt_step]
    incr vt_step
    if {$swap_class eq ""} {
      break
    }
    set swapped {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![string match clk_macro_* $name] || ([string match *trim* $name] != ($swap_class eq "trims"))} {
        continue
      }
      set shared [expr {[string match clk_macro_*delay_* $name] || $name eq "clk_macro_root" \
        || [regexp {^clk_macro_[a-z]+(_trunk)?$} $name]}]
      if {$swap_class eq "upsized"} {
        if {!$shared && $master eq "BUFx2_ASAP7_75t_SL"} {
          lappend swapped [list $name BUFx4_ASAP7_75t_SL]
        }
      } elseif {$swap_class eq "trims"} {
        if {[string match BUF*_ASAP7_75t_L $master]} {
          lappend swapped [list $name [string range $master 0 end-1]SL]
        }
      } elseif {[string match BUF*_ASAP7_75t_L $master] && ($swap_class eq "shared") == $shared} {
        lappend swapped [list $name [string range $master 0 end-1]SL]
      }
    }
    puts "grt: [llength $swapped] buffers of the macro branch changed, step $swap_class"
    global_route -start_incremental
    foreach item $swapped {
      lassign $item name master
      replace_cell [get_cells $name] $master
    }
    grt_update
  } else {
    set first NULL
    foreach iterm [$clock_net getITerms] {
      if {[string match clk_macro_*delay_* [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    global_route -start_incremental
    lassign [$root getLocation] x y
    set loads [list [$root findITerm A]]
    if {$first ne "NULL"} {
      set loads [list [$first findITerm A]]
    }
    grt_clock_buffer clk_macro_grt_delay_$step BUFx4_ASAP7_75t_L $clock_net $loads $x $y
    grt_update
  }
}

# The resizer's repair is not run again here: after the trims, it stopped
# on an inconsistent parasitics state (EST-0104) in two trials of this hook.
# The paths that the macros' moved clock leaves short of hold get delay
# buffers below; setup is left to the threshold-voltage step after route.

# Delay the hold paths that the repair left short. The scan inputs' paths
# are a port buffer and a wire to a chain's first scan input, and in run
# flow-10 sign-off found scan_in[0] 10.6 ps short of hold at SS where the
# flow's own final report read +1.1 ps, and scan_in[1] 1.4 ps short at FF;
# flow-9's global route had given those paths 30 ps or more, so they are
# held to 50 ps here. In a trial of this flow on flow-9's
# placement, the resizer's hold repair at global route left a scan input
# 27.7 ps short through 1,400 rounds. Each round puts a BUFx2 ahead of the
# capturing pin of every scan input path under 50 ps, and of every other
# path under 12 ps whose capturing pin has 40 ps of setup slack or more
# (flow-9's global route had 366 endpoints under 12 ps at FF, and route
# took up to 10 ps from them).
proc hold_short {} {
  set short {}
  foreach port [get_ports scan_in*] {
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -from $port -path_delay min -scenes $corner -group_path_count 1] 0]
      if {$path eq ""} {
        error "grt: no hold path from [get_full_name $port]"
      }
      set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
      if {$slack < 50.0} {
        set pin [get_property $path endpoint]
        dict set short [get_full_name $pin] [list [get_full_name $port] $slack $pin]
      }
    }
  }
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui 12e-12]] {
      set pin [get_property $path endpoint]
      if {![dict exists $short [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
        dict set short [get_full_name $pin] [list [get_full_name [get_property $path startpoint]] \
          [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}] $pin]
      }
    }
  }
  # Keep only the pins with setup slack to spare; each search frees the
  # paths of the one before, so the pins were collected first
  set kept {}
  dict for {name item} $short {
    lassign $item from slack pin
    if {![string match scan_in* $from]} {
      set setup [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
      if {$setup ne "" && [sta::time_ui_sta [get_property $setup slack]] * 1e12 < 40.0} {
        continue
      }
    }
    dict set kept $name $item
  }
  return $kept
}
set hold_delays 0
for {set round 0} {$round < 6} {incr round} {
  set short [hold_short]
  if {[dict size $short] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name item} $short {
    lassign $item from slack pin
    puts [format "grt: hold %.1f ps from %s to %s, one more delay buffer" $slack $from $name]
    # Place the buffer at the pin, not at its cell's origin: a macro's
    # origin is its south-west corner, and in run flow-22 the buffers of
    # u_tag_way1's write-data pins sat 35 um from their pins, whose two
    # routed wires of about 60 fF each left wd_in[50] 495.5 ps short at SS
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] hold_grt_$hold_delays]
    set net [odb::dbNet_create $block hold_grt_${hold_delays}_out]
    [$inst findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr hold_delays
  }
  grt_update
}
puts "grt: $hold_delays delay buffers on short hold paths"

# The guides that detailed route reads are kept in the database; the file
# is written again for reference
write_guides $::env(RESULTS_DIR)/route.guide
puts "grt: after balancing the macro branch"
source $::env(ITP_FLOW)/report_tree.tcl
