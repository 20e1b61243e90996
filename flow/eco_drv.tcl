# Slew and capacitance repair on the routed design, with buffers
#
# The threshold-voltage step cannot repair a slew that a routed wire sets,
# nor a driver over its capacitance limit. This step reads the extraction of
# the start (written in a session of its own by flow/eco_patch.tcl's extract
# step), lists the pins over the Liberty slew limit less a margin and the
# drivers over their capacitance limit at SS and FF, and for each such net
# moves its farther loads behind one new buffer, halfway from the driver to
# their centre. The
# filler cells are lifted, the new buffers legalized with every other cell
# locked, the fillers put back, and the touched nets written out for the
# held-net route (flow/eco_route_held.tcl), as a netlist ECO's edit does.
# With ITP_DRV_HOLD=1 (the ECO levels) it also puts delay cells before
# every endpoint that misses hold, until its estimate reaches a target, and
# with ITP_DRV_CLUSTER=1 (the ECO levels) a nearer load that lies nearer
# the buffer's aim than the driver moves behind the buffer too.
# With nothing to repair the step writes no_repair.txt and no design.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ITP_FLOW)/eco_cells.tcl
set out $::env(ITP_ECO_OUT)
set prefix $::env(ITP_DRV_PREFIX)
# Aim under the Liberty limit of 320 ps: the repair's estimate of a moved
# load's slew is made on placement parasitics, not on the routed wire
set slew_margin [expr {[info exists ::env(ITP_DRV_SLEW_MARGIN)] ? $::env(ITP_DRV_SLEW_MARGIN) : 20.0}]
# A driver within this share of its capacitance limit is repaired too
set cap_margin_pct [expr {[info exists ::env(ITP_DRV_CAP_MARGIN_PCT)] ? $::env(ITP_DRV_CAP_MARGIN_PCT) : 2.0}]
# A load whose hold slack is under this guard moves behind the buffer too,
# whatever its distance: the driver, freed of the far wire, speeds up, and
# in a trial on run flow-25 the near load hold25405/A of a scan flip-flop's
# QN net, left on the driver, went from a met hold path to -7.8 ps at FF
set hold_guard [expr {[info exists ::env(ITP_DRV_HOLD_GUARD)] ? $::env(ITP_DRV_HOLD_GUARD) : 30.0}]
# With ITP_DRV_CLUSTER=1 (the ECO levels) a load of the nearer half that
# lies nearer the buffer's aim than the driver moves behind the buffer too:
# on ECO B's nets in run eco_b-6 the loads clustered 100 to 120 um from an
# INVx1 driver, and the nearer half, left on it, kept the driver's wire as
# long as before (eco_b_net_339: 372 ps before the repair, 362 ps after).
# A0's repair stage runs with it off, as when A0 was signed off.
set cluster_moves [expr {[info exists ::env(ITP_DRV_CLUSTER)] && $::env(ITP_DRV_CLUSTER) eq "1"}]
set buffer_master BUFx4_ASAP7_75t_L
# Hold repair: endpoints under the target get delay cells, on an estimate
# made of their extracted slack and the change on placement parasitics,
# while the endpoint's setup estimate stays above the floor
set hold_repair [expr {[info exists ::env(ITP_DRV_HOLD)] && $::env(ITP_DRV_HOLD) eq "1"}]
set hold_target [expr {[info exists ::env(ITP_DRV_HOLD_TARGET)] ? $::env(ITP_DRV_HOLD_TARGET) : 5.0}]
# Endpoints that miss hold are repaired; those that meet it are left alone
# (in a trial on run eco_a-6 a selection at the target took 102 endpoints
# and 163 delay cells, 41 of them for endpoints that met hold by under 5 ps)
set hold_select [expr {[info exists ::env(ITP_DRV_HOLD_SELECT)] ? $::env(ITP_DRV_HOLD_SELECT) : 0.0}]
set setup_floor [expr {[info exists ::env(ITP_DRV_SETUP_FLOOR)] ? $::env(ITP_DRV_SETUP_FLOOR) : 20.0}]
set delay_master BUFx2_ASAP7_75t_L
file mkdir $out
file delete -force $out/no_repair.txt $out/eco_edit.def $out/eco_edit.odb

proc stamp {label} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  puts [format "eco_drv: %s after %.1f s, peak memory %.2f GB" $label $seconds [expr {$peak / 1048576.0}]]
}
set ::step_start [clock milliseconds]

read_db $::env(ITP_ECO_START)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ITP_FLOW)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The start as DEF, before anything reads or changes its wires, for the
# check of the held wires after the route
write_def $out/eco_start.def
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ITP_ECO_SPEF)
}
stamp "loaded $::env(ITP_ECO_START) with its extraction"

# Setup and hold at both corners
proc report_slack {label} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      puts [format "timing: %-6s %-5s %-4s worst %7.1f ps at %s" $label $check $corner \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# Rows of a check report that are over their limit: {pin limit value}. A
# line that names a violation and does not parse stops the step.
proc violations {check scene} {
  sta::redirect_string_begin
  report_check_types $check -violators -scene $scene -digits 4
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> name limit value]} {
      lappend rows [list $name $limit $value]
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_drv: report line not understood: $line"
    }
  }
  return $rows
}

# The driver with the least capacitance slack at a corner, from the verbose
# report: {pin limit value}. With two corners loaded the timer's list of
# violators leaves capacitance out (it listed none in a session on the
# extraction of run flow-25, where the verbose report showed _097894_/Y at
# 23.47 fF against 23.04 fF), so only the worst driver of each corner is
# found; a second driver over its limit would show in sign-off.
proc worst_capacitance {scene} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose -scene $scene -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {Pin (\S+) [\^v] \(corner \S+\)\s+max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} \
      $text -> name limit value]} {
    error "eco_drv: capacitance report at $scene not understood: $text"
  }
  return [list $name $limit $value]
}

# The net of a pin named in a report, and the pin's odb terminal
proc pin_term {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    regsub -all {([][])} $name {\\\1} escaped
    set pin [get_pins -quiet $escaped]
  }
  if {[llength $pin] != 1} {
    error "eco_drv: no single pin named $name"
  }
  return [sta::sta_to_db_pin $pin]
}

report_slack before

# Nets to repair: each pin over the slew aim, and each driver over its
# capacitance limit, at SS and FF
set slew_aim [expr {320.0 - $slew_margin}]
set_max_transition $slew_aim [current_design]
set nets [dict create]
foreach scene {slow fast} {
  foreach row [violations -max_slew $scene] {
    lassign $row name limit value
    if {$limit > $slew_aim + 0.01} {
      error "eco_drv: slew limit $limit ps on $name, not the aim of $slew_aim ps"
    }
    set net [[pin_term $name] getNet]
    puts [format "eco_drv: slew %-50s %6.1f ps at %s (aim %.0f), net %s" $name $value $scene $slew_aim [$net getName]]
    dict set nets [$net getName] 1
  }
  lassign [worst_capacitance $scene] name limit value
  set net [[pin_term $name] getNet]
  puts [format "eco_drv: capacitance, worst driver %s %.2f fF at %s (limit %.2f), net %s" $name $value $scene $limit \
    [$net getName]]
  if {$value > $limit * (1.0 - $cap_margin_pct / 100.0)} {
    dict set nets [$net getName] 1
  }
}
puts "eco_drv: [dict size $nets] nets to repair"

# Endpoints that miss hold at any corner, with their extracted hold and
# setup slack
set hold_ends {}
if {$hold_repair} {
  # Read every path before any other timing query, which frees the paths
  # (a pin's slack read inside this loop stopped the session on signal 11)
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_select] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach item $found {
    lassign $item name slack
    if {[catch {pin_term $name} term]} {
      puts [format "eco_drv: hold endpoint %s slack %.1f ps is not a cell pin and is not repaired" $name $slack]
      continue
    }
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    lappend hold_ends [list $name $term $slack [get_property $pin slack_max]]
    puts [format "eco_drv: hold endpoint %s slack %.1f ps, setup slack %.1f ps" $name $slack \
      [get_property $pin slack_max]]
  }
  puts "eco_drv: [llength $hold_ends] endpoints under $hold_select ps of hold slack, repaired to $hold_target ps"
}
if {[dict size $nets] == 0 && [llength $hold_ends] == 0} {
  set handle [open $out/no_repair.txt w]
  puts $handle "no pin over $slew_aim ps and no driver over its capacitance limit at SS or FF[expr {$hold_repair ? ", no endpoint under $hold_select ps of hold slack" : ""}]"
  close $handle
  exit
}

# For each net, the loads sorted by distance from the driver; the farther
# half, at least one, and every load under the hold guard move behind a
# buffer halfway from the driver to the centre of the farther half, so that
# the driver keeps half of their wire (a buffer at the centre of a single
# far load would leave the driver all of it). With ITP_DRV_CLUSTER=1 a load
# of the nearer half moves too when it is nearer that aim than the driver,
# which keeps the driver's wire within the aim's distance. A net with a port,
# more than one driver, or a clock on it is not handled, and stops the step.
set plans {}
dict for {name -} $nets {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} {
    error "eco_drv: net $name reaches a port"
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "eco_drv: net $name is a clock net"
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] < 1} {
    error "eco_drv: net $name has [llength $drivers] drivers and [llength $loads] loads"
  }
  lassign [centre [[lindex $drivers 0] getInst]] dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] lx ly
    lappend ranked [list $iterm [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set far_count [expr {([llength $ranked] + 1) / 2}]
  set far [lrange $ranked 0 [expr {$far_count - 1}]]
  set cx [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double([llength $far])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 3}]] / double([llength $far])}]
  set ax [expr {($dx + $cx) / 2.0}]
  set ay [expr {($dy + $cy) / 2.0}]
  set pins {}
  set position 0
  foreach item $ranked {
    lassign $item iterm distance lx ly
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set hold [get_property $pin slack_min]
    if {$position < $far_count} {
      set moved "moved"
    } elseif {$hold < $hold_guard} {
      set moved "moved for hold"
    } elseif {$cluster_moves && abs($lx - $ax) + abs($ly - $ay) < $distance} {
      set moved "moved, nearer the buffer's aim"
    } else {
      set moved "kept"
    }
    if {$moved ne "kept"} {
      lappend pins $pin
    }
    puts [format "eco_drv: net %s load %s %.1f um from the driver, setup slack %.1f ps, hold slack %.1f ps, %s" $name \
      [get_full_name $pin] [expr {[lindex $item 1] / double($micron)}] [get_property $pin slack_max] $hold $moved]
    incr position
  }
  lappend plans [list $name $pins $ax $ay]
}

# Lift the fillers, place the buffers on placement parasitics, and legalize
set fillers [lift_fillers]
estimate_parasitics -placement
set placement_slack [dict create]
foreach end $hold_ends {
  lassign $end name term
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  dict set placement_slack $name [list [get_property $pin slack_min] [get_property $pin slack_max]]
}
set new_cells {}
set touched {}
set index 0
foreach plan $plans {
  lassign $plan name pins cx cy
  set buffer ${prefix}buf_$index
  insert_buffer -buffer_cell $buffer_master -load_pins $pins -buffer_name $buffer -net_name ${prefix}net_$index \
    -location [list [expr {$cx / $micron}] [expr {$cy / $micron}]]
  set inst [buffer_before [sta::sta_to_db_pin [lindex $pins 0]] $buffer_master]
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  puts "eco_drv: $buffer_master [$inst getName] drives [llength $pins] loads of $name"
  incr index
}
legalize $new_cells
set farthest 0.0
foreach plan $plans inst $new_cells {
  lassign $plan name pins cx cy
  lassign [centre $inst] x y
  set farthest [expr {max($farthest, (abs($x - $cx) + abs($y - $cy)) / double($micron))}]
}
puts [format "eco_drv: buffers placed at most %.1f um from their aim" $farthest]

# Estimates of an endpoint's hold and setup slack: the extracted slack plus
# the change on placement parasitics since the edit began
proc slack_estimate {end} {
  lassign $end name term hold setup
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  lassign [dict get $::placement_slack $name] placed_hold placed_setup
  return [list [expr {$hold + [get_property $pin slack_min] - $placed_hold}] \
    [expr {$setup + [get_property $pin slack_max] - $placed_setup}]]
}

# Delay cells before each endpoint under the hold target, one a round, at
# the endpoint's cell
set delay_cells {}
if {[llength $hold_ends]} {
  estimate_parasitics -placement
}
for {set round 0} {[llength $hold_ends] && $round < 4} {incr round} {
  set added 0
  foreach end $hold_ends {
    lassign $end name term
    lassign [slack_estimate $end] hold setup
    if {$hold >= $hold_target} continue
    if {$setup - ($hold_target - $hold) < $setup_floor} {
      puts [format "eco_drv: hold endpoint %s left at %.1f ps: its setup estimate of %.1f ps has no room" \
        $name $hold $setup]
      continue
    }
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set cell ${prefix}hold_[llength $delay_cells]
    lassign [centre [$term getInst]] x y
    insert_buffer -buffer_cell $delay_master -load_pins $pin -buffer_name $cell -net_name ${cell}_net \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    set inst [buffer_before $term $delay_master]
    lappend delay_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    puts [format "eco_drv: delay cell %s before %s, hold estimate %.1f ps, setup estimate %.1f ps" \
      [$inst getName] $name $hold $setup]
    incr added
  }
  if {$added == 0} break
  legalize $delay_cells
  estimate_parasitics -placement
}
set short 0
foreach end $hold_ends {
  lassign [slack_estimate $end] hold setup
  if {$hold < $hold_target} {
    incr short
  }
  puts [format "eco_drv: hold endpoint %s estimated at %.1f ps of hold and %.1f ps of setup slack" \
    [lindex $end 0] $hold $setup]
}
if {[llength $hold_ends]} {
  puts "eco_drv: [llength $delay_cells] delay cells for hold, $short endpoints still under the target"
}
set new_cells [concat $new_cells $delay_cells]
set kept [restore_fillers $fillers $new_cells ${prefix}FILLER_]
puts "eco_drv: $kept of [llength $fillers] filler cells kept"
join_supplies
check_placement -verbose

# The repaired nets on placement parasitics, as a first reading before the
# route: slew of every pin on them and capacitance of their drivers
estimate_parasitics -placement
foreach name [lsort -unique $touched] {
  set worst 0.0
  foreach iterm [[$block findNet $name] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "eco_drv: net %s worst pin slew %.1f ps on placement parasitics" $name $worst]
}

lassign [record_edit $out $touched {} $new_cells ${prefix}FILLER_] touched_names wired
puts "eco_drv: [llength $touched_names] touched nets, $wired of them had wires; [llength $new_cells] buffers added"
stamp "edit done"
write_db $out/eco_edit.odb
write_def $out/eco_edit.def
