# Timing and electrical repair on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ITP_FLOW)/clock_arrival.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_before.spef
}
puts "eco: before repair"
source $::env(ITP_FLOW)/report_tree.tcl

# Note every instance's master and place, and every net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted wires
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(ITP_FLOW)/grt_pre.tcl
global_route -start_incremental

# Balance the macro branch again. Global route moved the field nets of run
# flow-9 off the layers that the tree was balanced on, and the macros spread
# over 57.8 ps at FF against the plan's 20.
# Place a buffer between a net and some of its loads
proc eco_buffer {name master_name driver_net loads x y} {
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

set macro_pins [macro_clock_pins]
set launch_pins [macro_launch_pins]

# Slow the leaves that arrive early. Each round puts BUFx2 trims ahead of
# the leaf of every macro more than 6 ps before the latest, about one for
# each 12 ps it leads.
set trims 0
for {set round 0} {$round < 6} {incr round} {
  lassign [arrival_spread $macro_pins fast] earliest mean latest
  puts [format "eco: macro spread at fast %.1f ps in balancing round %d" [expr {$latest - $earliest}] $round]
  if {$latest - $earliest <= 12.0} {
    break
  }
  foreach pin $macro_pins {
    set lag [expr {$latest - [clock_arrival $pin fast]}]
    if {$lag <= 6.0} {
      continue
    }
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    set count [expr {max(1, int($lag / 12.0))}]
    for {set index 0} {$index < $count} {incr index} {
      set input [$leaf findITerm A]
      eco_buffer clk_macro_eco_trim_$trims BUFx2_ASAP7_75t_L [$input getNet] [list $input] $x $y
      incr trims
    }
  }
}
puts "eco: $trims trim buffers on the macro leaves"

# Bring the branch back to about 50 ps ahead of its launching flops, by
# taking delay buffers out of the root's chain or adding them
set clock_net [$block findNet clk]
set root [$block findInst clk_macro_root]
for {set step 0} {$step < 10} {incr step} {
  set macro_mean [lindex [arrival_spread $macro_pins fast] 1]
  set launch_mean [lindex [arrival_spread $launch_pins fast] 1]
  set offset [expr {$launch_mean - $macro_mean}]
  puts [format "eco: macro offset at fast %.1f ps" $offset]
  if {$offset >= 40.0 && $offset <= 60.0} {
    break
  }
  set first NULL
  foreach iterm [$clock_net getITerms] {
    if {[string match clk_macro_delay_* [[$iterm getInst] getName]]} {
      set first [$iterm getInst]
    }
  }
  if {$offset < 40.0} {
    if {$first eq "NULL"} {
      break
    }
    set next_net [[$first findITerm Y] getNet]
    foreach iterm [$next_net getITerms] {
      if {[$iterm getInst] ne $first} {
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    puts "eco: [$first getName] taken out of the macro root's chain"
    odb::dbInst_destroy $first
    odb::dbNet_destroy $next_net
  } else {
    lassign [$root getLocation] x y
    set loads [list [$root findITerm A]]
    if {$first ne "NULL"} {
      set loads [list [$first findITerm A]]
    }
    eco_buffer clk_macro_eco_delay_$step BUFx4_ASAP7_75t_L $clock_net $loads $x $y
  }
}

# Give the far loads of a clock net a buffer of their own where the routed
# wire slows their edge. In run flow-9, 108 flip-flops saw more than the
# 60 ps clock slew limit at TT, on leaf nets of 13 to 19 loads and 40 to
# 80 um (under the tree's span limit) that the router took over 20 um of M2
# and M3. The driver's edge was 37 ps and the far flip-flops' up to 112 ps
# at SS. Loads over 50 ps at SS are grouped by place, within 12 um of the
# group's first load, and each group gets a BUFx4 at its centre.
set slew_cuts 0
set slew_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    if {$slew > 50.0} {
      lappend far $iterm
    }
  }
  while {[llength $far] > 0} {
    lassign [[[lindex $far 0] getInst] getLocation] x0 y0
    set group {}
    set rest {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) <= 12.0 * [$block getDbUnitsPerMicron]} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $group]
    eco_buffer clk_slew_eco_$slew_cuts BUFx4_ASAP7_75t_L $net $group [expr {$sx / $n}] [expr {$sy / $n}]
    incr slew_cuts
    incr slew_loads $n
  }
}
puts "eco: $slew_cuts clock buffers for $slew_loads loads over 50 ps of clock slew at SS"

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the new and resized cells around the others
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed new or changed cells, [dict size $touched] nets to route again"

# Route the changed nets globally, and leave the detailed route to a session
# of its own: with the extracted parasitics of both corners loaded, the
# router ran out of the machine's 47 GB in run flow-9
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
