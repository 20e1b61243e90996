# Held wires of an ECO against its start

source [file join [file dirname [info script]] eco_def_routes.tcl]

proc read_names {path} {
  set names [dict create]
  if {$path eq ""} {
    return $names
  }
  set handle [open $path r]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

# Read both DEFs and the lists of nets that the ECO routed again or removed
puts "eco_held_check: reading $::env(ITP_ECO_HELD_START)"
set start [def_routes $::env(ITP_ECO_HELD_START)]
puts "eco_held_check: reading $::env(ITP_ECO_HELD_RESULT)"
set result [def_routes $::env(ITP_ECO_HELD_RESULT)]
set touched [read_names $::env(ITP_ECO_HELD_TOUCHED)]
set removed [read_names [expr {[info exists ::env(ITP_ECO_HELD_REMOVED)] ? $::env(ITP_ECO_HELD_REMOVED) : ""}]]
foreach name [concat [dict keys $touched] [dict keys $removed]] {
  if {![dict exists $start $name] && ![dict exists $result $name]} {
    error "eco_held_check: listed net $name is in neither DEF"
  }
}

# Compare the route text of every other routed net of the start
set held 0
set changed {}
set missing {}
dict for {name route} $start {
  if {$route eq "" || [dict exists $touched $name] || [dict exists $removed $name]} continue
  incr held
  if {![dict exists $result $name]} {
    lappend missing $name
  } elseif {[dict get $result $name] ne $route} {
    lappend changed $name
  }
}
puts "eco_held_check: [dict size $start] nets at the start, [dict size $result] after the ECO,\
  [dict size $touched] routed again, [dict size $removed] removed"
puts "eco_held_check: $held held wires compared, [llength $changed] changed, [llength $missing] missing"
foreach name [lrange $changed 0 9] {
  puts "eco_held_check: changed $name"
  puts "  before: [string range [dict get $start $name] 0 199]"
  puts "  after:  [string range [dict get $result $name] 0 199]"
}
foreach name [lrange $missing 0 9] {
  puts "eco_held_check: missing $name"
}
if {$held == 0 || [llength $changed] || [llength $missing]} {
  puts "eco_held_check: FAIL"
  exit 1
}
puts "eco_held_check: PASS"
