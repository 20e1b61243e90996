# Die size from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area as it will be once every flop has its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "floorplan: [$master getName] has no scan twin"
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Solve (aspect * h - 2 margin) (h - 2 margin) = core area for the die height h
set utilization $::env(ITP_UTILIZATION)
set aspect $::env(ITP_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin 2.16
set b [expr {2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Round the height up to 1.35 um, five rows, so that 1.6 times it is a whole
# number of 0.054 um sites and the die stays exactly 1.6 to 1
set step 1.35
set height [expr {$step * ceil($height / $step - 1e-9)}]
set width [expr {$aspect * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um" $width $height]
