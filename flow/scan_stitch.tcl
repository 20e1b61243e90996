# Scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the net past any port buffer on an input port
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Give an output port a new driver, and remove the tie cell it had
proc drive_output {port net} {
  set block [ord::get_db_block]
  set sink [$block findBTerm $port]
  set source [$sink getNet]
  while {1} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set sink [[$driver getInst] findITerm A]
    set source [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]] && [llength [$source getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $source
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

# Order flops along horizontal bands, west to east and back, 10 um a band
proc by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / (10 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Sort the scan flops by clock domain
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk { lappend core_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default { error "scan: [$inst getName] is clocked from '$port'" }
  }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
puts "scan: [llength $core_flops] flops on clk, [llength $reg_flops] on reg_clk"

# Order the clk flops by clock-gate group, so that neighbours in a chain share
# a gated branch of the tree. A chain crossing between a gated and a free
# branch needs hold buffers for the skew between them.
set groups {}
foreach inst $core_flops {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set group_keys {}
dict for {name insts} $groups {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $insts]
  set band [expr {$y / $count / (10 * [$block getDbUnitsPerMicron])}]
  set along [expr {$band % 2 ? -$x / $count : $x / $count}]
  lappend group_keys [list $band $along $name]
}
set core_flops {}
foreach key [lsort -integer -index 0 [lsort -integer -index 1 $group_keys]] {
  set name [lindex $key 2]
  lappend core_flops {*}[by_location [dict get $groups $name]]
}
puts "scan: [dict size $groups] clock groups on clk"

# Cut the clk flops into chains of nearly equal length; the last chain ends
# with the reg_clk flops, so it takes fewer clk flops. The last of them is
# always a read-data register, whichever the placement puts last, so that
# the static crossing into scan_out names the same registers in every
# layout (flow-7 ended on access_addr[7], flow-8 on reg_rdata[6]).
set reg_flops [by_location $reg_flops]
set last_read [lindex [lsearch -all -glob [lmap inst $reg_flops {$inst getName}] u_reg_port.reg_rdata*] end]
if {$last_read eq ""} {
  error "scan: no read-data register on reg_clk to end the last chain"
}
set reg_flops [concat [lreplace $reg_flops $last_read $last_read] [list [lindex $reg_flops $last_read]]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  if {$chain == $chain_count - 1} {
    set length [expr {[llength $core_flops] - $start}]
  }
  lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# Put a lockup latch on clk ahead of the reg_clk flops, to hold the last clk
# flop's bit for half a cycle against the skew between the two trees
set last_core [lindex [lindex $chains end] end]
set latch_master [$db findMaster [regsub {^SDF[HL]x\d} [[$last_core getMaster] getName] DLLx1]]
set latch [odb::dbInst_create $block $latch_master scan_lockup]
[$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
[$latch findITerm D] connect [output_net $last_core QN]
lassign [[lindex $reg_flops 0] getLocation] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED
lset chains end [concat [lindex $chains end] [list $latch] $reg_flops]

# Keep a synchronizer's first stage off the end of every chain
set index 0
foreach flops $chains {
  set last [llength $flops]
  while {[string match *meta_q* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    if {[incr last -1] < 2} {
      error "scan: chain $index ends in synchronizers"
    }
  }
  lset chains $index $flops
  incr index
}

# Put a buffer next to a scan port that has none. Port buffering runs before
# global placement, while the scan inputs have no load and the scan outputs
# are tied, and run flow-8 left scan_in[0], scan_in[1], scan_out[0] and
# scan_out[7] meeting logic directly.
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $micron), [$core xMax] - 4 * $micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: buffer $name added at $port"
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach flops $chains {
  set port_net [[$block findBTerm scan_in\[$index\]] getNet]
  if {[input_net scan_in\[$index\]] eq $port_net} {
    port_buffer scan_in\[$index\] scan_in_buffer_$index
  }
  set previous [input_net scan_in\[$index\]]
  foreach inst $flops {
    if {$inst ne $latch} {
      [$inst findITerm SI] connect $previous
    }
    set previous [output_net $inst [expr {$inst eq $latch ? "Q" : "QN"}]]
  }
  drive_output scan_out\[$index\] $previous
  set driver [[[$block findBTerm scan_out\[$index\]] getNet] getFirstOutput]
  if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [llength [[$driver getNet] getITerms]] != 1} {
    port_buffer scan_out\[$index\] scan_out_buffer_$index
  }
  puts "scan: chain $index has [llength $flops] cells, ending on [[lindex $flops end] getName]"
  incr index
}

# Tie the supply pins of the lockup latch and of the buffers that timing-driven
# placement added, so that the globally placed database passes the supply check
global_connect
