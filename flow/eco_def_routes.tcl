# Routes of regular nets from a DEF

# Read the NETS section of a DEF into a dict from net name to its route
# text, the words after + ROUTED. Nets without wires map to "".
proc def_routes {path} {
  set handle [open $path r]
  set routes [dict create]
  set inside 0
  set text ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS [0-9]+ ;} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append text " " [string trim $line]
    if {![regexp { ;$} $text]} {
      continue
    }
    if {![regexp {^ *- (\S+)} $text -> name]} {
      close $handle
      error "def_routes: no net name in '[string range $text 0 80]'"
    }
    set route ""
    set start [string first " + ROUTED " $text]
    if {$start < 0} {
      set start [string first " + FIXED " $text]
    }
    if {$start >= 0} {
      set route [string trim [string range $text $start end-1]]
      regsub {^\+ (ROUTED|FIXED) } $route {} route
      if {[string first " + " $route] >= 0} {
        close $handle
        error "def_routes: $name has another attribute after its route"
      }
    }
    dict set routes $name $route
    set text ""
  }
  close $handle
  if {!$inside} {
    error "def_routes: $path has no NETS section"
  }
  return $routes
}

# Width of a net's wire on a layer, from its non-default rule unless tapered
proc route_width {net layer taper} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && !$taper} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Turn a route text into shapes: {wire LAYER x1 y1 x2 y2} for segments,
# {patch LAYER x1 y1 x2 y2} for patches and {via VIA x y} for vias. A segment runs past each end point by
# half its width unless the point gives its own extension.
proc route_shapes {net route} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set shapes {}
  set words [regexp -inline -all {[()]|[^\s()]+} $route]
  set count [llength $words]
  set index 0
  set layer NULL
  while {$index < $count} {
    set word [lindex $words $index]
    if {$word eq "NEW" || $index == 0} {
      if {$word eq "NEW"} {
        incr index
      }
      set layer [$tech findLayer [lindex $words $index]]
      if {$layer eq "NULL"} {
        error "route_shapes: [$net getName] names no layer at '[lindex $words $index]'"
      }
      incr index
      set taper 0
      if {[lindex $words $index] eq "TAPER"} {
        set taper 1
        incr index
      } elseif {[lindex $words $index] in {TAPERRULE STYLE}} {
        error "route_shapes: [$net getName] has [lindex $words $index], which is not handled"
      }
      set width [route_width $net $layer $taper]
      set previous {}
      continue
    }
    if {$word eq "("} {
      set close [lsearch -start $index -exact $words ")"]
      if {$close < 0 || $close - $index < 3 || $close - $index > 4} {
        error "route_shapes: [$net getName] has an unreadable point near word $index"
      }
      lassign [lrange $words $index+1 $close-1] x y extension
      if {$extension eq ""} {
        set extension [expr {$width / 2}]
      }
      set index [expr {$close + 1}]
      if {$x eq "*"} {
        set x [lindex $previous 0]
      }
      if {$y eq "*"} {
        set y [lindex $previous 1]
      }
      if {[llength $previous]} {
        lassign $previous px py pext
        set half [expr {$width / 2}]
        if {$px == $x} {
          set low [expr {min($py, $y)}]
          set high [expr {max($py, $y)}]
          set low_ext [expr {$py < $y ? $pext : $extension}]
          set high_ext [expr {$py < $y ? $extension : $pext}]
          lappend shapes [list wire $layer [expr {$x - $half}] [expr {$low - $low_ext}] \
            [expr {$x + $half}] [expr {$high + $high_ext}]]
        } elseif {$py == $y} {
          set low [expr {min($px, $x)}]
          set high [expr {max($px, $x)}]
          set low_ext [expr {$px < $x ? $pext : $extension}]
          set high_ext [expr {$px < $x ? $extension : $pext}]
          lappend shapes [list wire $layer [expr {$low - $low_ext}] [expr {$y - $half}] \
            [expr {$high + $high_ext}] [expr {$y + $half}]]
        } else {
          error "route_shapes: [$net getName] has a diagonal segment"
        }
      }
      set previous [list $x $y $extension]
      continue
    }
    switch -- $word {
      RECT {
        lassign [lrange $words $index+2 $index+5] x1 y1 x2 y2
        lassign $previous px py
        lappend shapes [list patch $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
        incr index 7
      }
      MASK {
        incr index 2
      }
      VIRTUAL {
        set previous [list [lindex $words $index+2] [lindex $words $index+3] 0]
        incr index 5
      }
      default {
        set via [$tech findVia $word]
        if {$via eq "NULL"} {
          set via [$block findVia $word]
        }
        if {$via eq "NULL"} {
          error "route_shapes: [$net getName] has '$word', which is no via"
        }
        lassign $previous px py
        lappend shapes [list via $via $px $py]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [route_width $net $layer 0]
        set previous [list $px $py [expr {$width / 2}]]
        incr index
        if {[lindex $words $index] in {N S E W FN FS FE FW}} {
          error "route_shapes: [$net getName] has a rotated via, which is not handled"
        }
      }
    }
  }
  return $shapes
}

# Segments and vias of a net's wire as the database reads them, in the form
# of route_shapes. The database's own path walk leaves out the patches.
proc wire_path_shapes {wire} {
  set shapes {}
  set walk [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $walk
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}
