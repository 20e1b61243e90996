# Clock-gate groups and hold buffers

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ITP_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ITP_FLOW)/clock_arrival.tcl
set ::clock_tree_built 1
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ITP_FLOW)/rc.tcl

# Read the extraction, or estimate from the global route
if {[info exists ::env(ITP_SPEF)] && $::env(ITP_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ITP_SPEF)
  }
  puts "groups: parasitics from $::env(ITP_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "groups: parasitics from the global route"
} else {
  estimate_parasitics -placement
  puts "groups: parasitics from placement"
}
set block [ord::get_db_block]

# Walk a clock pin's net back to its clock gate or to the root, counting buffers
set ::group_of_net [dict create]
proc clock_group {net} {
  set start $net
  set depth 0
  while {1} {
    if {[dict exists $::group_of_net [$net getName]]} {
      lassign [dict get $::group_of_net [$net getName]] group below
      set result [list $group [expr {$below + $depth}]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set result [list root $depth]
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list [$driver getName] $depth]
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      set result [list [$driver getName] $depth]
      break
    }
    incr depth
    set net $input
  }
  dict set ::group_of_net [$start getName] [list [lindex $result 0] [expr {[lindex $result 1] - 0}]]
  return $result
}

# Measure each group's arrival at SS and FF
sta::worst_slack_cmd max
set groups [dict create]
set flop_group [dict create]
foreach pin [flop_clock_pins clk] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [clock_group [$iterm getNet]] group depth
  dict set flop_group [[$iterm getInst] getName] $group
  dict lappend groups $group [list [clock_arrival $pin slow] [clock_arrival $pin fast] $depth]
}
set rows {}
foreach group [dict keys $groups] {
  set slow {}
  set fast {}
  set depths {}
  foreach entry [dict get $groups $group] {
    lappend slow [lindex $entry 0]
    lappend fast [lindex $entry 1]
    lappend depths [lindex $entry 2]
  }
  set count [llength $slow]
  lappend rows [list $group $count \
    [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / $count}] [tcl::mathfunc::max {*}$slow] \
    [expr {[tcl::mathop::+ {*}$fast] / $count}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
set rows [lsort -real -index 3 $rows]
puts [format "groups: %d clock-gate groups on clk" [llength $rows]]
puts "groups: group, flops, SS least, mean, greatest, FF mean (ps), buffer levels"
foreach row $rows {
  lassign $row group count least mean most fast low high
  puts [format "group %-52s %5d %6.1f %6.1f %6.1f %6.1f %2d-%-2d" $group $count $least $mean $most $fast $low $high]
}

# Follow each hold buffer forward to the pins that it delays
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}
proc hold_endpoints {inst} {
  set found {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [net_sinks [$iterm getNet]] {
        if {[string match *BTerm* [$sink getName]] || [catch {$sink getInst}]} {
          lappend found [list port [$sink getName]]
          continue
        }
        set next [$sink getInst]
        if {[string match hold* [$next getName]]} {
          lappend todo $next
          continue
        }
        set master [$next getMaster]
        set pin [[$sink getMTerm] getName]
        if {[$master isBlock]} {
          lappend found [list macro [$next getName]]
        } elseif {[$master isSequential] && $pin eq "SI"} {
          lappend found [list scan [$next getName]]
        } elseif {[$master isSequential]} {
          lappend found [list flop [$next getName]]
        } else {
          lappend found [list logic [$next getName]]
        }
      }
    }
  }
  return $found
}

set classes [dict create]
set by_group [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set kinds {}
  foreach endpoint [hold_endpoints $inst] {
    lassign $endpoint kind name
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    if {$kind in {flop scan} && [dict exists $flop_group $name]} {
      dict incr by_group [dict get $flop_group $name]
    }
  }
  dict incr classes [join [lsort $kinds] +]
}
puts "hold: $total hold buffers"
foreach class [lsort [dict keys $classes]] {
  puts [format "hold class %-24s %5d" $class [dict get $classes $class]]
}
set ranked {}
dict for {group count} $by_group {
  lappend ranked [list $group $count]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 29] {
  puts [format "hold group %-52s %5d" {*}$entry]
}
