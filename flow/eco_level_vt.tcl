# Threshold-voltage swaps of an ECO level

# On ASAP7 the only cells that share a footprint across drive strengths are
# clock inverters, clock gates and the xp inverters that the flow does not
# use, so sizing within the footprint comes down to LVT and SLVT swaps here.
# Clock cells never swap, because the level's frozen tree compares them.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ITP_FLOW)/clock_arrival.tcl
set out $::env(ITP_ECO_OUT)
set source_db $out/eco_route.odb
set slvt_limit_pct [expr {[info exists ::env(ITP_SLVT_LIMIT_PCT)] ? $::env(ITP_SLVT_LIMIT_PCT) : 28}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_db
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract, then read the constraints as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco_vt.spef
set ::clock_tree_built 1
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_vt.spef
}
puts "eco_level_vt: before the swaps"
source $::env(ITP_FLOW)/report_tree.tcl

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Collect the clock network's cells, from the clock ports down to the
# register and macro clock pins
set clock_cells [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] 1
    if {[is_sequential [$inst getMaster]] && ![string match ICG* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "eco_level_vt: [dict size $clock_cells] cells on the clock network, [dict size $seen] clock nets"
if {[dict size $clock_cells] == 0} {
  error "eco_level_vt: no clock network found"
}

# Only combinational cells off the clock network swap
proc swappable {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  return [expr {![dict exists $::clock_cells [$inst getName]] && ![is_sequential $master]
    && [$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|SL)$} [$master getName]]}]
}

proc cell_base {name} {
  regsub {_ASAP7_75t_(L|SL)$} $name {} base
  return $base
}

proc master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  return $shape
}

# Record what must not change
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] $pins]
}
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_shape $net]
}

# Count the standard cells and the SLVT ones, as the Vt check counts them
proc slvt_count {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}
lassign [slvt_count] slvt total
set slvt_room [expr {int(floor($total * $slvt_limit_pct / 100.0)) - $slvt}]
puts "eco_level_vt: $slvt SLVT cells of $total, room for $slvt_room more under $slvt_limit_pct%"

proc vt_view {lib_cell_name from to} {
  if {![regsub [format {_%s$} $from] $lib_cell_name "_$to" name]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

proc swap {inst view} {
  if {![swappable [sta::sta_to_db_inst $inst]]} {
    error "eco_level_vt: [get_full_name $inst] may not swap"
  }
  replace_cell $inst $view
}

# A fault for the step's own test (make eco-vt-level-test): one clock
# buffer swapped past the guard, which the check at the end must refuse
if {[info exists ::env(ITP_ECO_VT_FAULT)]} {
  foreach name [dict keys $clock_cells] {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1 || ![string match BUF* [get_property $inst ref_name]]} continue
    set view [vt_view [get_property $inst ref_name] L SL]
    if {$view ne ""} {
      replace_cell $inst $view
      puts "eco_level_vt: fault for the test: clock buffer $name swapped to SLVT"
      break
    }
  }
}

# Setup: the three LVT cells of longest stage delay on each path under
# 5 ps go to SLVT, round by round
set setup_swaps 0
for {set round 0} {$round < 8 && $slvt_room > 0} {incr round} {
  # Read every path's pins and arrivals before any other timing query,
  # which would free the paths
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 5.0] {
    set points {}
    foreach point [get_property $path points] {
      lappend points [get_property $point pin] [get_property $point arrival]
    }
    lappend paths $points
  }
  set cells [dict create]
  foreach points $paths {
    set stages {}
    set previous ""
    foreach {pin arrival} $points {
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [$pin instance]
        if {[swappable [sta::sta_to_db_inst $inst]] && [string match *_L [get_property $inst ref_name]]} {
          lappend stages [list [expr {$arrival - $previous}] $inst]
        }
      }
      set previous $arrival
    }
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
      dict set cells [get_full_name [lindex $stage 1]] [lindex $stage 1]
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    if {$slvt_room <= 0} break
    set view [vt_view [get_property $inst ref_name] L SL]
    if {$view ne ""} {
      swap $inst $view
      incr swapped
      incr slvt_room -1
    }
  }
  puts "eco_level_vt: setup round $round, [llength $paths] paths under 5 ps, $swapped cells swapped to SLVT"
  incr setup_swaps $swapped
  if {$swapped == 0} break
}

# Hold: SLVT cells on failing paths go back to LVT where their output keeps
# 30 ps of setup slack
set hold_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set cells [dict create]
  foreach pin [lsort -unique $pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || ![string match *_SL [get_property $inst ref_name]]} continue
    if {![swappable [sta::sta_to_db_inst $inst]] || [get_property $pin slack_max] < 30.0} continue
    dict set cells [get_full_name $inst] $inst
  }
  set swapped 0
  dict for {name inst} $cells {
    set view [vt_view [get_property $inst ref_name] SL L]
    if {$view ne ""} {
      swap $inst $view
      incr swapped
      incr slvt_room
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} break
}
puts "eco_level_vt: $setup_swaps cells swapped to SLVT for setup, $hold_swaps back to LVT for hold"

# Slew: the driver of each pin over the limit less 10 ps, at SS or FF, goes
# to SLVT if no count of setup or hold misses grows and the slew shortfall
# falls (the margins of flow/eco_vt.tcl)
set slew_margin 10.0
proc timing_misses {} {
  set result {}
  foreach corner {slow fast} {
    foreach {side margin} {max 0.0 min 1.0} {
      set count 0
      set total 0.0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
        incr count
        set total [expr {$total + $margin - [get_property $path slack]}]
      }
      lappend result $count $total
    }
  }
  return $result
}
proc slew_misses {} {
  set misses [dict create]
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene $scene
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
        set excess [expr {$slew - $limit + $::slew_margin}]
        if {![dict exists $misses $name] || [dict get $misses $name] < $excess} {
          dict set misses $name $excess
        }
      } elseif {[regexp {VIOLATED} $line]} {
        error "eco_level_vt: slew report line not understood: $line"
      }
    }
  }
  return $misses
}
proc slew_total {} {
  set total 0.0
  dict for {name excess} [slew_misses] {
    set total [expr {$total + $excess}]
  }
  return $total
}
set slew_swaps 0
set misses [timing_misses]
set shortfall [slew_total]
dict for {name excess} [slew_misses] {
  if {$slvt_room <= 0} break
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    regsub -all {([][])} $name {\\\1} escaped
    set pin [get_pins -quiet $escaped]
  }
  if {[llength $pin] != 1} {
    error "eco_level_vt: no single pin named $name"
  }
  set driver [expr {[get_property $pin direction] eq "output" ? $pin
    : [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]}]
  if {[llength $driver] != 1} continue
  set inst [$driver instance]
  if {![swappable [sta::sta_to_db_inst $inst]]} continue
  set view [vt_view [get_property $inst ref_name] L SL]
  if {$view eq ""} continue
  set old_cell [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  swap $inst $view
  set new_misses [timing_misses]
  set new_shortfall [slew_total]
  set worse 0
  foreach a $misses b $new_misses {
    if {$b > $a + 1e-3} {
      set worse 1
    }
  }
  if {$worse || $new_shortfall >= $shortfall - 1e-3} {
    replace_cell $inst $old_cell
    continue
  }
  set misses $new_misses
  set shortfall $new_shortfall
  incr slew_swaps
  incr slvt_room -1
}
puts [format "eco_level_vt: %d drivers swapped to SLVT for slew, slew shortfall now %.1f ps" $slew_swaps $shortfall]

# Check that only the Vt of cells off the clock network changed
set db [ord::get_db]
set to_slvt 0
set to_lvt 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco_level_vt: $name is new"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[list [$inst getLocation] [$inst getOrient] $pins] ne [dict get $places_before $name]} {
    error "eco_level_vt: $name moved or changed a connection"
  }
  set old [dict get $masters_before $name]
  set master [[$inst getMaster] getName]
  if {$master eq $old} continue
  if {[dict exists $clock_cells $name] || [cell_base $master] ne [cell_base $old]
      || [master_shape [$inst getMaster]] ne [master_shape [$db findMaster $old]]} {
    error "eco_level_vt: $name changed from $old to $master"
  }
  if {[string match *_SL $master]} {
    incr to_slvt
  } else {
    incr to_lvt
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before] || [llength [$block getNets]] != [dict size $wires_before]} {
  error "eco_level_vt: the swaps added or removed instances or nets"
}
foreach net [$block getNets] {
  if {[wire_shape $net] ne [dict get $wires_before [$net getName]]} {
    error "eco_level_vt: the wire of [$net getName] changed"
  }
}
lassign [slvt_count] slvt total
puts [format "eco_level_vt: %d cells to SLVT and %d to LVT; %d SLVT cells of %d (%.1f%%)" \
  $to_slvt $to_lvt $slvt $total [expr {100.0 * $slvt / $total}]]
puts "eco_level_vt: after the swaps"
source $::env(ITP_FLOW)/report_tree.tcl

# Write the swaps into a fresh copy of the routed database, because
# extraction reorders the wires of the loaded design (see flow/eco_vt.tcl)
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before [$inst getName]]} {
    lappend swaps [$inst getName] $master
  }
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $source_db
set copy_block [[$copy getChip] getBlock]
foreach {name master_name} $swaps {
  set inst [$copy_block findInst $name]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_level_vt: $name could not take $master_name in the copy"
  }
}
puts "eco_level_vt: [expr {[llength $swaps] / 2}] swaps written into a copy of $source_db"
odb::write_db $copy $out/eco_vt.odb
