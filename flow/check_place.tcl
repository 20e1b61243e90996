# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ITP_PLACED)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set failures 0

proc report_check {ok message} {
  puts [format "  %-5s %s" [expr {$ok ? "ok" : "FAIL"}] $message]
  if {!$ok} {
    incr ::failures
  }
}

# Read the committed constraints afresh, and count every timer warning
puts "constraints"
set sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
report_check [expr {!$read_error}] "read $sdc $message"
set unmatched [regexp -all -line {^\[WARNING STA-\d+\]} $read_log]
report_check [expr {$unmatched == 0}] "every name in the constraints matches ($unmatched warnings)"
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Accept an endpoint that check_setup calls unconstrained only when a
# set_max_delay bounds it, as on the reset synchronizers' first stages
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
set unbounded 0
set other 0
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set listing 1
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing} {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $name]
    }
    set bounded 0
    foreach end [find_timing_paths -to $endpoint -path_delay max] {
      if {[$end is_path_delay]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      incr unbounded
    }
  } elseif {[string trim $line] ne ""} {
    set listing 0
    if {[regexp {^(Warning|\[WARNING)} $line]} {
      incr other
    }
  }
}
report_check [expr {$unbounded == 0}] "every endpoint constrained or bounded ($unbounded not)"
report_check [expr {$other == 0}] "no other check_setup warning ($other found)"

# Macros legal, fixed and apart
puts "macros"
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report_check [expr {[llength $macros] == 16}] "16 macros ([llength $macros] found)"
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  report_check [expr {![llength $problems]}] "[$inst getName] $problems"
}

# Every supply pin tied, and each supply net in one piece
puts "supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
report_check [expr {$open == 0}] "every supply pin on a net ($open open)"
foreach net {VDD VSS} {
  report_check [expr {![catch {check_power_grid -net $net} message]}] "check_power_grid $net $message"
}

if {$failures} {
  puts "check_place: FAIL, $failures problems"
  exit 1
}
puts "check_place: PASS"
