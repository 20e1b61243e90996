# Clock arrival measurement

# Return the rising clock arrival at a pin in one corner, in ps, midway
# between the early and the late path
proc clock_arrival {pin corner} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "clock_arrival: no clock reaches [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Return the least, mean and greatest arrival over a set of pins
proc arrival_spread {pins corner} {
  # Search every arrival first, because the path iterator sees only what
  # the timer has already searched
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    lappend times [clock_arrival $pin $corner]
  }
  if {[llength $times] == 0} {
    error "arrival_spread: no pins"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Clock pins of the flip-flops on one clock, macros left out
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match fake* [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the flip-flops that launch into the macros' data, address
# and enable pins
proc macro_launch_pins {} {
  set clocks {}
  foreach pin [macro_clock_pins] {
    dict set clocks [get_full_name $pin] 1
  }
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fake*" *] -filter "direction==input"] {
    if {![dict exists $clocks [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock==1"]
  }
  return $pins
}

# Leave out the ports that reach every register: scan_en and the resets
# reach every flip-flop. The scan data ports stay, as in sign-off's count of
# registers on port paths: scan_in and scan_out reach the chains' first and
# last flip-flops, and in run flow-11 the end of chain 0, which drives
# scan_out[0], was the register furthest from the mean at SS (69.0 ps)
# while the tree's step counted only the functional ports.
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    if {![regexp {^(scan_en|rst_n|reg_rst_n)$} [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}

# Clock pins of the registers that the data ports reach, on one clock
# (1,039 on clk in run flow-11, as sign-off counted them)
proc port_register_pins {clock} {
  set port_cells [concat [get_fanout -from [data_ports [all_inputs -no_clocks]] -endpoints_only -only_cells] \
    [get_fanin -to [data_ports [all_outputs]] -startpoints_only -only_cells]]
  set port_pins {}
  foreach pin [get_pins -quiet -of_objects $port_cells -filter "is_register_clock==1"] {
    dict set port_pins [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [flop_clock_pins $clock] {
    if {[dict exists $port_pins [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the worst slew over a set of pins at the slowest corner, in ps,
# with the pin's name and the number of pins over a limit in ps
proc clock_slew {pins limit} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin $over]
}
