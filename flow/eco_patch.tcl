# Netlist ECO on a placed or routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ITP_FLOW)/clock_arrival.tcl
source $::env(ITP_FLOW)/eco_cells.tcl
set step $::env(ITP_ECO_STEP)
set out $::env(ITP_ECO_OUT)
set hold_margin [expr {[info exists ::env(ITP_ECO_HOLD_MARGIN)] ? $::env(ITP_ECO_HOLD_MARGIN) : 10.0}]
set search_radius 20.0
file mkdir $out

proc stamp {label} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  puts [format "eco: %s after %.1f s, peak memory %.2f GB" $label $seconds [expr {$peak / 1048576.0}]]
}
set ::step_start [clock milliseconds]

# Read a database with its libraries, constraints and wire models
proc load_session {database} {
  read_db $database
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set ::clock_tree_built 1
  read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(ITP_FLOW)/rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  stamp "loaded $database"
}

# Parasitics from an extraction, the global route or placement
proc parasitics {source} {
  switch -- $source {
    spef {
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(ITP_ECO_SPEF)
      }
    }
    extract {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::out/eco.spef
      foreach corner {slow fast} {
        read_spef -corner $corner $::out/eco.spef
      }
    }
    grt {
      estimate_parasitics -global_routing
    }
    default {
      estimate_parasitics -placement
    }
  }
}

# Report setup and hold at both corners
proc report_slack {label} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [get_property $worst slack]
      set endpoint [get_full_name [get_property $worst endpoint]]
      set failing [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      puts [format "timing: %-6s %-5s %-4s worst %7.1f ps, %5d failing endpoints, worst at %s" \
        $label $check $corner $slack $failing $endpoint]
    }
  }
}

# Register name without the suffix that synthesis gives a flip-flop
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} key
  return [string map {\\ {}} $key]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Walk a clock net back through buffers and inverters to its clock gate or port
proc clock_group {net} {
  set start [$net getName]
  if {[dict exists $::group_of_net $start]} {
    return [dict get $::group_of_net $start]
  }
  set group ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set group [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$inst getName]
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set group [$inst getName]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set ::group_of_net $start $group
  return $group
}

# Find the net past the buffer of an input port
proc input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

# Follow a scan input back through buffers to the cell or port that drives it
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DLL)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_input {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

# Scan chains from each scan_in port, as lists of cells
proc scan_chains {} {
  set next [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} continue
    set source [scan_source [scan_input $inst]]
    if {$source ne ""} {
      dict set next $source $inst
    }
  }
  set chains {}
  for {set index 0} {$index < 8} {incr index} {
    set chain {}
    set key scan_in\[$index\]
    while {[dict exists $next $key]} {
      set key [dict get $next $key]
      lappend chain $key
    }
    lappend chains $chain
  }
  return $chains
}

proc chain_lengths {chains} {
  set lengths {}
  foreach chain $chains {
    set count 0
    foreach inst $chain {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr count
      }
    }
    lappend lengths $count
  }
  return $lengths
}

proc free_sites {x y radius} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {int($radius * $micron)}]
  set x0 [expr {$x - $reach}]
  set x1 [expr {$x + $reach}]
  set y0 [expr {$y - $reach}]
  set y1 [expr {$y + $reach}]
  set total 0
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y0 || [$box yMin] > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} continue
    set width [[$row getSite] getWidth]
    set low [expr {max([$box xMin], $x0)}]
    set high [expr {min([$box xMax], $x1)}]
    dict set rows [$box yMin] [list $low $high $width [$box yMax]]
    incr total [expr {($high - $low) / $width}]
  }
  set used 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] < $y0 || [$box yMin] > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} continue
    if {[[$inst getMaster] isFiller]} continue
    dict for {row_y row} $rows {
      lassign $row low high width row_top
      if {[$box yMin] >= $row_top || [$box yMax] <= $row_y} continue
      set covered [expr {min([$box xMax], $high) - max([$box xMin], $low)}]
      if {$covered > 0} {
        incr used [expr {$covered / $width}]
      }
    }
  }
  return [list $total [expr {$total - $used}]]
}

# Extract the start in a session of its own. Extraction rewrites the loaded
# wires in its own order, which the edit must not write back.
if {$step eq "extract"} {
  load_session $::env(ITP_ECO_START)
  parasitics extract
  stamp "start extracted to $out/eco.spef"
  exit
}

# ---------------------------------------------------------------------------
# Edit: cells, nets, scan, placement and hold
# ---------------------------------------------------------------------------

if {$step eq "edit"} {
  load_session $::env(ITP_ECO_START)
  set write_def [expr {[info exists ::env(ITP_ECO_DEF)] && $::env(ITP_ECO_DEF)}]

  # Write the start as DEF before anything reads or changes its wires, for
  # the check of the held wires after the route
  if {$write_def} {
    write_def $out/eco_start.def
    stamp "start written as DEF"
  }
  set source $::env(ITP_ECO_PARASITICS)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  parasitics $source
  report_slack before
  stamp "timing before the patch"
  if {$source eq "grt"} {
    global_route -start_incremental
  }
  source $::env(ITP_ECO_PATCH)
  set ::group_of_net [dict create]
  set start_count [llength [$block getInsts]]

  # Index the registers by name
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      dict set registers [register_key [$inst getName]] $inst
    }
  }
  proc register {target bit} {
    set name [expr {$bit eq "" ? $target : "$target\[$bit\]"}]
    if {[dict exists $::registers $name]} {
      return [dict get $::registers $name]
    }
    if {$bit eq "" && [dict exists $::registers "$target\[0\]"]} {
      return [dict get $::registers "$target\[0\]"]
    }
    error "eco: no register $name in the database"
  }

  # Bind the patch's ports to the database's nets
  set net_of [dict create]
  set replaced {}
  set cut {}
  set endpoint_slack [dict create]
  set clock_targets [dict create]
  set touched [dict create]
  foreach binding $eco_bindings {
    lassign $binding direction kind target bit net_bit
    switch -- $kind {
      qn {
        dict set net_of $net_bit [output_net [register $target $bit] QN]
      }
      qi {
        set qn_net [output_net [register $target $bit] QN]
        set found ""
        foreach iterm [$qn_net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
            set found [[$load findITerm Y] getNet]
            break
          }
        }
        if {$found eq ""} {
          error "eco: no inverter on the QN of [[register $target $bit] getName]"
        }
        dict set net_of $net_bit $found
      }
      d {
        set net [[[register $target $bit] findITerm D] getNet]
        dict set net_of $net_bit $net
      }
      port {
        dict set net_of $net_bit [input_net [expr {$bit eq "" ? $target : "$target\[$bit\]"}]]
      }
      net {
        set net [$block findNet [expr {$bit eq "" ? $target : "$target\[$bit\]"}]]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
          error "eco: no driven net $target$bit in the database"
        }
        dict set net_of $net_bit $net
      }
      clock {
        set flop [register $target $bit]
        dict set clock_targets $net_bit [clock_group [[$flop findITerm CLK] getNet]]
      }
      next {
        set flop [register $target $bit]
        lappend replaced [list $flop $net_bit]
        set path [lindex [find_timing_paths -to [get_pins [$flop getName]/D] -path_delay max -scenes slow] 0]
        dict set endpoint_slack [$flop getName] [get_property $path slack]
      }
      out {
        set port [expr {$bit eq "" ? $target : "$target\[$bit\]"}]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
          error "eco: no output port $port"
        }
        set port_net [$bterm getNet]
        set driver [$port_net getFirstOutput]
        if {$driver eq "NULL"} {
          error "eco: output port $port has no driver"
        }
        set loads [llength [lsearch -all -inline -not [lmap item [$port_net getITerms] {$item isInputSignal}] 0]]
        set driver_inst [$driver getInst]
        set new_net [odb::dbNet_create $block ${eco_level}_out_$net_bit]

        # Move the output buffer's input to a net of its own. In A0 the
        # buffers of predict_meta[31] and predict_meta[6] share one input
        # net, so cutting that net's driver would take predict_meta[6] too.
        if {$loads == 0 && [regexp {^BUF} [[$driver_inst getMaster] getName]]} {
          set input [$driver_inst findITerm A]
          set old [$input getNet]
          $input disconnect
          $input connect $new_net
          puts "eco: output $port given to the patch at [$driver_inst getName]/A, taken from [$old getName]"
        } elseif {$loads == 0} {
          set old [odb::dbNet_create $block ${eco_level}_cut_$net_bit]
          $driver disconnect
          $driver connect $old
          odb::dbNet_destroy $new_net
          set new_net $port_net
          puts "eco: output $port given to the patch, [$driver_inst getName] cut from [$port_net getName]"
        } else {
          error "eco: output port $port shares its net with $loads cell inputs"
        }
        dict set net_of $net_bit $new_net
        dict set touched [$old getName] 1
        lappend cut $old
      }
      default {
        error "eco: binding kind $kind is not known"
      }
    }
    puts "eco: $direction $kind $target$bit bound"
  }

  # Create the cells, flip-flops as their scan twins
  set new_cells {}
  set new_flops {}
  set scan_enable [$block findNet scan_en]
  foreach cell $eco_cells {
    lassign $cell name master_name pins
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
      set master_name SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    set master [$db findMaster $master_name]
    set name [string map {\\ {}} $name]
    set name [string map {[ \\[ ] \\]} $name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco: $name is already in the database"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    foreach pair $pins {
      lassign $pair pin bit
      if {[dict exists $clock_targets $bit]} {
        continue
      }
      if {![dict exists $net_of $bit]} {
        dict set net_of $bit [odb::dbNet_create $block ${eco_level}_net_$bit]
      }
      [$inst findITerm $pin] connect [dict get $net_of $bit]
    }
    if {[string match SDF* $master_name]} {
      lappend new_flops [list $inst [dict get $clock_targets [lindex [lsearch -index 0 -inline $pins CLK] 1]]]
    }
  }
  puts "eco: [llength $new_cells] cells created, [llength $new_flops] of them scan flip-flops"

  # Hand each replaced D pin to the patch, and sweep the logic left without loads
  set swept 0
  set removed {}
  foreach pair $replaced {
    lassign $pair flop bit
    set iterm [$flop findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_of $bit]
    dict set touched [$old getName] 1
    lappend cut $old
  }
  foreach old $cut {
    set queue [list $old]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[$net isSpecial] || [llength [$net getBTerms]]} continue
      set loads 0
      foreach item [$net getITerms] {
        if {[$item isInputSignal]} {
          incr loads
        }
      }
      if {$loads} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 8} continue
      foreach item [$inst getITerms] {
        if {[$item isInputSignal] && [$item getNet] ne "NULL"} {
          lappend queue [$item getNet]
          dict set touched [[$item getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      lappend removed [$net getName]
      odb::dbNet_destroy $net
      incr swept
    }
  }
  puts "eco: [llength $replaced] D pins given to the patch, $swept cells swept"

  # Aim each cell at the mean of the fixed pins on its nets, then relax
  # over the new cells for a few rounds
  set is_new [dict create]
  foreach inst $new_cells {
    dict set is_new [$inst getName] 1
  }
  set anchors [dict create]
  set all_x 0
  set all_y 0
  set all_count 0
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable} continue
      foreach other [$net getITerms] {
        if {[dict exists $is_new [[$other getInst] getName]]} continue
        lappend points [centre [$other getInst]]
        if {[llength $points] > 50} break
      }
    }
    dict set anchors [$inst getName] $points
    foreach point $points {
      incr all_x [lindex $point 0]
      incr all_y [lindex $point 1]
      incr all_count
    }
  }
  if {$all_count == 0} {
    error "eco: the patch touches no existing cell"
  }
  set centre_x [expr {$all_x / $all_count}]
  set centre_y [expr {$all_y / $all_count}]
  set target [dict create]
  foreach inst $new_cells {
    dict set target [$inst getName] [list $centre_x $centre_y]
  }

  # Hold chosen cells in place instead of relaxing them. ITP_ECO_HOLD lists
  # the rules, and the level's settings in make/eco.mk choose them:
  #   flops  each new gate that drives a replaced D pin sits at its
  #          flip-flop, where the last wire of A0's path ends; drawn to the
  #          patch's middle with the rest, ECO B's gates of run eco_b-4 sat
  #          25 to 55 um from their flip-flops and their A0 drivers
  #   taps   each new buffer or inverter that reads a net of the start
  #          sits at that net's driver, so that an A0 gate or flip-flop on
  #          a late path drives one short wire to it; in trials of ECO B,
  #          _046311_ (an OR5x1) drove two patch gates 30 um away and
  #          arrived 161 ps later, and inverters on the QN of the working
  #          record's way bits, placed 30 um away, slowed every A0 path
  #          from those flip-flops
  set hold_rules [expr {[info exists ::env(ITP_ECO_HOLD)] ? $::env(ITP_ECO_HOLD) : ""}]
  foreach rule $hold_rules {
    if {$rule ni {flops taps}} {
      error "eco: hold rule $rule is not known"
    }
  }
  set pinned [dict create]
  if {"flops" in $hold_rules} {
    foreach pair $replaced {
      lassign $pair flop bit
      set driver [[dict get $net_of $bit] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![dict exists $is_new [$inst getName]] || [is_register $inst]} continue
      if {[dict exists $pinned [$inst getName]]} continue
      dict set pinned [$inst getName] 1
      dict set target [$inst getName] [centre $flop]
    }
  }
  if {"taps" in $hold_rules} {
    foreach inst $new_cells {
      set master_name [[$inst getMaster] getName]
      if {!([string match BUF* $master_name] || [string match INV* $master_name]) || [dict exists $pinned [$inst getName]]} continue
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || [dict exists $is_new [[$driver getInst] getName]]} continue
      dict set pinned [$inst getName] 1
      dict set target [$inst getName] [centre [$driver getInst]]
    }
  }
  puts "eco: [dict size $pinned] new cells held in place by the rules '$hold_rules'"
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
      if {[dict exists $pinned [$inst getName]]} continue
      set points [dict get $anchors [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net eq $scan_enable} continue
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name ne [$inst getName] && [dict exists $is_new $other_name]} {
            lappend points [dict get $target $other_name]
          }
        }
      }
      if {[llength $points] == 0} continue
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set target [$inst getName] [list $x $y]
    }
  }

  # Report the free sites near the patch
  lassign [free_sites $centre_x $centre_y $search_radius] sites free
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set needed 0
  foreach inst $new_cells {
    incr needed [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
  puts [format "eco: patch centre at (%.2f, %.2f) um; %d free sites of %d within %.0f um, %d needed" \
    [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}] $free $sites $search_radius $needed]

  # Clock each new flip-flop from the nearest leaf net of its group
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [dict exists $is_new [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [clock_group $net] [list $net [centre $inst]]
  }
  foreach pair $new_flops {
    lassign $pair flop group
    if {![dict exists $leaves $group]} {
      error "eco: clock group $group has no flip-flops"
    }
    lassign [dict get $target [$flop getName]] x y
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $group] {
      lassign $leaf net point
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$flop findITerm CLK] connect $best
    dict set touched [$best getName] 1
    puts [format "eco: %s clocked from %s of group %s, %.1f um from its nearest sink" [$flop getName] \
      [$best getName] $group [expr {$best_distance / double($micron)}]]
  }

  # Stitch each new flip-flop into a chain that still has room under the
  # final lengths, which stay within one flip-flop of each other. A cut
  # between two flip-flops of the new one's clock group is preferred, then a
  # cut beside one of them, then the nearest, because a neighbour on another
  # branch needs hold margin for the skew between the branches.
  set chains [scan_chains]
  set ::stitch_reach [expr {40 * $micron}]
  set lengths_before [chain_lengths $chains]
  puts "eco: scan chain lengths before [join $lengths_before {, }]"
  set lengths $lengths_before

  # Note each chain member's clock group and centre once
  set chain_groups {}
  set chain_points {}
  foreach chain $chains {
    lappend chain_groups [lmap inst $chain {
      expr {[is_register $inst] ? [clock_group [[$inst findITerm CLK] getNet]] : "(latch)"}
    }]
    lappend chain_points [lmap inst $chain {centre $inst}]
  }

  # Best cut of one chain for a flip-flop of a group at (x, y), as matches,
  # distance and position. Only cuts beside members of the group can match,
  # so the whole chain is searched only when none does.
  proc best_cut {groups points group x y} {
    set last [expr {[llength $groups] - 2}]
    set positions {}
    foreach member [lsearch -all -exact $groups $group] {
      lappend positions [expr {$member - 1}] $member
    }
    set best [list -1 1e18 -1]
    foreach pass {group all} {
      if {$pass eq "all"} {
        if {[lindex $best 0] > 0} break
        set positions {}
        for {set position 0} {$position <= $last} {incr position} {
          lappend positions $position
        }
      }
      foreach position $positions {
        if {$position < 0 || $position > $last} continue
        set previous_group [lindex $groups $position]
        set following_group [lindex $groups $position+1]
        if {$previous_group eq "(latch)" || $following_group eq "(latch)"} continue
        lassign [lindex $points $position] px py
        lassign [lindex $points $position+1] fx fy
        set previous_distance [expr {abs($px - $x) + abs($py - $y)}]
        set following_distance [expr {abs($fx - $x) + abs($fy - $y)}]
        set distance [expr {$previous_distance + $following_distance}]
        # A neighbour of the group counts only within reach, since a long
        # scan wire from a small flip-flop misses the slew limit
        set matches [expr {($previous_group eq $group && $previous_distance <= $::stitch_reach)
          + ($following_group eq $group && $following_distance <= $::stitch_reach)}]
        if {$matches > [lindex $best 0] || ($matches == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $matches $distance $position]
        }
      }
    }
    return $best
  }

  # Stitch the flip-flops whose best cut lies in a chain with room first,
  # most matches and shortest distance ahead, and a flip-flop whose own group
  # sits only in chains without room last. Taken in patch order,
  # flip-flops of the checkpoint entries met their crowded chain already
  # closed, and 16 of ECO A's 27 ended beside other groups. Taken worst
  # first, 14 of ECO A's 25 ended beside other groups and needed 68 hold
  # delay cells against 33.
  set neighbours_in_group [dict create 0 0 1 0 2 0]
  set scan_buffers 0
  set cuts [dict create]
  set pending $new_flops
  set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
  set floor_length [expr {$total / [llength $chains]}]
  set long_chains [expr {$total % [llength $chains]}]
  while {[llength $pending]} {
    set at_long [llength [lsearch -all -exact $lengths [expr {$floor_length + 1}]]]
    set choice ""
    foreach pair $pending {
      lassign $pair flop group
      lassign [dict get $target [$flop getName]] x y
      set open [list -1 1e18 -1 -1]
      set reachable -1
      for {set index 0} {$index < [llength $chains]} {incr index} {
        set key [$flop getName],$index
        if {![dict exists $cuts $key]} {
          dict set cuts $key [best_cut [lindex $chain_groups $index] [lindex $chain_points $index] $group $x $y]
        }
        lassign [dict get $cuts $key] matches distance position
        set reachable [expr {max($reachable, $matches)}]
        set length [lindex $lengths $index]
        set room [expr {$length < $floor_length || ($length == $floor_length && $at_long < $long_chains)}]
        if {!$room || $position < 0} continue
        if {$matches > [lindex $open 0] || ($matches == [lindex $open 0] && $distance < [lindex $open 1])} {
          set open [list $matches $distance $position $index]
        }
      }
      lassign $open matches distance position index
      if {$position < 0} continue
      set score [expr {($matches < $reachable) * 1e15 + (2 - $matches) * 1e12 + $distance}]
      if {$choice eq "" || $score < [lindex $choice 0]} {
        set choice [list $score $pair $index $position $matches]
      }
    }
    if {$choice eq ""} {
      error "eco: no chain with room has a place for [[lindex $pending 0 0] getName]"
    }
    lassign $choice score pair index position matches
    lassign $pair flop group
    set pending [lsearch -all -inline -not -exact $pending $pair]
    dict incr neighbours_in_group $matches
    set chain [lindex $chains $index]
    set previous [lindex $chain $position]
    set following [lindex $chain $position+1]
    set scan_net [[scan_input $following] getNet]
    [$flop findITerm SI] connect $scan_net
    [scan_input $following] disconnect
    [scan_input $following] connect [output_net $flop QN]
    dict set touched [$scan_net getName] 1

    # Buffer a scan wire that runs out of reach of a flip-flop's small
    # output, with a BUFx6f beside that output and one more every 90 um
    # along the wire. The last flip-flop of a stitch may meet only a chain
    # far from it: in run eco_a-4 one BUFx6f beside the source still left
    # 0.3299 ns at SS at the end of a 180 um scan wire, against 0.32 ns.
    set flop_point [dict get $target [$flop getName]]
    set previous_point [lindex $chain_points $index $position]
    set following_point [lindex $chain_points $index $position+1]
    foreach {source_point sink_point sink_term} [list $previous_point $flop_point [$flop findITerm SI] \
        $flop_point $following_point [scan_input $following]] {
      set reach_distance [expr {abs([lindex $source_point 0] - [lindex $sink_point 0])
        + abs([lindex $source_point 1] - [lindex $sink_point 1])}]
      if {$reach_distance <= $::stitch_reach} continue
      set source_net [$sink_term getNet]
      set stages [expr {int(ceil($reach_distance / (90.0 * $micron)))}]
      set drive_net $source_net
      for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set buffer_point [list \
          [expr {int([lindex $source_point 0] + $fraction * ([lindex $sink_point 0] - [lindex $source_point 0]))}] \
          [expr {int([lindex $source_point 1] + $fraction * ([lindex $sink_point 1] - [lindex $source_point 1]))}]]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] ${eco_level}_scan_buffer_[incr scan_buffers]]
        set buffered [odb::dbNet_create $block [$buffer getName]_y]
        [$buffer findITerm A] connect $drive_net
        [$buffer findITerm Y] connect $buffered
        lappend new_cells $buffer
        dict set target [$buffer getName] $buffer_point
        dict set touched [$buffered getName] 1
        dict set touched [$drive_net getName] 1
        set drive_net $buffered
      }
      $sink_term disconnect
      $sink_term connect $drive_net
      puts [format "eco: %d scan buffers from the source of %s, %.1f um to its sink" $stages \
        [[$sink_term getInst] getName] [expr {$reach_distance / double($micron)}]]
    }

    # Take the scan enable from the buffered net of the nearest scan
    # flip-flop. The port's own net reaches the flip-flops only through a
    # buffer tree, and a new flip-flop on it missed hold on SE by 36.6 ps at
    # SS; a chain neighbour's net, taken far from its buffer, missed the
    # slew limit (0.70 ns at SS in run eco_a-2).
    lassign [dict get $target [$flop getName]] x y
    set nearest ""
    set nearest_distance 1e18
    foreach other_chain $chains other_points $chain_points {
      foreach member $other_chain point $other_points {
        set member_distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$member_distance < $nearest_distance && [string match SDF* [[$member getMaster] getName]]} {
          set nearest $member
          set nearest_distance $member_distance
        }
      }
    }
    set enable_net [[$nearest findITerm SE] getNet]
    puts [format "eco: %s takes the scan enable of %s, %.1f um away" [$flop getName] [$nearest getName] \
      [expr {$nearest_distance / double($micron)}]]
    [$flop findITerm SE] connect $enable_net
    dict set touched [$enable_net getName] 1
    lset chains $index [linsert $chain $position+1 $flop]
    lset lengths $index [expr {[lindex $lengths $index] + 1}]
    lset chain_groups $index [linsert [lindex $chain_groups $index] $position+1 $group]
    lset chain_points $index [linsert [lindex $chain_points $index] $position+1 [dict get $target [$flop getName]]]
    dict for {key cut} $cuts {
      if {[string match *,$index $key]} {
        dict unset cuts $key
      }
    }
    puts "eco: [$flop getName] stitched into chain $index at position [expr {$position + 1}], between [$previous getName] and [$following getName], $matches of them in group $group"
  }
  puts "eco: new flip-flops with 2, 1 and 0 neighbours of their clock group:\
    [dict get $neighbours_in_group 2], [dict get $neighbours_in_group 1], [dict get $neighbours_in_group 0]"
  set lengths_after [chain_lengths [scan_chains]]
  puts "eco: scan chain lengths after [join $lengths_after {, }]"

  # Keep the chains within one flip-flop of each other
  set spread_before [expr {[tcl::mathfunc::max {*}$lengths_before] - [tcl::mathfunc::min {*}$lengths_before]}]
  set spread_after [expr {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after]}]
  if {$spread_after > max(1, $spread_before)} {
    error "eco: scan chains now differ by $spread_after flip-flops"
  }

  # Lift the filler cells, to be put back where no new cell lands, and
  # legalize the new cells with every other cell locked (flow/eco_cells.tcl)
  set fillers [lift_fillers]
  foreach inst $new_cells {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  legalize $new_cells
  set farthest 0.0
  foreach inst $new_cells {
    lassign [dict get $target [$inst getName]] x y
    lassign [centre $inst] cx cy
    set farthest [expr {max($farthest, (abs($cx - $x) + abs($cy - $y)) / double($micron))}]
  }
  puts [format "eco: new cells placed at most %.1f um from their aim" $farthest]
  stamp "cells created, stitched and placed"

  # Nets whose pins changed or that the new cells reach
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ne $scan_enable} {
        dict set touched [$net getName] 1
      }
    }
  }

  # Delay the new short paths at the fast corner before the route. The
  # delay cells are chosen on placement parasitics, also on a global route,
  # because once a cell has been made in the database directly, the
  # resizer's commands stop with EST-0104 on global-route parasitics (one
  # inverter made by odb, then estimate_parasitics -global_routing, then
  # insert_buffer is enough). The incremental global route stays open and
  # routes the new nets at the end.
  estimate_parasitics -placement
  set endpoints {}
  foreach pair $new_flops {
    set flop [lindex $pair 0]
    lappend endpoints [$flop findITerm D] [$flop findITerm SI]
  }
  foreach pair $replaced {
    lappend endpoints [[lindex $pair 0] findITerm D]
  }
  foreach chain [scan_chains] {
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
      if {[dict exists $is_new [[lindex $chain $position] getName]]} {
        lappend endpoints [scan_input [lindex $chain $position+1]]
      }
    }
  }
  set delay_cells {}
  set delay_master BUFx2_ASAP7_75t_L
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    foreach iterm $endpoints {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack >= $hold_margin} continue
      set name ${eco_level}_hold_[llength $delay_cells]
      lassign [centre [$iterm getInst]] x y
      insert_buffer -buffer_cell $delay_master -load_pins $pin -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      set inst [buffer_before $iterm $delay_master]
      lappend delay_cells $inst
      lappend new_cells $inst
      foreach item [$inst getITerms] {
        if {[$item getNet] ne "NULL" && ![[$item getNet] isSpecial]} {
          dict set touched [[$item getNet] getName] 1
        }
      }
      puts [format "eco: delay cell %s before %s, hold slack was %.1f ps" [$inst getName] [get_full_name $pin] $slack]
      incr added
    }
    if {$added == 0} break
    legalize $delay_cells
    estimate_parasitics -placement
  }
  puts "eco: [llength $delay_cells] delay cells for hold"
  if {$source eq "grt"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }

  # Put the fillers back where they still fit, fill the rest of the gaps,
  # and join the supply pins of new cells and fill
  if {[llength $fillers]} {
    set kept [restore_fillers $fillers $new_cells ${eco_level}_FILLER_]
    puts "eco: $kept of [llength $fillers] filler cells kept"
  }
  join_supplies
  check_placement -verbose

  # Remove the old wires of every touched net, and record them, the removed
  # nets and the newly placed cells for the route
  lassign [record_edit $out [dict keys $touched] $removed $new_cells ${eco_level}_FILLER_] touched_names wired
  set touched [dict create]
  foreach name $touched_names {
    dict set touched $name 1
  }
  set added_count [expr {[llength [$block getInsts]] - $start_count}]
  puts "eco: [dict size $touched] touched nets, $wired of them had wires; $added_count cells added (fill excluded: [llength $new_cells] new), $swept removed"

  report_slack after
  dict for {name slack} $endpoint_slack {
    set path [lindex [find_timing_paths -to [get_pins $name/D] -path_delay max -scenes slow] 0]
    puts [format "timing: endpoint %s setup slow before %7.1f ps, after %7.1f ps" $name $slack [get_property $path slack]]
  }
  foreach pair $new_flops {
    report_checks -path_delay max -to [get_pins [[lindex $pair 0] getName]/D] -format end -scenes slow
    report_checks -path_delay min -to [get_pins [[lindex $pair 0] getName]/D] -format end -scenes fast
  }
  stamp "edit done"
  write_db $out/eco_edit.odb
  if {$write_def} {
    write_def $out/eco_edit.def
  }
  exit
}
