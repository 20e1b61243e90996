# Registers on port paths, as sign-off's clocks check counts them

# Clock pins of the registers that any data port reaches, on one clock. The
# scan ports count, since scan_in and scan_out reach the chains' first and
# last flip-flops; scan_en and the resets reach every flip-flop and are left
# out. Run flow-11 counted 1,039 such registers on clk, as sign-off did,
# against 1,024 reached from the functional ports alone.
proc port_path_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|rst_n|reg_rst_n)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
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
