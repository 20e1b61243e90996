# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find one macro by its master and a pattern on its instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [um [$cell getWidth]] [um [$cell getHeight]]]
}

lassign [macro_size fakeram_256x64] short_width short_height
lassign [macro_size fakeram_256x128] tall_width tall_height
lassign [macro_size fakeregfile_128x64] table_width table_height
set halo $::env(ITP_MACRO_HALO)
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2.0}]
lassign $::env(ITP_KEEPOUT) keep_side keep_offset

# Leave a 6 um channel on each macro's pin edge for pin escape and the L2
# capture flops, about four times the area of 64 capture flops beside 42 um
set channel 6.0
set pitch_gap [expr {2.0 * $halo + $channel}]

# West field, pins facing east (MY). The overflow column is centred on the
# keep-out, table 0 and way 0 stand one channel apart to its west, and way 1
# one channel to its east.
set overflow_x [expr {[um [$die xMin]] + $keep_offset - $short_width / 2.0}]
set table0_x [expr {$overflow_x - $pitch_gap - $table_width}]
set way0_x [expr {$table0_x - $pitch_gap - $tall_width}]
set way1_x [expr {$overflow_x + $short_width + $pitch_gap}]
set strip [expr {$way0_x - $halo - $core_x0}]
if {$strip < 2.0} {
  error "macros: the west strip is $strip um wide"
}

# East field, pins facing west (R0): way 3 on the core edge, then tables 2 and 1, then way 2
set way3_x [expr {$core_x1 - $tall_width}]
set table2_x [expr {$way3_x - $pitch_gap - $table_width}]
set table1_x [expr {$table2_x - $pitch_gap - $table_width}]
set way2_x [expr {$table1_x - $pitch_gap - $tall_width}]

# Keep the spine between the fields wide enough for the north pins at two M5 tracks each
set spine_x0 [expr {$way1_x + $tall_width + $halo + $channel}]
set spine_x1 [expr {$way2_x - $halo - $channel}]
set north_pins 0
foreach bterm [$block getBTerms] {
  if {[string match lookup_* [$bterm getName]] || [string match predict_* [$bterm getName]]} {
    incr north_pins
  }
}
set m5_pitch [um [[[ord::get_db_tech] findLayer M5] getPitch]]
if {$spine_x1 - $spine_x0 < 2.0 * $m5_pitch * $north_pins} {
  error [format "macros: the spine is only %.1f um wide" [expr {$spine_x1 - $spine_x0}]]
}

# Stack each way's tag word above its target word, centred on the mid-height
set way_height [expr {$tall_height + 2.0 * $halo + $short_height}]
set target_y [expr {$middle - $way_height / 2.0}]
set tag_y [expr {$target_y + $tall_height + 2.0 * $halo}]
if {$target_y - $halo < $core_y0 || $tag_y + $short_height + $halo > $core_y1} {
  error "macros: a way's column of $way_height um does not fit the core"
}

# Stack each table's two banks, centred on the mid-height
set bank0_y [expr {$middle - $halo - $table_height}]
set bank1_y [expr {$middle + $halo}]

# Put one overflow way on each side of the keep-out, a halo away
set overflow1_y [expr {$middle + $keep_side / 2.0 + $halo}]
set overflow0_y [expr {$middle - $keep_side / 2.0 - $halo - $short_height}]

set placements [list \
  fakeram_256x64 *u_tag_way0* $way0_x $tag_y MY \
  fakeram_256x128 *u_target_way0* $way0_x $target_y MY \
  fakeregfile_128x64 *u_table0_bank1* $table0_x $bank1_y MY \
  fakeregfile_128x64 *u_table0_bank0* $table0_x $bank0_y MY \
  fakeram_256x64 *u_overflow_table*u_way1* $overflow_x $overflow1_y MY \
  fakeram_256x64 *u_overflow_table*u_way0* $overflow_x $overflow0_y MY \
  fakeram_256x64 *u_tag_way1* $way1_x $tag_y MY \
  fakeram_256x128 *u_target_way1* $way1_x $target_y MY \
  fakeram_256x64 *u_tag_way2* $way2_x $tag_y R0 \
  fakeram_256x128 *u_target_way2* $way2_x $target_y R0 \
  fakeregfile_128x64 *u_table1_bank1* $table1_x $bank1_y R0 \
  fakeregfile_128x64 *u_table1_bank0* $table1_x $bank0_y R0 \
  fakeregfile_128x64 *u_table2_bank1* $table2_x $bank1_y R0 \
  fakeregfile_128x64 *u_table2_bank0* $table2_x $bank0_y R0 \
  fakeram_256x64 *u_tag_way3* $way3_x $tag_y R0 \
  fakeram_256x128 *u_target_way3* $way3_x $target_y R0]

# Place each on the manufacturing grid with its pins on the M4 tracks, and fix it
foreach {master pattern x y orient} $placements {
  set inst [find_macro $master $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

puts [format "macros: spine %.1f to %.1f um, west strip %.1f um" $spine_x0 $spine_x1 $strip]
