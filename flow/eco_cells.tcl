# Cell placement on a routed database, shared by the netlist ECO
# (flow/eco_patch.tcl) and the electrical repair (flow/eco_drv.tcl)

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer that insert_buffer made before a load pin (an odb terminal):
# the one cell that now drives the pin's net. The resizer renames a buffer
# whose name is taken by appending a number, so the name given cannot find
# it: in ECO A's edit on run flow-26's A0, eco_a_hold_1 with 2 appended
# took the name of the later eco_a_hold_12, which was then made as
# eco_a_hold_1213, never legalized, and failed check_placement.
proc buffer_before {iterm master} {
  set drivers {}
  foreach item [[$iterm getNet] getITerms] {
    if {[$item isOutputSignal]} {
      lappend drivers [$item getInst]
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $master} {
    error "eco: no single $master drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] after insert_buffer"
  }
  return [lindex $drivers 0]
}

# Lift the filler cells, to be put back where no new cell lands. Returns
# each filler's name, master, location and orientation.
proc lift_fillers {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  if {[llength $fillers]} {
    remove_fillers
  }
  return $fillers
}

# Legalize the given cells with every other cell locked
proc legalize {cells} {
  set block [ord::get_db_block]
  set status [dict create]
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]]} continue
    set now [$inst getPlacementStatus]
    if {$now eq "PLACED"} {
      dict set status [$inst getName] $now
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  # Clear the padding again, because cells that the tree and the repairs
  # placed lack it and check_placement would count each of them
  set_placement_padding -global -left 0 -right 0
  dict for {name now} $status {
    [$block findInst $name] setPlacementStatus $now
  }
}

# Put the lifted fillers back where no new cell stands, and fill the rest of
# the gaps with fill named after the prefix. Returns how many were kept.
proc restore_fillers {fillers new_cells prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set kept 0
  foreach filler $fillers {
    lassign $filler name master_name location orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set clash 0
    foreach cell $new_cells {
      set other [$cell getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      odb::dbInst_destroy $inst
    } else {
      incr kept
    }
  }
  # Legalize with nothing to move first, so that the placer's grid holds
  # the fillers made again by odb; filler_placement on its old grid filled
  # every gap over them (DPL-0033 on a routed A0)
  legalize {}
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  return $kept
}

# Join the supply pins of every cell. The rules are given again, because a
# database written by an ECO level carries none: in run eco_b-3 the fillers
# and patch cells of ECO B kept their supply pins on no net.
proc join_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Remove the old wires of the touched nets and write the lists that the
# held-net route reads: the touched nets, the removed nets, and the cells
# that now stand where no cell stood (new fill too, named by the prefix).
# Returns the touched nets that exist and how many of them had wires.
proc record_edit {out touched removed new_cells fill_prefix} {
  set block [ord::get_db_block]
  set wired 0
  set kept {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend kept $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  set handle [open $out/touched_nets.txt w]
  puts $handle [join $kept \n]
  close $handle
  set handle [open $out/removed_nets.txt w]
  puts $handle [join [lsort $removed] \n]
  close $handle
  set placed [lmap inst $new_cells {$inst getName}]
  foreach inst [$block getInsts] {
    if {[string match ${fill_prefix}* [$inst getName]]} {
      lappend placed [$inst getName]
    }
  }
  set handle [open $out/placed_cells.txt w]
  puts $handle [join [lsort $placed] \n]
  close $handle
  return [list $kept $wired]
}
