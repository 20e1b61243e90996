# Last timing repair on the routed design, by threshold-voltage swaps only
#
# Each cell's LVT and SLVT views in the platform's LEF have the same size
# and the same pin shapes; only the implant layers of the obstructions
# differ. A swap between them leaves every wire where it was valid, so this
# step changes no placement and no route. Setup is repaired by LVT to SLVT
# swaps, and hold by SLVT to LVT swaps on the failing paths where the swapped
# cell keeps setup slack. Then single swaps, each kept only if no count of
# misses grows, repair slew, port registers far from the mean clock arrival,
# hold misses on the capture clock path, and the macro branch's offset.
# The step ends with a check that no instance moved,
# changed its cell other than in threshold voltage, or changed a connection,
# and that no net's wire changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ITP_FLOW)/clock_arrival.tcl
if {![info exists ::env(ITP_ECO_VT_SOURCE)]} {
  error "eco_vt: ITP_ECO_VT_SOURCE names no routed database"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ITP_ECO_VT_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_6_eco_vt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_6_eco_vt.spef
}

# The SDC is read on the extracted design, as sign-off reads it, and not
# from 5_route.sdc: its port budgets count from the register nearest the
# mean clock arrival, and the written SDC keeps the register that the tree
# step chose. In run flow-12 the step's swaps moved the mean 6.9 ps earlier
# at SS; sign-off then chose another register, and a history input's hold
# fell from 9.6 ps in the flow's final report to -0.04 ps in sign-off.
set ::clock_tree_built 1
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_6_eco_vt.spef
}
puts "eco_vt: before the swaps"
source $::env(ITP_FLOW)/report_tree.tcl

# The cell without its threshold-voltage suffix
proc cell_base {name} {
  regsub {_ASAP7_75t_(L|SL)$} $name {} base
  return $base
}

# Size and pin shapes of a cell, from the LEF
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
# The shape compare itself must tell two views of one cell alike, and two
# drive strengths apart
set db [ord::get_db]
if {[master_shape [$db findMaster BUFx2_ASAP7_75t_L]] ne [master_shape [$db findMaster BUFx2_ASAP7_75t_SL]]
    || [master_shape [$db findMaster BUFx2_ASAP7_75t_L]] eq [master_shape [$db findMaster BUFx3_ASAP7_75t_L]]} {
  error "eco_vt: the shape compare does not tell the cells' views apart"
}

proc snapshot {} {
  set shot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set shot [$inst getName] [list [cell_base [[$inst getMaster] getName]] \
      [$inst getLocation] [$inst getOrient] $pins]
  }
  return $shot
}
set before [snapshot]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set net_count [llength [$block getNets]]
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_shape $net]
}

# The cell's view in the other threshold voltage, or nothing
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

# Setup: on each path that misses 5 ps of margin, the three LVT logic cells
# with the longest stage delay go to SLVT, round by round. Registers and
# clock gates keep their threshold voltage, since a faster clock-to-output
# shortens the scan paths' hold. The resizer's own swap (repair_timing
# -sequence vt_swap) is not used: on the routed database it called the
# global router's callback, which crashed, and with the router's routes
# loaded the callback removed the wires of 229 nets.
set setup_swaps 0
for {set round 0} {$round < 8} {incr round} {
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
  set cells {}
  foreach points $paths {
    set stages {}
    set previous ""
    foreach {pin arrival} $points {
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [$pin instance]
        set ref [get_property $inst ref_name]
        if {[string match *_ASAP7_75t_L $ref] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $ref]} {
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
    set slvt [vt_view [get_property $inst ref_name] L SL]
    if {$slvt ne ""} {
      replace_cell $inst $slvt
      incr swapped
    }
  }
  puts "eco_vt: setup round $round, [llength $paths] paths under 5 ps, $swapped cells swapped to SLVT"
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# Hold: swap SLVT cells on each failing path to LVT, where the cell's output
# keeps at least 30 ps of setup slack
set hold_swaps 0
for {set round 0} {$round < 5} {incr round} {
  # Take every pin of the failing paths first: any other timing query
  # starts a new search, which frees the paths that find_timing_paths gave
  # (an assertion in Path::prevArc otherwise)
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set cells {}
  foreach pin [lsort -unique $pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL" || ![string match *_SL [get_property $inst ref_name]]} {
      continue
    }
    if {[get_property $pin slack_max] < 30.0} {
      continue
    }
    dict set cells [get_full_name $inst] $inst
  }
  set swapped 0
  dict for {name inst} $cells {
    set lvt [vt_view [get_property $inst ref_name] SL L]
    if {$lvt ne ""} {
      replace_cell $inst $lvt
      incr swapped
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "eco_vt: $hold_swaps cells swapped to LVT for hold"

# ---------------------------------------------------------------------------
# Swaps tried one cell at a time, each kept only if no count of misses grows:
# slew over the Liberty limit at SS or FF, port registers far from their
# clock's mean arrival, and hold misses that no data-path swap reaches (run
# flow-11: 8 pins over 320 ps at SS, 2 port registers 69 ps from the mean at
# SS against 58.8 ps, 3 hold misses at FF on paths of LVT cells only). A
# register's clock arrives earlier when a buffer or clock gate on its clock
# path goes to SLVT, and later when one goes back to LVT. Margins, in ps:
# setup 0 and hold 1 against the flow's own extraction, which read within
# 0.1 ps of sign-off's on flow-11; port registers within 50.8 ps of the
# mean, 8 ps inside sign-off's 5% of the period; slew 10 ps under the limit.
set setup_margin 0.0
set hold_margin 1.0
set port_target 50.8
set slew_margin 10.0

# Endpoints under the margin for setup and hold at each corner, as
# {count shortfall} four times
proc timing_misses {} {
  set result {}
  foreach corner {slow fast} {
    foreach {side margin} [list max $::setup_margin min $::hold_margin] {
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

# A pin from a name that the timer printed
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    regsub -all {([][])} $name {\\\1} escaped
    set pin [get_pins -quiet $escaped]
  }
  if {[llength $pin] != 1} {
    error "eco_vt: no single pin named $name"
  }
  return $pin
}

# Pins over the slew limit at SS or FF, less the margin, as {name
# shortfall}, with the larger shortfall of the two corners. In run flow-14
# the step read SS alone, and sign-off found six pins over the limit at FF
# only (0.3239 ns on a net of 30 AOI21 loads, whose input capacitance is a
# fifth higher at FF). The report lists only pins over the limit itself, so
# the margin is applied to the pins near it: every pin on a net with a pin
# in the list.
proc slew_misses {} {
  set misses {}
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
        error "eco_vt: slew report line not understood: $line"
      }
    }
  }
  return $misses
}
proc slew_total {misses} {
  set total 0.0
  dict for {name excess} $misses {
    set total [expr {$total + $excess}]
  }
  return [list [dict size $misses] $total]
}

# Distance of each port register's clock arrival from the mean over all of
# its clock's flip-flops, at SS and FF, as {pin corner distance}
set clk_flops [flop_clock_pins clk]
set clk_ports [port_register_pins clk]
proc port_distances {} {
  set rows {}
  foreach corner {slow fast} {
    set mean [lindex [arrival_spread $::clk_flops $corner] 1]
    foreach pin $::clk_ports {
      lappend rows [list $pin $corner [expr {[clock_arrival $pin $corner] - $mean}]]
    }
  }
  return $rows
}
proc port_excess {rows} {
  set count 0
  set total 0.0
  foreach row $rows {
    set distance [expr {abs([lindex $row 2])}]
    if {$distance > $::port_target} {
      incr count
      set total [expr {$total + $distance - $::port_target}]
    }
  }
  return [list $count $total]
}

# The state that every swap is judged on
proc judge_state {} {
  return [list [timing_misses] [slew_total [slew_misses]] [port_excess [port_distances]]]
}
# True if no count or shortfall in the new state exceeds the old one, and
# the one aimed at (an index into the flat list) fell
proc better {old new aim} {
  set old [concat {*}$old]
  set new [concat {*}$new]
  foreach a $old b $new {
    if {$b > $a + 1e-3} {
      return 0
    }
  }
  return [expr {[lindex $new $aim] < [lindex $old $aim] - 1e-3}]
}
# Positions in the flat state list: hold count and shortfall at FF, slew
# shortfall, port shortfall
set aim_hold_fast 7
set aim_hold_slow 3
set aim_slew 9
set aim_port 11

# Register clock pins below a clock buffer or gate, through buffers and
# gates, counted up to a limit
proc clock_sink_count {inst limit} {
  set count 0
  set queue [list $inst]
  while {[llength $queue] > 0 && $count <= $limit} {
    set queue [lassign $queue cell]
    foreach out [get_pins -of_objects $cell -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
        if {[get_property $load is_register_clock]} {
          incr count
        } elseif {[regexp {/(A|CLK)$} [get_full_name $load]]
                  && [regexp {^(BUF|ICG)} [get_property [$load instance] ref_name]]} {
          lappend queue [$load instance]
        }
      }
    }
  }
  return $count
}

# Cells that carry the clock to a register's clock pin, leaf first, up to
# the first that clocks more than clock_cell_limit registers. A swap above
# that moves the mean clock arrival, which the port budgets follow: in run
# flow-12 the hold step swapped the root buffer clkbuf_0_clk, the mean
# moved 6.9 ps earlier at SS, and an input's hold missed in sign-off.
set clock_cell_limit 300
proc clock_path_cells {pin} {
  set cells [clock_path_all $pin]
  set kept {}
  foreach inst $cells {
    if {[clock_sink_count $inst $::clock_cell_limit] > $::clock_cell_limit} {
      break
    }
    lappend kept $inst
  }
  return $kept
}
proc clock_path_all {pin} {
  set cells {}
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {[llength $net] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [$driver instance]
    lappend cells $inst
    set input {}
    foreach candidate [get_pins -of_objects $inst -filter "direction==input"] {
      if {[regexp {/(A|CLK)$} [get_full_name $candidate]]} {
        lappend input $candidate
      }
    }
    if {[llength $input] != 1} {
      error "eco_vt: no single clock input on [get_full_name $inst]"
    }
    set current [lindex $input 0]
  }
  return $cells
}

# Try a cell in another threshold voltage; keep it if the state is better
set state [judge_state]
set tried_swaps 0
set kept_swaps 0
proc try_swap {inst from to aim} {
  set view [vt_view [get_property $inst ref_name] $from $to]
  if {$view eq ""} {
    return 0
  }
  set old_cell [get_lib_cells */[get_property $inst ref_name]]
  replace_cell $inst $view
  incr ::tried_swaps
  set new_state [judge_state]
  if {[better $::state $new_state $aim]} {
    set ::state $new_state
    incr ::kept_swaps
    puts "eco_vt: kept [get_full_name $inst] in $to, state [concat {*}$new_state]"
    return 1
  }
  replace_cell $inst [lindex $old_cell 0]
  return 0
}
puts "eco_vt: state before the single swaps (setup and hold at SS, then FF; slew; ports): [concat {*}$state]"

# Slew: the driver of each pin over the limit goes to SLVT
dict for {name excess} [slew_misses] {
  set pin [find_pin $name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $driver] == 1} {
    try_swap [$driver instance] L SL $aim_slew
  }
}

# Port registers: the cells on the clock path of each register beyond the
# target, leaf first; SLVT for a late register, LVT for an early one
foreach row [lsort -real -decreasing -index 2 [port_distances]] {
  lassign $row pin corner distance
  set now [expr {[clock_arrival $pin $corner] - [lindex [arrival_spread $clk_flops $corner] 1]}]
  if {abs($now) <= $port_target} {
    continue
  }
  set name [get_full_name $pin]
  foreach inst [clock_path_cells $pin] {
    if {$distance > 0} {
      try_swap $inst L SL $aim_port
    } else {
      try_swap $inst SL L $aim_port
    }
    set now [expr {[clock_arrival $pin $corner] - [lindex [arrival_spread $clk_flops $corner] 1]}]
    if {abs($now) <= $port_target} {
      break
    }
  }
  puts [format "eco_vt: port register %s at %s %.1f ps from the mean, was %.1f" $name $corner $now $distance]
}

# Hold misses: the capture clock path's own cells to SLVT, leaf first, then
# the capturing register itself
foreach {corner aim} [list fast $aim_hold_fast slow $aim_hold_slow] {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
  }
  foreach pair $ends {
    lassign $pair start end
    set capture [$end instance]
    if {$capture eq "NULL" || [string match fake* [get_property $capture ref_name]]} {
      continue
    }
    set capture_clock [get_pins -of_objects $capture -filter "is_register_clock==1"]
    if {[llength $capture_clock] != 1} {
      continue
    }
    set launch_cells {}
    if {[$start instance] ne "NULL" && [get_property $start is_register_clock]} {
      foreach inst [clock_path_all $start] {
        dict set launch_cells [get_full_name $inst] 1
      }
    }
    set candidates {}
    foreach inst [clock_path_cells $capture_clock] {
      if {![dict exists $launch_cells [get_full_name $inst]]} {
        lappend candidates $inst
      }
    }
    lappend candidates $capture
    set name [get_full_name $end]
    set tried_before $tried_swaps
    set kept_before $kept_swaps
    foreach inst $candidates {
      if {[get_property $end slack_min] >= $hold_margin} {
        break
      }
      try_swap $inst L SL $aim
    }
    puts [format "eco_vt: hold at %s: %d swaps tried, %d kept, slack now %.1f ps" $name \
      [expr {$tried_swaps - $tried_before}] [expr {$kept_swaps - $kept_before}] [get_property $end slack_min]]
  }
}

# Macro branch: the plan clocks the macros about 50 ps before the flip-flops
# that launch into them at FF (tree-check wants 30 to 70 ps, and run flow-11
# read 28.0 ps after route). Buffers of the macro branch, root first, go to
# SLVT while the offset at FF is under 32 ps, no count of misses grows and
# the macros' spread at FF stays within 19 ps or what it was.
set macro_pins [macro_clock_pins]
set launch_pins [macro_launch_pins]
proc macro_spread {} {
  lassign [arrival_spread $::macro_pins fast] least mean most
  return [expr {$most - $least}]
}
proc macro_offset {} {
  set launch_mean [lindex [arrival_spread $::launch_pins fast] 1]
  set macro_mean [lindex [arrival_spread $::macro_pins fast] 1]
  return [expr {$launch_mean - $macro_mean}]
}
set offset_before [macro_offset]
set spread_before [macro_spread]
set macro_cells {}
foreach pin $macro_pins {
  foreach inst [lreverse [clock_path_all $pin]] {
    if {[string match clk_macro_* [get_full_name $inst]] && [lsearch -exact $macro_cells $inst] < 0} {
      lappend macro_cells $inst
    }
  }
}
foreach inst $macro_cells {
  if {[macro_offset] >= 32.0} {
    break
  }
  set view [vt_view [get_property $inst ref_name] L SL]
  if {$view eq ""} {
    continue
  }
  set old_cell [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  set offset [macro_offset]
  set spread [macro_spread]
  replace_cell $inst $view
  incr tried_swaps
  set new_state [judge_state]
  set ok 1
  foreach a [concat {*}$state] b [concat {*}$new_state] {
    if {$b > $a + 1e-3} {
      set ok 0
    }
  }
  if {$ok && [macro_offset] > $offset + 0.1 && [macro_spread] <= max($spread, 19.0)} {
    set state $new_state
    incr kept_swaps
    puts [format "eco_vt: kept %s in SL, macro offset at FF %.1f ps" [get_full_name $inst] [macro_offset]]
  } else {
    replace_cell $inst $old_cell
  }
}
puts [format "eco_vt: macro offset at FF %.1f ps, was %.1f; spread %.1f ps, was %.1f" \
  [macro_offset] $offset_before [macro_spread] $spread_before]

puts "eco_vt: $kept_swaps of $tried_swaps single swaps kept; state after them: [concat {*}$state]"

# A fault for the check's own test (make eco-vt-test): one hold buffer
# resized, which the check below must refuse
if {[info exists ::env(ITP_ECO_VT_FAULT)]} {
  set victim [lindex [get_cells hold*] 0]
  replace_cell $victim [lindex [get_lib_cells */BUFx3_ASAP7_75t_L] 0]
  puts "eco_vt: fault for the test: [get_full_name $victim] resized to BUFx3"
}

# Count the swaps and check that nothing else changed
set after [snapshot]
if {[llength [$block getNets]] != $net_count || [dict size $after] != [dict size $before]} {
  error "eco_vt: the swaps added or removed instances or nets"
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "eco_vt: $name moved, changed cell or changed a connection"
  }
}
foreach net [$block getNets] {
  if {[wire_shape $net] ne [dict get $wires_before [$net getName]]} {
    error "eco_vt: the wire of [$net getName] changed"
  }
}
set db [ord::get_db]
set to_slvt 0
set to_lvt 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_SL $master]} {
    incr slvt
  }
  set old [dict get $masters_before [$inst getName]]
  if {$master ne $old} {
    if {[master_shape [$inst getMaster]] ne [master_shape [$db findMaster $old]]} {
      error "eco_vt: $old and $master differ in size or pin shapes"
    }
    if {[string match *_SL $master]} {
      incr to_slvt
    } else {
      incr to_lvt
    }
  }
}
puts "eco_vt: $to_slvt cells swapped to SLVT and $to_lvt to LVT; $slvt SLVT cells of [llength [$block getInsts]]"
puts "eco_vt: after the swaps"
source $::env(ITP_FLOW)/report_tree.tcl

# Write the swaps into a fresh copy of the routed database. Extraction
# rewrites the wires of the loaded design in its own order; written from
# this session, 13 wires, vias or pins of the database were missing from
# the GDS that the flow streamed from it (sign-off's lvs, gds/wires).
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before [$inst getName]]} {
    lappend swaps [$inst getName] $master
  }
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(RESULTS_DIR)/$::env(ITP_ECO_VT_SOURCE)
set copy_block [[$copy getChip] getBlock]
set copy_wires {}
foreach net [$copy_block getNets] {
  dict set copy_wires [$net getName] [wire_shape $net]
}
foreach {name master_name} $swaps {
  set inst [$copy_block findInst $name]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_vt: $name could not take $master_name in the copy"
  }
}
foreach net [$copy_block getNets] {
  if {[wire_shape $net] ne [dict get $copy_wires [$net getName]]} {
    error "eco_vt: the wire of [$net getName] changed in the copy"
  }
}
puts "eco_vt: [expr {[llength $swaps] / 2}] swaps written into a copy of $::env(ITP_ECO_VT_SOURCE)"
odb::write_db $copy $::env(RESULTS_DIR)/5_6_eco_vt.odb
