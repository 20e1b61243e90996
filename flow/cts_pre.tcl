# Clock tree preparation

# Disconnect every macro clock pin, so that the tree builder balances the
# flip-flops alone. The pins are hung on their own early branch after the tree.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    $iterm disconnect
    incr detached
  }
}
puts "cts: $detached macro clock pins taken off the tree"
if {$detached == 0} {
  error "cts: no macro clock pin found"
}

# Estimate clock wires as M5. The platform's clock figure of 51 ohm/um is far
# above the upper layers that carry the tree, and overstates its delay.
set_wire_rc -clock -layer M5
