# Route of an ECO's touched nets with every other wire held

source $::env(ITP_FLOW)/eco_def_routes.tcl
set out $::env(ITP_ECO_OUT)
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set_thread_count $::env(NUM_CORES)

proc stamp {label} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  puts [format "eco_route: %s after %.1f s, peak memory %.2f GB" $label $seconds [expr {$peak / 1048576.0}]]
}
set ::step_start [clock milliseconds]

# Read the edited design from its DEF. The router has crashed on held nets
# in a session that read the database instead.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
  read_lef $lef
}

# Region of this session. A patch spread over the whole die is routed in
# vertical strips, one session each, because detailed route of ECO A's
# 1,317 nets in one session passed 19 GB before 20% of its first
# iteration. Each strip reads the DEF of the one before and holds its wires.
set regions [expr {[info exists ::env(ITP_ECO_REGIONS)] ? $::env(ITP_ECO_REGIONS) : 1}]
set region [expr {[info exists ::env(ITP_ECO_REGION)] ? $::env(ITP_ECO_REGION) : 0}]
set input [expr {$region > 0 ? "$out/eco_route_region_[expr {$region - 1}].def" : "$out/eco_edit.def"}]
read_def $input
set block [ord::get_db_block]
stamp "read $input"
set bounds {}
if {$region > 0} {
  set handle [open $out/region_bounds.txt r]
  set bounds [string trim [read $handle]]
  close $handle
}

# Clear the wires of the held nets that the check of the strip before found
# next to a marker. They are then routed like any other net without a wire.
if {$region > 0} {
  set handle [open $out/released_region_[expr {$region - 1}].txt r]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set cleared 0
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_route: $cleared held nets of strip [expr {$region - 1}] released next to its markers"
}

proc net_centre {net} {
  set low 1e18
  set high -1e18
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  if {$low > $high} {
    return 0
  }
  return [expr {($low + $high) / 2}]
}

proc net_region {net} {
  if {$::regions == 1} {
    return 0
  }
  set centre [net_centre $net]
  set index 0
  foreach bound $::bounds {
    if {$centre < $bound} break
    incr index
  }
  return $index
}

# Read the touched nets, and the held nets that an earlier round of this
# route found next to a marker, whose wires go too
set round [expr {[info exists ::env(ITP_ECO_ROUND)] ? $::env(ITP_ECO_ROUND) : 0}]
set touched [dict create]
set released 0
foreach list {touched_nets released_nets} {
  if {![file exists $out/$list.txt]} continue
  set handle [open $out/$list.txt r]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name of $list.txt is not in the DEF"
    }
    if {[net_region $net] < $region && [$net getWire] ne "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
    dict set touched $name 1
  }
  close $handle
}
puts "eco_route: round $round, [dict size $touched] touched nets, $released of them released from earlier rounds"

# Hold a net: its wire becomes special wiring, and the wire itself is kept
# aside, to be given back after the route
set routes [def_routes $input]
set held [dict create]
proc hold {net shapes} {
  set wire [$net getWire]

  # Check the segments and vias against the database's own reading
  set own [lsort [wire_path_shapes $wire]]
  set read [lsort [lsearch -all -inline -not -index 0 $shapes patch]]
  if {$own ne $read} {
    error "eco_route: the route of [$net getName] reads as $read, its wire as $own"
  }

  # Give the shapes the core-wire type. With no shape type the router left
  # corner-spacing markers against them that a fresh check found (8 of them
  # for a 5-cell trial patch), and with this type none.
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] ne "via"} {
      lassign $shape kind layer a b c d
      odb::dbSBox_create $special $layer $a $b $c $d COREWIRE
    } else {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y COREWIRE
    }
  }
  $wire detach
  $net setSpecial
  dict set ::held [$net getName] $wire
}

# Give a held net back its own wire
proc release {net} {
  $net destroySWires
  $net clearSpecial
  [dict get $::held [$net getName]] attach $net
  dict unset ::held [$net getName]
}

# Keep-out of the cells that the edit placed: their pin and obstruction
# shapes on routing and cut layers, two pitches wider, in bins of 2 um. A
# held wire there would short or crowd a new pin, and the router leaves two
# fixed shapes as they are, so such a net is routed again instead of held
# (a clock net only where its wire meets a cell's own shape, below).
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set keep_out [dict create]
set placed 0
if {$region == 0 && [file exists $out/placed_cells.txt]} {
  set handle [open $out/placed_cells.txt r]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: placed cell $name is not in the DEF"
    }
    incr placed
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set place [$inst getBBox]
    set x0 [$place xMin]
    set y0 [$place yMin]
    set orient [$inst getOrient]
    # Leave the supply pins out, because they lie on the rails, which the
    # start holds as special wiring next to every held wire already
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
      set a [$box xMin]
      set b [$box yMin]
      set c [$box xMax]
      set d [$box yMax]
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $c}] [expr {$width - $a}]] a c
      }
      if {$orient ni {R0 MX MY R180}} {
        error "eco_route: placed cell $name has orientation $orient"
      }
      set pitch [$layer getPitch]
      if {[$layer getType] eq "CUT"} {
        set pitch [[$layer getUpperLayer] getPitch]
      }
      set margin [expr {2 * $pitch}]
      set a [expr {$x0 + $a}]
      set b [expr {$y0 + $b}]
      set c [expr {$x0 + $c}]
      set d [expr {$y0 + $d}]
      for {set i [expr {($a - $margin) / $bin}]} {$i <= ($c + $margin) / $bin} {incr i} {
        for {set j [expr {($b - $margin) / $bin}]} {$j <= ($d + $margin) / $bin} {incr j} {
          dict lappend keep_out [$layer getName],$i,$j [list $a $b $c $d $margin]
        }
      }
    }
  }
}
puts "eco_route: keep-out of $placed placed cells in [dict size $keep_out] bins"

# True if a box on a layer meets the keep-out: a placed cell's shape widened
# by its margin, or by none with widen 0
proc in_keep_out {layer a b c d widen} {
  # Each box is listed in every bin that its widened box meets
  for {set i [expr {$a / $::bin}]} {$i <= $c / $::bin} {incr i} {
    for {set j [expr {$b / $::bin}]} {$j <= $d / $::bin} {incr j} {
      if {![dict exists $::keep_out $layer,$i,$j]} continue
      foreach box [dict get $::keep_out $layer,$i,$j] {
        lassign $box p q r t margin
        if {$widen} {
          set p [expr {$p - $margin}]
          set q [expr {$q - $margin}]
          set r [expr {$r + $margin}]
          set t [expr {$t + $margin}]
        }
        if {$a < $r && $p < $c && $b < $t && $q < $d} {
          return 1
        }
      }
    }
  }
  return 0
}
set via_boxes [dict create]
proc shapes_in_keep_out {shapes widen} {
  foreach shape $shapes {
    if {[lindex $shape 0] ne "via"} {
      lassign $shape kind layer a b c d
      if {[in_keep_out [$layer getName] $a $b $c $d $widen]} {
        return 1
      }
      continue
    }
    lassign $shape kind via x y
    if {![dict exists $::via_boxes $via]} {
      dict set ::via_boxes $via [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
    }
    foreach box [dict get $::via_boxes $via] {
      lassign $box layer a b c d
      if {[in_keep_out $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] $widen]} {
        return 1
      }
    }
  }
  return 0
}

# Hold every routed signal net that the edit left alone, unless it crosses
# the keep-out. A clock net is held unless its wire overlaps a placed cell's
# shape itself: routed again, a clock net takes another tree of wires and
# moves its loads' clock arrival. In run eco_a-6 the keep-out's margin freed
# 37 clock nets, and clknet_2_1_0_u_update.stage_clk, routed again, made its
# stage to clkbuf_4_5_0_u_update.stage_clk 25.7 ps slower at FF and left 61
# hold paths failing by up to 15.8 ps.
set freed 0
set clocks_held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set shapes [route_shapes $net [dict get $routes [$net getName]]]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {[dict size $keep_out] && [shapes_in_keep_out $shapes [expr {!$clock}]]} {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] 1
    incr freed
    if {$clock} {
      puts "eco_route: clock net [$net getName] overlaps a placed cell and is routed again"
    }
    continue
  }
  if {$clock && [dict size $keep_out] && [shapes_in_keep_out $shapes 1]} {
    incr clocks_held
  }
  hold $net $shapes
}
puts "eco_route: $freed nets cross the keep-out and are routed again, $clocks_held clock nets within its margin held"

# Nets of two pins or more that have no wire yet are routed as well
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set touched [$net getName] 1
    incr unrouted
  }
}
puts "eco_route: [dict size $held] nets held as special wiring, $unrouted other nets without wires routed too"

# Leave the nets of later strips to their own sessions. The first strip
# sets the bounds so that each strip gets an equal share of the nets.
if {$regions > 1 && $region == 0} {
  set centres [lsort -integer [lmap name [dict keys $touched] {net_centre [$block findNet $name]}]]
  set bounds {}
  for {set index 1} {$index < $regions} {incr index} {
    lappend bounds [lindex $centres [expr {$index * [llength $centres] / $regions}]]
  }
  set handle [open $out/region_bounds.txt w]
  puts $handle $bounds
  close $handle
}
set deferred {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[net_region $net] > $region} {
    $net setSpecial
    lappend deferred $net
    dict unset touched $name
  }
}
if {$regions > 1} {
  puts "eco_route: strip $region of $regions, [dict size $touched] nets routed, [llength $deferred] left to later strips"
}
stamp "nets held"

# Routing layers as the flow sets them
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Route the touched nets. A pin that the held wires leave without access
# stops the router with DRT-1231, on nets that the edit did not touch: such
# a net is routed again as well.
proc route_touched {} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    global_route -verbose -allow_congestion
    set guided 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [llength [$net getGuides]]} {
        incr guided
      }
    }
    stamp "global route, $guided nets with guides"
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $::end_iteration -verbose 1 -output_drc $::out/eco_route_drc.rpt
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message] && ![string match *DRT-1231* $text]} {
      error "eco_route: detailed route stopped: $message"
    }
    set released 0
    foreach {match instance pin} [regexp -all -inline {([^\s/()]+)/([^\s/()]+)} $text] {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $::held [$net getName]]} {
        release $net
        odb::dbWire_destroy [$net getWire]
        dict set ::touched [$net getName] 1
        incr released
      }
    }
    puts "eco_route: DRT-1231 in attempt $attempt, $released held nets released to the route"
    if {$released == 0} {
      error "eco_route: DRT-1231 names no held net"
    }
  }
  error "eco_route: detailed route still stops on DRT-1231 after $attempt attempts"
}

# Route, then give the held nets their wires back and the nets of later
# strips their normal state
route_touched
set violations [drt::detailed_route_num_drvs]
puts "eco_route: detailed route of [dict size $touched] nets left $violations violations"
stamp "detailed route"
foreach name [dict keys $held] {
  release [$block findNet $name]
}
foreach net $deferred {
  $net clearSpecial
}

# Check that each routed net has a wire
set routed 0
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr routed
  }
}
puts "eco_route: $routed of [dict size $touched] touched nets have wires, $violations violations in the router's count"

# Write the routed nets and the design, and end the session. The area check
# runs in a session of its own afterwards, because this session keeps the
# router's memory to its end (27 GB for ECO A's 987 nets). The check decides
# whether a further strip or round follows.
set handle [open $out/eco_route_touched_$round.txt w]
puts $handle [join [dict keys $touched] \n]
close $handle
if {$regions > 1} {
  set handle [open $out/routed_by_region.txt a]
  puts $handle [join [dict keys $touched] \n]
  close $handle
}
set design [expr {$regions > 1 ? "$out/eco_route_region_$region" : "$out/eco_route_round_$round"}]
write_def $design.def
write_db $design.odb
stamp "written $design.def and .odb"
