# Last timing repair on the routed design, by threshold-voltage swaps only
#
# Each cell's LVT and SLVT views in the platform's LEF have the same size
# and the same pin shapes; only the implant layers of the obstructions
# differ. A swap between them leaves every wire where it was valid, so this
# step changes no placement and no route. Setup is repaired by LVT to SLVT
# swaps, and hold by SLVT to LVT swaps on the failing paths where the swapped
# cell keeps setup slack. The step ends with a check that no instance moved,
# changed its cell other than in threshold voltage, or changed a connection.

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

# The resizer's cell swaps call the global router's callback, which crashes
# unless the router holds its routes (a segmentation fault in addDirtyNet
# on flow-9's routed database). Start an incremental global route, which
# loads the guides; it is never ended, since no wire is to change.
source $::env(FASTROUTE_TCL)
source $::env(ITP_FLOW)/grt_pre.tcl
global_route -start_incremental

# Setup: swaps to SLVT on the failing paths, with 5 ps of margin
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Hold: swap SLVT cells on each failing path to LVT, where the cell's output
# keeps at least 30 ps of setup slack
proc lvt_cell {lib_cell_name} {
  set name [regsub {_SL$} $lib_cell_name {_L}]
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}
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
    set lvt [lvt_cell [get_property $inst ref_name]]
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

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_vt.odb
