# Last timing repair on the routed design, by threshold-voltage swaps only
#
# Each cell's LVT and SLVT views in the platform's LEF have the same size
# and the same pin shapes; only the implant layers of the obstructions
# differ. A swap between them leaves every wire where it was valid, so this
# step changes no placement and no route. Setup is repaired by LVT to SLVT
# swaps, and hold by SLVT to LVT swaps on the failing paths where the swapped
# cell keeps setup slack. The step ends with a check that no instance moved,
# changed its cell other than in threshold voltage, or changed a connection,
# and that no net's wire changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ITP_FLOW)/clock_arrival.tcl
if {![info exists ::env(ITP_ECO_VT_SOURCE)]} {
  error "eco_vt: ITP_ECO_VT_SOURCE names no routed database"
}
load_design $::env(ITP_ECO_VT_SOURCE) 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_6_eco_vt.spef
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
